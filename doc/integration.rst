Munia-ME integration
====================

Munia-ME is a flat ASAP7 hard block, the integer motion search engine of the
360-degree streaming encoder, and the SoC carries four of them. The block takes
commands and block rows from the dispatcher on its west edge, reads reference
rows over a 128-bit AXI4 read port on its north edge and sends results to the
refinement engine on its east edge. Clocks, resets, scan and the register port
enter on the south edge. The core runs at 1.0 GHz on ``clk`` and the register
port at 250 MHz on ``cfg_clk``. What the ports do is specified in *Munia-ME
interface*. The measured figures are those of release 1.3, the recovered database of
run r18, and they stand in `Measured figures`_.

Placement
---------

The block is a rectangle of 205.152 x 164.922 um (33,834.1 um2, aspect ratio
1.244). Its core starts 2 um inside the outline on each side. No halo
around the block is set in this repository.

Place the block in R0, with the AXI edge toward the fabric in the north. The
pins of the north and south edges are on M5 and those of the west and east
edges on M4, each in the preferred direction of its layer. A rotated block
would put them on the wrong layer, and a mirrored one would swap the edges of
two port groups. The abstract blocks each layer that the block uses (M1 to
M9) over its whole outline, and you reach the block only at its pins.

Pins
----

Each port group is on the edge that faces the unit it connects to, and
``clk`` is on the M5 track nearest the middle of the south edge, under the
root of the clock tree. The pins are fixed from release 1.2 on. Every pin
keeps the layer, shape and position that the pin placer gave it in release
1.1, so you can route to a block of release 1.1 or later without a new
abstract. The pin file ``flow/pins_1_1.txt`` lists them in um, one line a
port, and the floorplan places them from it. The closed block's sign-off
holds its ports, pins, pin order and outline to release 1.1's die in
``flow/die_1_1.def``, which the same script wrote.

=========================================  ==============  =====  ================
Ports                                      Edge            Layer  Pins
=========================================  ==============  =====  ================
``axi_``                                   north           M5     188
``cmd_``                                   west            M4     66
``blk_``                                   west            M4     130
``res_``                                   east            M4     162
``clk``                                    south, middle   M5     1
``cfg_clk``, ``rst_n``, ``cfg_rst_n``      south           M5     3
``reg_``                                   south           M5     75
``scan_en``, ``scan_in``, ``scan_out``     south           M5     33
``VDD``, ``VSS``                           over the block  M9     18 and 19 straps
=========================================  ==============  =====  ================

Clocks
------

The ``clk`` tree reaches the registers through LVT buffers and cloned clock
gates. Each SRAM clock pin hangs on a buffer of its own one tree level above
the registers around it, so the SRAMs are clocked ahead of those
registers. A chain of ``BUFx2`` cells ahead of the ``cfg_clk`` root aligns its
mean register arrival with that of ``clk``, and on extracted wires ``cfg_clk``
lands 40 ps after ``clk`` at SS (run r18).

To match the neighbors, the specification limits the insertion delay of
``clk`` to 350 ps at SS at each register and SRAM clock pin, and its skew to
80 ps. The block's insertion delay is shorter. If your tree reaches the
``clk`` pins of the block and its neighbors together, the block's registers
are clocked earlier by the difference, which counts as skew on the paths
between them. Delay the block's ``clk`` pin by that amount, or budget it.

The constraints make these assumptions at the clock pins:

===========  ============================  =========================  =====================
Pin          Period                        Uncertainty (setup, hold)  Driver
===========  ============================  =========================  =====================
``clk``      1.0 ns (func), 10 ns (shift)  30 ps, 8 ps                ``BUFx4_ASAP7_75t_R``
``cfg_clk``  4.0 ns (func), 10 ns (shift)  120 ps, 8 ps               ``BUFx4_ASAP7_75t_R``
===========  ============================  =========================  =====================

No source latency is set, and the arrivals inside the block count from its
pins. Your jitter must fit in the uncertainties. The clock slew at the
register clock pins was checked against 60 ps at TT with the driver above, and
a slower edge at a pin needs that check again.

In ``func`` the two clocks are asynchronous. In ``shift`` the tester drives
both at 100 MHz in phase, and sign-off times the register bridge's crossings
as same-edge paths. Skew between the ``clk`` and ``cfg_clk`` pins in shift
counts against the shift hold margin in `Measured figures`_.

Port budgets
------------

Each delay below is the part of the period that the SoC may use outside the
block, for inputs and outputs alike. It counts from the mean arrival of the
port's clock at the block's registers, not from the pin. The minimum delays
are 0 ps, which means that an input must not change before that mean arrival.
Each input is driven from a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF.
Timing uses 5% OCV on cells and nets, and 10% on the SRAMs. Outputs are
driven straight from flip-flops, and the registers on port paths lie close to
the mean arrival (port skew in `Measured figures`_).

