r11: closure on the fixed outline, with delay cells and an early SRAM clock
===========================================================================

r11 is ``make signoff`` from a clean checkout of commit aa4d6a2 and an empty
build folder, at 8 threads: the flow of r10-a to GDS, sign-off of the routed
database for its parasitics, the ECO stage on them, then ``signoff run`` and
the own checks on the ECO database. The checkout lay outside the project
folder, so the lock comparison did not apply there. The test bench and the
sign-off configuration were those of aa4d6a2, without the full-range run and
the ``[[fault]]`` entries, which came later and change no flow input.

.. image:: r11_layout.png

The picture shows the ECO database by unit, in the colours of the r08
picture.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - floorplan
     - die 205.152 x 164.922 um (33,834.1 um2), core 2 um inside, the same
       rows as r08
   * - clock tree
     - ``cfg_clk`` aligned to 290.9 ps against 298.2 ps for ``clk`` on M5
       wires with 11 ``BUFx2`` ahead of its root; 4,473 hold buffers
       (``HB4xp67``), setup +36.3 ps
   * - global route
     - 187 more hold buffers; setup +23.3 ps, TNS 0; 63,387 cells
   * - detailed route
     - 17,637 violations after the first pass, none after the seventh;
       375,941 um of wire; 31.7 minutes at 8 threads
   * - sign-off of the routed database
     - ``SIGNOFF FAIL`` on ``record`` alone (setup +10.8 ps against the
       recorded +48.8 ps); every other check passed, electrical too
   * - ECO stage
     - 7 buffers on 5 nets for slew and 1 hold buffer, on that run's
       parasitics; detailed route clean in 55 seconds

Sign-off of the ECO database
----------------------------

``signoff run`` (8 jobs) gave ``SIGNOFF FAIL`` with 27 checks passed and one
failed::

   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.005756, recorded as 0.048814 (within 0.02)

The record check holds the figures to r08's, and setup moved by more than 2%
of the period. Every bar of the limits passed. The own checks passed on the
same database (``own checks: all passed``). The rebuild from the final commit
renews the record with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r08 ECO
     - r11 ECO
   * - Setup at SS / TT / FF, ``func`` (ps)
     - +48.8 / +196.5 / +250.4
     - +5.8 / +144.8 / +218.9
   * - Hold at SS / FF, ``func`` (ps)
     - +19.1 / +5.2
     - +16.1 / +5.3
   * - Hold at SS / FF, ``shift`` (ps)
     - +6.2 / +1.3
     - +16.1 / +5.3
   * - Mean register arrival at SS, ``clk`` / ``cfg_clk`` (ps)
     - 246.7 / 306.7
     - 247.6 / 269.6
   * - Insertion delay and skew at SS (own check, ps)
     - 276.5 and 59.0
     - 274.1 and 64.7
   * - Placed cells
     - 66,767
     - 63,395
   * - Hold buffers at global route
     - 8,036 ``BUFx2``
     - 4,660 ``HB4xp67``
   * - Standard cell area (um2)
     - 9,610.4
     - 9,502.6
   * - Power at TT on the workload (mW)
     - 64.23
     - 64.04
   * - Clock network power at TT (mW)
     - 10.43
     - 10.43
   * - Leakage at TT (mW)
     - 1.07
     - 1.07
   * - Static IR drop, worst rail
     - 2.07% (VSS)
     - 2.06% (14.4 mV)
   * - SLVT / LVT / RVT (own check)
     - 17.4% / 25.8% / 56.8%
     - 18.3% / 27.1% / 54.5%

The hold delay cells took 3,376 cells out, but each ``HB4xp67`` is 0.378 um
wide against 0.27 um for a ``BUFx2``, so cell area fell by 1.1% only.
Leakage and clock power at TT did not move to three digits. ``cfg_clk`` now lands 22.0 ps after ``clk`` on
extracted wires, against 60 ps in r08. The thinnest hold in ``shift``, which
was +1.3 ps on ``reg_rdata[22]``, now stands at +13.9 ps on that path group
(``scan_in[8]`` to ``u_reg_bridge.reg_rdata[2]``).

Worst paths
-----------

The five worst setup endpoints at SS in ``func`` are all AXI read data into
the loader's read buffer::

   axi_rdata[82] -> u_ref_loader/u_read_buffer.slot_data[210]   +5.8 ps
   axi_rdata[96] -> u_ref_loader/u_read_buffer.slot_data[224]  +10.8 ps
   axi_rdata[91] -> u_ref_loader/u_read_buffer.slot_data[219]  +14.0 ps
   axi_rdata[92] -> u_ref_loader/u_read_buffer.slot_data[220]  +21.7 ps
   axi_rdata[68] -> u_ref_loader/u_read_buffer.slot_data[196]  +39.0 ps

Each path takes the north input pin, an ``HB4xp67`` hold cell, the input
buffer and the slot's select logic into a flop. The input budget of 550 ps
counts from the mean register arrival, and the capturing flop is clocked
13 ps before that mean. The hold cell costs 208.6 ps at SS::

   0.5500    0.8188 v input external delay
   0.2086    1.0438 v hold10191/Y (HB4xp67_ASAP7_75t_R)
   0.0666    1.1104 v input408/Y (BUFx2_ASAP7_75t_L)
   ...
   0.0058   slack (MET)

The worst hold endpoint is the same in both modes at FF, the AXI read data
into the same buffer: ``axi_rdata[77]`` to
``u_ref_loader/u_read_buffer.slot_data[77]`` at +5.3 ps. The worst in the
``cfg_clk`` group is ``scan_in[8]`` to ``u_reg_bridge.reg_rdata[2]`` at
+13.9 ps. The input's minimum delay of 0 ps from the mean arrival, against a
flop clocked later, is what the hold cell covers.

These inputs are where the next margin lies, and two things were not tried.
Hold repair on the input ports with smaller cells than ``HB4xp67`` would
trade its 208.6 ps at SS against the hold these ports need at FF. Placing
the read buffer's slot flops near the north pins, on a leaf clocked nearer
the mean arrival, would shorten both sides.
