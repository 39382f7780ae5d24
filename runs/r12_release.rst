r12: release 1.0, the clean rebuild with both ECOs
==================================================

r12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
6ffec0a beside the project folder, with an empty build folder, at 8 threads.
It builds the block to GDS, extracts it (``signoff run --only parasitics``),
runs the timing ECO, signs off the closed block and runs the own checks on
it, runs the Vt recovery ECO on the closed block's sign-off parasitics, signs
off the recovered block and runs the own checks on it, and writes and checks
the hand-off views. The flow inputs are those of r11, and every stage up to
the closed block gave the same databases (the placement's checksum
f27f18247eba2dd96f80, 4,473 hold buffers at the tree, 8 cells changed by the
ECO) and the same sign-off figures.

.. image:: r12_layout.png

The picture shows the recovered database by unit, in the colours of the r08
picture.

Sign-off
--------

Both sign-off runs passed, and every own check passed on both databases::

   SIGNOFF PASS munia_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: all passed
   SIGNOFF PASS munia_me_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: all passed

``record`` was renewed by ``--record``, and the four ``[[fault]]`` entries of
the closed block's configuration passed. With ``runs/signoff.csv`` as that run
wrote it, ``signoff run --release`` on each database gave::

   SIGNOFF PASS munia_me: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS munia_me_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole ``make signoff`` took 2 hours 22 minutes at 8 threads. The
``--release`` runs ran beside it and after it, in the same checkout. The stage times were close to
r11's: detailed route 31 minutes, the timing ECO 15, each sign-off run
15 to 20, and the recovery 10 for its two sessions.

Recovery
--------

The recovery raised 26,206 cells on the closed block's sign-off parasitics, in
two passes of the ``func`` session and one of the ``shift`` session, which put
back none. No cell moved and no net got new wires, which the script checked
and sign-off's ``frozen`` check confirmed (20 of 20 items)::

   recovery: before func setup +7.0 ps at SS, hold +5.3 ps at FF
   recovery: after  func setup +7.3 ps at SS, hold +8.5 ps at FF
   recovery: after  shift setup +4795.2 ps at SS, hold +13.3 ps at FF
   recovery: 0 cells moved or added, 0 nets with new wires
   recovery:   SLVT->LVT     318
   recovery:   LVT->RVT    15009
   recovery:   SLVT->RVT   10879
   recovery:   unit                 SLVT->LVT  LVT->RVT SLVT->RVT   total
   recovery:   (top)                       38      1067       594    1699
   recovery:   u_aligner                   20      2609      1110    3739
   recovery:   u_block_receiver             0       525       410     935
   recovery:   u_cmd_queue                 92       509       515    1116
   recovery:   u_core_regs                 35       773       559    1367
   recovery:   u_cost_unit                 47      1446       945    2438
   recovery:   u_ref_loader                86      3204      2576    5866
   recovery:   u_result_formatter           0       287         0     287
   recovery:   u_sad_array                  0      3287      3920    7207
   recovery:   u_sequencer                  0       883       250    1133

The SRAM wrappers, the register bridge and the reset synchronizers account
for the other 419 cells. The script read +7.0 ps of setup at the start where
sign-off read +5.8 ps, and that start was its setup floor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Closed block
     - Recovered block
   * - TT leakage (sign-off)
     - 1.067 mW
     - 0.920 mW
   * - SS leakage (``make leakage-ss``)
     - 1.921 mW, 0.902 mW in the SRAMs
     - 1.070 mW, 0.902 mW in the SRAMs
   * - Power at TT on the workload
     - 64.04 mW
     - 62.93 mW
   * - Clock network power at TT
     - 10.43 mW
     - 10.36 mW
   * - SLVT / LVT / RVT (own check)
     - 18.3% / 27.1% / 54.5%
     - 0.7% / 4.0% / 95.3%
   * - Setup at SS / TT / FF, ``func``
     - +5.8 / +144.8 / +218.9 ps
     - +6.3 / +143.5 / +220.2 ps
   * - Setup at SS / TT / FF, ``shift``
     - +4,769.9 / +4,830.2 / +4,838.2 ps
     - +4,766.9 / +4,815.3 / +4,829.3 ps
   * - Hold at SS / TT / FF, both modes
     - +16.1 / +11.9 / +5.3 ps
     - +31.8 / +18.3 / +9.8 ps
   * - Insertion delay and skew at SS (own check)
     - 274.1 and 64.7 ps
     - 274.0 and 64.6 ps
   * - Mean register arrival at SS, ``clk`` / ``cfg_clk``
     - 247.6 / 269.6 ps
     - 247.3 / 269.5 ps
   * - Static IR drop, worst rail
     - 2.06% (14.4 mV)
     - 2.04% (14.3 mV)
   * - Placed cells, cell area
     - 63,395, 9,502.6 um2
     - the same

SS leakage is from ``make leakage-ss`` (OpenSTA ``report_power`` with the SS
libraries alone). The SRAMs' share is the same at every corner, because their
Liberty is typical only.

What limited the recovery: 2,949 cells stay LVT or SLVT. Of these, 1,542
drive the clock tree (its buffers, the clock gates and the SRAM clock
buffers), which keeps its masters by rule. The other 1,407 were tried and put
back, because raising them took setup at SS below the closed block's +5.8 ps,
which is the floor where it lies under the 10 ps margin, or they are the
lockup latch. The SRAMs' leakage (0.90 mW at TT) is
untouched by a Vt swap and is 98% of the recovered block's leakage, so the
95.3% RVT share saved 14% of the block's TT leakage and 89% of the standard
cells'.

Views
-----

``make views`` wrote the GDS, the abstract LEF, the netlist, SPEF at SS and FF,
a Liberty model of each corner and the stand-alone constraints of each mode at
each corner, from the recovered database and its sign-off parasitics. ``make
check-views`` passed::

   views: every LEF pin has the floorplan's layer, shape and side (N 188, W 196, S 112, E 162)
   views: setup            736 arcs, worst difference +0.00 ps at cmd_data[41] rise (model -85.41, block -85.41)
   views: clock_to_output  472 arcs, worst difference +0.00 ps at reg_rdata[17] rise (model 402.80, block 402.80)
   views: clock_to_output  472 arcs, worst difference -0.00 ps at res_data[3] rise (model 245.06, block 245.06)
   views: all parts passed

The first two timing lines are the SS model and the last the FF one, whose
clock-to-output is its own corner's. The check was seen to fail on an SS model
copied in as the FF one (clock-to-output 194.9 ps over at ``scan_out[5]``) and
on a LEF with one pin removed and another moved, on views of r11's routed
database.

Not run or not checked
----------------------

The views were written by the scripts of commit 6ffec0a. Commit e4da652
moved their common corner set-up into one file, and ``make views`` and
``make check-views`` passed with it on a copy of the recovered database built
beside r12 from r11's closed block. The hold buffers' breakdown was not run
on r12's databases; r10 gives it for the same flow at global route.