==========================  ===========  ===================================  ==========
Ports                       Clock        ``func``                             ``shift``
==========================  ===========  ===================================  ==========
``cmd_``, ``blk_``          ``clk``      400 ps                               2.0 ns
``axi_``                    ``clk``      550 ps                               2.0 ns
``res_``                    ``clk``      450 ps                               2.0 ns
``reg_``                    ``cfg_clk``  1.8 ns                               2.0 ns
``scan_in``, ``scan_out``   ``clk``      200 ps                               2.0 ns
``rst_n``                   ``clk``      1.0 ns to its synchronizer, no hold  2.0 ns
``cfg_rst_n``               ``cfg_clk``  1.0 ns to its synchronizer, no hold  2.0 ns
==========================  ===========  ===================================  ==========

Resets
------

Both resets are active low and asynchronous at their pins. Each passes a
two-flop synchronizer in its clock domain and then acts synchronously, because
no ASAP7 scan flop has an asynchronous reset. The clock must therefore run
while its reset is low. A domain is in reset from edge E2 to edge D2, as
*Munia-ME interface* (Resets) defines them, and its outputs are unknown at
power up until E2. ``rst_n`` is also the reset of the far ends of the west,
north and east ports (``ARESETn`` of the AXI port), which must drop their
transfers from E0.

Either reset can be asserted alone, and the two can be released in either
order. During a core reset an access other than a read of ``ID`` waits and
completes after D2. A configuration reset abandons the access in progress and
leaves the registers, commands and searches alone. The testbench releases
``cfg_rst_n`` first and the four-state simulation releases ``rst_n`` first.
After a core reset, write the registers before the first command, or it is
searched with their reset values.

Scan
----

The block has 16 chains of SDFH flops, from ``scan_in[n]`` to
``scan_out[n]``, matched to the ports by position from left to right. The
chains are stitched after the clock tree is built, so that flops under one
leaf buffer or clock gate follow each other, and the order can change from
one run to the next. In
``func`` mode ``scan_en`` is low. In ``shift`` mode it is high and the tester
drives both clocks in phase at 100 MHz. The clock gates are ICG cells with SE
on ``scan_en``, and all registers are clocked during shift.

The ``cfg_clk`` flops form one run at the start of one chain. A ``DLLx1``
lockup latch (``scan_lockup_*``) follows them, where that chain passes to
``clk``, and each chain ends on a ``clk`` flop. A chain returns a pattern after
as many shift cycles as it has flops (lengths in `Measured figures`_), because
the latch adds none. Each flop feeds the next from its inverting output, and a
chain of odd length returns the pattern inverted. The flow writes the order of
each chain to ``scan_chains.txt`` in its reports folder.

Power
-----

The supply pins are the vertical M9 straps of the block's grid, 1.6 um wide
and 10.8 um apart on each rail, 18 for ``VDD`` and 19 for ``VSS``. The grid
runs from them down to the M1 and M2 rails, as *Munia-ME design plan* (Power
grid) gives it.

The IR figure assumes that the SoC's bumps feed the M9 straps directly. The
bumps lie on a 25 um grid in three rows, at y = 25, 75 and 125 um from the
block's lower left corner. ``VDD`` bumps are at x = 25, 75, 125 and 175 um and
``VSS`` bumps at x = 50, 100, 150 and 200 um. Each 16 um pad feeds the straps
of its rail under it at three points, on its centre line and 6 um either side.
This gives 63 ``VDD`` and 45 ``VSS`` feed points, listed under ``[power]`` in
``signoff/munia_me.toml``. If your bumps lie elsewhere, put your feed points
there and run the sign-off IR check again.

The specification's limit is a static drop of 3% of the supply on each rail,
which is 21 mV at the 0.7 V of the typical corner. The block's drop counts
from the feed points and uses the share given in `Measured figures`_. The
drop of the SoC's grid down to the bumps adds to it and must fit in the rest
of the 3%.

SRAM models
-----------

The seven SRAMs are the kit's ``fakeram_256x128`` (three window banks),
``fakeram_256x64`` (two edge stores) and ``fakeregfile_64x64`` (two block
buffers). Note these caveats before you use the block's figures:

* Their Liberty is typical only and serves the SS and FF analyses with a 10%
  derate. Timing through the SRAMs, and the block's Liberty views, are
  estimates.
* Their power for IR is the specification's (2.0 mW for each bank, 1.0 mW for
  each edge store, 0.6 mW for each block buffer). Sign-off adds their Liberty's
  clock energy, which makes IR drop and power estimates on the high side.
* They have no layout, and the GDS holds them as empty cells.
* The kit's fakeram simulation model merges each write into the old word.
  Simulate the netlist with the models in ``sim/``.

Spare cells and revision
------------------------

From release 1.2 the block carries about 60 groups of spare cells (58 in
release 1.3) for a metal-only
fix, spread on a grid of about 18 um, denser over the control units than over
the SAD array and the aligner. Each group holds an ``INVx1``, two ``NAND2x1``,
a ``NOR2x1``, an ``AOI22x1``, an ``XNOR2x2``, a ``BUFx4f`` and an ``SDFHx1``
scan flop, all RVT, with every input on the group's own ``TIELOx1`` and every
output open. The spare flop has no clock and is on no scan chain. Spare
instances are named ``spare_g<group>_<kind>`` and are ``dont_touch``. The
views list each of them with its master and place (``munia_me_spares.txt``).

Bits 15 to 8 of the ID register (the revision, 0x01) are each driven by one
of a tie-high and tie-low pair beside the register bridge, named
``revision_<bit>_hi`` and ``revision_<bit>_lo``. A new revision moves each
changed bit's load from one cell of its pair to the other on the metal
layers. The views list the 16 cells and the net each drives
(``munia_me_revision.txt``). *Munia-ME design plan* (Spare cells, ECO stages)
says how a metal fix is made with ``make metal-eco``.

Views
-----

``make views`` writes the hand-off views to ``build/views``, and ``make
check-views`` reads them back against the final database. By default both take
the recovery ECO's database and its sign-off parasitics. ``make signoff``
builds them last. For the closed database before recovery, name it:

.. code-block:: sh

   make views VIEWS_VARIANT=eco VIEWS_PARASITICS=build/signoff/full/parasitics
   make check-views VIEWS_VARIANT=eco

=============================================  ======================================================================
File                                           Contents
=============================================  ======================================================================
``munia_me.gds``                               layout of the final database
``munia_me.lef``                               abstract, with each layer that the block uses blocked over the outline
``munia_me_SS.lib``, ``munia_me_FF.lib``       timing model of one corner, on that corner's sign-off parasitics
``munia_me.v``                                 netlist, without the cells that have no signal pin (taps and fillers)
``munia_me_SS.spef``, ``munia_me_FF.spef``     extracted parasitics of the sign-off run
``munia_me_<mode>_<corner>.sdc``               stand-alone constraints of each mode at SS and at FF
``munia_me_spares.txt``                        spare cells: instance, master, lower-left corner in um, orientation
``munia_me_revision.txt``                      revision tie cells: bit, instance, master, place, orientation, the net each drives
=============================================  ======================================================================

Each Liberty model is written with only its corner's libraries loaded,
because with both the fast model takes the slow clock-to-output and hides hold
misses at the top. The models have no driving cell, whose delay would enter
each arc and show the block's hold better than it is. They carry no port
delays, loads or derates, so apply your OCV derate to them.

The stand-alone constraints turn each port delay into a number counted from
the clock pin's edge. The numbers hold the clock arrivals of their corner at
the reference registers on the sign-off parasitics, late for the maximum
delays and early for the minimum ones, and the file's header lists them. The
arrivals differ by about 90 ps between SS and FF, so one file cannot serve
both corners. Use the SS file for setup and the FF file for hold.

Measured figures
----------------

The figures below are from the sign-off run on the recovered database of run
r18 and the own checks on it. Timing is on extracted parasitics with 5% OCV.

=====================================  ==============================================================
Figure                                 Value
=====================================  ==============================================================
Setup slack, ``func``                  +15.1 ps at SS, +131.9 ps at TT, +195.5 ps at FF
Hold slack, ``func``                   +16.8 ps at SS, +5.1 ps at FF
Setup slack, ``shift``, SS             +4,747.1 ps
Hold slack, ``shift``                  +16.8 ps at SS, +5.1 ps at FF
Insertion delay of ``clk`` at SS       284.7 ps
Skew of ``clk`` at SS                  74.9 ps
Mean port register arrival at SS       254.6 ps for ``clk``, 294.7 ps for ``cfg_clk``
Port skew                              17.0 ps
Clock slew at register pins            at most 45.2 ps
Static IR drop                         2.01% (14.1 mV) on the worse rail
Power at TT, testbench workload        62.88 mW, of which 0.92 mW leakage
Placed cells, utilization              60,010 cells (522 spares), 47.7%
Vt mix                                 RVT 95.9%, LVT 3.8%, SLVT 0.3%
Scan chains                            16 of 695 to 696 flops, one lockup latch
DRC windows checked                    72 of 357
=====================================  ==============================================================

What was not checked
--------------------

* The hold margins at FF are thin: +5.1 ps at worst, from the scan input
  ``scan_in[8]`` into the first flop of its chain. Flat timing with your
  tree decides them.
* IR drop, power and timing through the SRAMs are estimates (`SRAM models`_).
* The DRC deck runs on part of the die's windows, as the sign-off command
  chooses. ASAP7 has no antenna rules.
* The block is flat, and flat timing across a hierarchy does not apply.
* The views were checked against the block's own timing, not in a chip-level
  run.
