r17: release 1.2, fixed pins, spare cells and revision ties
===========================================================

r17 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 47f3753 beside the project folder, with an empty build folder, at 8
threads. It built the block to GDS and extracted it in 1 hour 20 minutes.
The timing ECO then stopped in detailed routing with DRT-1231, and the run
ended there. The rest of the recipe (timing ECO, sign-off and own checks of
the closed block, recovery, sign-off and own checks of the recovered block,
views) was run by hand in the same build folder, in the order of the
recipe, at commits ae9c752 and 22b20db, whose changes touch only the ECO
stage and two fault scripts. A ``make signoff`` of the release commit in
one piece was not run.

.. image:: r17_layout.png

The picture shows the recovered database by unit, in the colours of the
r08 picture. The spare groups are the short grey marks. Where a tile at the
die's edge holds only a few port buffers, its group sits at the tile's
centre in empty rows.

Pins
----

``flow/pin_file.tcl`` (``make pin-file``) wrote ``flow/pins_1_1.txt`` and
``flow/die_1_1.def`` from ``3_2_place_iop.odb`` of release 1.1's flow,
rebuilt on this machine from commit 7eb1be1. The floorplan places the 658
signal pins from the pin file. With every pin placed, the flow skipped its
placement without pins, and the first scan stitch ran that placement itself::

   All pins are placed. Skipping global placement without IOs
   Scan: 11106 scan flops are unplaced, placing the cells without pins
   Scan: 11106 scan flops, 82 on cfg_clk, 4 synchronizer first stages

The closed block's sign-off holds its pins to release 1.1's die::

   PASS  frozen       4 of 4 items passed, 97 s

Two starts were tried first on the placed database. A DEF of die, rows and
pins alone stopped the check (``start.v holds no cell in munia_me``), so the
DEF also holds the seven SRAMs, which are fixed from the floorplan on. A copy
without its rows failed ``outline`` (``core (was 0.0 0.0 205.152 164.922, is
2.052 2.16 203.148 162.81)``). Release 1.0's flow, rebuilt on this machine
from commit 6ffec0a to ``3_2_place_iop``, gave the same 658 pins, line for
line, so release 1.0's pins equal release 1.1's.

Spare cells and revision
------------------------

The spare step made 59 groups of 9 cells (39 over control logic, 20 over
the datapath), 531 cells of 67.10 um2, 0.73% of the closed block's cell
area, and the 16 revision tie cells. Every spare kept its master through
both ECOs and is ``dont_touch``. The spares' TT leakage is 0.068 uW
(``report_power`` on the placed database). The floorplan check found the
revision pairs::

   ok   spares                 0 cells named spare_ hold state and are not SDFHx1_ASAP7_75t_R
   ok   spares                 59 spare flops left out of the scan checks, 0 of them not tied off
   ok   revision               bit 0: revision_0_hi drives u_reg_bridge.g_revision\[0\].u_bit.value (fanout 1, reaches reg_rdata[8]), revision_0_lo open, 0.8 um from the bridge
   ok   revision               bit 7: revision_7_lo drives u_reg_bridge.g_revision\[7\].u_bit.value (fanout 1, reaches reg_rdata[15]), revision_7_hi open, 2.2 um from the bridge

The clock tree step set the spare flops ``dont_touch``, and the re-stitch
left them out (``Clock tree: 59 spare flops set dont_touch``, ``Scan: 59
spare flops left out of the chains``).

Global route against release 1.1
--------------------------------

The pins and spares were first taken to global route in a build folder of
their own, and compared with release 1.1's flow rebuilt on this machine from
commit 7eb1be1 (r16's flow, the same 59,863 cells and 1,137 hold cells at
global route as r16). r17's own placed and clock tree databases have the same
checksums as that trial's second run (r17-b below), so its global-route
figures are r17's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At global route (``make grt-report``, ``make hold-report``)
     - Release 1.1 flow
     - r17-a, pins and spares
     - r17-b, gate delay at the 99th percentile
   * - Cells, cell area
     - 59,863, 9,138.2 um2
     - 60,784, 9,236.2 um2
     - 60,352, 9,205.1 um2
   * - Setup WNS, TNS at SS
     - +18.7 ps, 0
     - +9.1 ps, 0
     - +5.8 ps, 0
   * - Hold WNS at FF
     - +12.0 ps
     - +12.0 ps
     - +12.0 ps
   * - Hold cells
     - 1,137
     - 1,239
     - 1,265
   * - Overflow
     - 0
     - 0
     - 0
   * - Insertion delay, skew at SS (own check)
     - 314.4, 70.0 ps
     - 326.6, 82.2 ps
     - 319.2, 74.8 ps
   * - Mean register arrival, ``clk``
     - 308.6 ps
     - 318.1 ps
     - 312.7 ps

The hold cells by class at global route (``make hold-report``) were 94 on
SRAM inputs, 416 on scan links and 660 on register data in release 1.1's
flow, and 113, 414 and 781 in r17-b. The extra cells serve register data in
the new placement, not the spares, which have no timed path.

Clock skew
----------

Release 1.1's skew at SS rose from 64.7 to 70.6 ps against release 1.0. At
global route the two flows give the same figure, 70.0 ps, with insertion
delays of 314.3 and 314.4 ps (``make check-clock-tree CHECK_STAGE=5_1_grt``
on both rebuilt flows, from the same 9 SRAM pins at 244.4 ps to the latest
register), so the rise came with detailed routing and the timing ECO. The
routed databases of r12 and r16 are not kept on this machine, so the leaves
that moved there were not found.

In r17-a the skew at global route was 82.2 ps, over the 80 ps limit. The own
check measures it from the earliest SRAM clock pin, which the flow clocks
early on purpose, to the latest register, and the latest registers were
now the SAD array's and aligner's gated registers at 326.6 ps. The clock
tree step delays each clock gate whose registers arrive more than 60 ps
before the latest register, by up to three ``BUFx2`` cells. On the
placement estimate a few far registers of the sequencer and the reference
loader sat at 387.0 ps, 18 ps after the 99th percentile (369.0 ps), so 321
gates were delayed in the first round (124 in release 1.1's flow) and came
out the latest registers at global route::

   Clock tree: round 1, latest register at 387.0 ps, 321 early clock gates
   Clock tree: round 1, late registers at 369.0 ps, latest at 387.0 ps, 92 early clock gates

The step now delays the gates to the 99th percentile of the register
arrivals. That gave 74.8 ps at global route (r17-b), and 69.5 ps on the
closed block's extracted wires (insertion 280.8 ps), against 70.6 and 280.2
ps in release 1.1.

Read-channel hold
-----------------

The read-channel hold repair at the clock tree stopped after its eight
rounds with 5 inputs short (worst 31.6 ps against 35 ps). Each round steps a
short input's delay cell once, so eight rounds reach two ``HB4xp67`` in
series, and three inputs needed a third cell. The repair now runs up to
twelve rounds, and met the margin in ten. At global route it met it in
seven, with the worst read-channel setup at +94.6 ps (release 1.1's flow:
+98.6 ps).

Timing ECO
----------

On the extracted block the ECO found 3 slew violations and one hold miss at
FF (``u_cmd_queue/port_data[3]``, -9.3 ps), and put 5 buffers on 3 nets and
one hold buffer. Detailed routing of the 4 changed nets then stopped::

   [ERROR DRT-1231] Pin u_cost_unit/summed_quarters\[94\]$_DFF_P_/SE does not have access point

A second detailed route in the same session, after removing the wires of
that register's 5 nets, ran to the end but kept 68 violations (21 shorts on
M2) through all its iterations. The stage now writes the register's name and
stops, and ``make eco`` starts it again with that register's wires removed
as well, at most three times. The second attempt routed with no violation::

   ECO: 6 cells added, resized or moved, 4 nets to reroute
   ECO: 5 nets of u_cost_unit/summed_quarters\[94\]$_DFF_P_ to reroute, after an earlier attempt
   [INFO DRT-0199]   Number of violations = 0.

Recovery
--------

The recovery raised 26,905 cells in its ``func`` session and its ``shift``
session put back none. No cell moved and no net got new wires, and the
spares, which are ``dont_touch``, kept their masters::

   recovery: before func setup +27.9 ps at SS, hold +7.4 ps at FF
   recovery: after  func setup +12.1 ps at SS, hold +11.3 ps at FF
   recovery: after  shift setup +4792.6 ps at SS, hold +11.3 ps at FF

Sign-off
--------

The closed block's ``--record`` run failed two of its nine faults, and
passed every other check::

   ERROR faults       7 of 9 items passed, 36 s
           error rvt_to_lvt: the fault's build failed ... [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_g25_xnor2_1
           error spare_flop_of_another_master: the command prints 'hold state and are not SDFHx1_ASAP7_75t_R' without the fault too
   SIGNOFF FAIL munia_me (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The Vt swap fault now leaves the ``dont_touch`` spares, and the spare
master fault looks for the failing spare's name, which the passing check
does not print. ``signoff run --only faults`` on the same database then
passed 9 of 9. The recovered block's ``--record`` run passed::

   SIGNOFF PASS munia_me_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``runs/signoff.csv`` renewed and the recovery's leakage goal moved to
the closed block's 1.07117 mW (commit d4439f9), ``signoff run --release``
on each database, side by side at 7 threads each, in the same build folder
at that commit, gave the lines below. The recovered block's TT leakage,
0.918 mW, is under the new goal::

   PASS  faults       9 of 9 items passed, 28 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS munia_me: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS munia_me_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both databases (``own checks: all passed``), and
``make check-views`` passed on the recovered block's views, which now list
the 531 spares and the 16 revision cells.

Release 1.2 against release 1.1
-------------------------------

Sign-off figures are at 5% OCV on extracted parasitics. Vt shares,
insertion delay and skew come from the own checks, SS leakage from ``make
leakage-ss``, cell and hold cell counts from the final databases, and the
scan wire figures from the re-stitch's log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16 (release 1.1)
     - r17 (release 1.2)
   * - Placed cells, cell area
     - 59,874, 9,140.3 um2
     - 60,358, 9,206.4 um2
   * - Spare cells, their area
     - none
     - 531 and 16 revision ties, 67.1 um2 and 0.7 um2
   * - Hold cells, closed
     - 1,137
     - 1,266
   * - TT power on the workload, closed / recovered
     - 63.90 / 62.79 mW
     - 64.02 / 62.88 mW
   * - TT leakage, closed / recovered
     - 1.067 / 0.921 mW
     - 1.071 / 0.918 mW
   * - SS leakage, closed / recovered
     - 1.919 / 1.073 mW
     - 1.938 / 1.063 mW
   * - Vt SLVT / LVT / RVT, closed
     - 19.4 / 28.7 / 51.8%
     - 19.8 / 28.8 / 51.4%
   * - Vt SLVT / LVT / RVT, recovered
     - 0.9 / 4.3 / 94.8%
     - 0.4 / 4.2 / 95.4%
   * - Setup at SS / TT / FF, ``func``, closed
     - +37.2 / +134.6 / +194.4 ps
     - +31.1 / +149.6 / +205.0 ps
   * - Setup at SS / TT / FF, ``func``, recovered
     - +13.5 / +127.0 / +190.2 ps
     - +12.1 / +138.4 / +202.5 ps
   * - Setup at SS, ``shift``, closed / recovered
     - +4,798.3 / +4,795.3 ps
     - +4,795.5 / +4,792.6 ps
   * - Hold at SS / TT / FF, ``func``, closed
     - +14.5 / +8.4 / +5.4 ps
     - +28.4 / +15.7 / +7.4 ps
   * - Hold at SS / TT / FF, ``shift``, closed
     - +14.5 / +8.4 / +5.4 ps
     - +26.4 / +15.7 / +7.4 ps
   * - Hold at SS / TT / FF, both modes, recovered
     - +31.1 / +19.9 / +12.1 ps
     - +37.1 / +22.4 / +11.3 ps
   * - Insertion delay and skew at SS, closed
     - 280.2 and 70.6 ps
     - 280.8 and 69.5 ps
   * - Insertion delay and skew at SS, recovered
     - 279.9 and 70.2 ps
     - 280.7 and 69.4 ps
   * - Static IR drop, closed / recovered
     - 2.06% / 2.03%
     - 2.04% / 2.02%
   * - Wire length
     - 379,589 um
     - 381,885 um
   * - Scan chains
     - 16 of 694 to 695 flops, one lockup latch
     - the same
   * - Scan SI wires, by Manhattan distance
     - 22,870 um, 1,110 um more to the ports
     - 23,675 um, 1,069 um more to the ports

The pins cost nothing, since they are release 1.1's. The placement is a
new one, though: removing the eight revision tie cells before placement
changed the placement without pins (median move 6.9 um against release
1.1's flow), and the block came out with 129 more hold cells, 6 ps less
setup at SS and 0.12 mW more TT power on the closed block. The spares
themselves add 0.73% of cell area and 0.07 uW of leakage.

Rehearsal of the metal-only stage
---------------------------------

``make metal-eco`` ran the rehearsal fix (``eco/rehearsal.tcl``) on r17's
recovered database with its sign-off parasitics, at 4 threads, in a build
folder of its own. The fix keeps the function. It clones the sequencer
register ``stage3_first_x[2]`` into a spare flop on the nearest leaf of the
clock tree and moves 5 of its 11 loads to the clone, and it rebuilds four
gates of the sequencer (two AO22, an AO21 and an OA21 with 153 to 695 ps of
setup slack) from spare NAND2, NOR2, AOI22 and inverter cells, moving their
loads. The clone's SE and SI stay on its group's tie, so it is left off the
scan chains and captures its D in shift mode too::

   metal: before the fix, setup +12.1 ps, hold +11.3 ps (func, sign-off parasitics)
   metal: spare spare_g22_flop (SDFHx1_ASAP7_75t_R) for u_sequencer/stage3_first_x\[2\]$_SDFF_PP0_, 7.8 um away
   metal: clock leaf clknet_leaf_565_clk_regs (from clk) for spare_g22_flop, nearest sink 1.4 um away
   metal: spare spare_g30_nand2_1 (NAND2x1_ASAP7_75t_R) for u_sequencer/_4334_, 15.5 um away
   metal: patch applied, 45 pins moved, 6.0 s (72.3 s in all)
   metal: 36 nets touched, 24 of them had wires

The fix used one spare flop and eleven spare gates from groups 14, 22, 23
and 30, 6.2 to 15.5 um from the gates they replace, all within the plan's
20 um reach. The touched nets include the clock leaf that gained the flop
and the four groups' tie nets. The stage took 35.3 minutes at 4 threads,
33.8 of them in detailed routing, and ended with no routing violation. A
``signoff run --only`` on ``signoff/munia_me_metal.toml`` at 4 threads,
without the bench, mutants, coverage, gatesim, lock and faults checks,
passed frozen, equiv, rtl, slack, clocks, routing, DRC and LVS, and failed
only ``goals``, whose bench figures that run did not make. So the
rehearsal has no full SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Recovered
     - After the fix
   * - Setup at SS, ``func``
     - +12.1 ps
     - +12.2 ps
   * - Hold at FF
     - +11.3 ps
     - +11.3 ps
   * - Clock skew (sign-off's figure)
     - 50.6 ps
     - 49.9 ps
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 46

The ``clock_tree`` exception for the used spare flop matched exactly one
change. The router also changed the ends of 8 clock trunk nets (2 to 18
segments each), which is why the frozen table keeps no wire layers. The DRC
deck covers 72 of 357 windows, which may not hold the fix.

What was not run or not met
---------------------------

* The rehearsal of the metal-only stage routed clean and passed every
  sign-off check that was run, but had no full sign-off run, so it has no
  SIGNOFF PASS.

* ``make signoff`` did not run in one piece: it stopped in the timing ECO,
  and the rest of its recipe ran by hand in the same build folder after the
  fix. A clean rebuild of the release commit was not run in this session.
* The views fault (``tests/faults/move_spare_view.tcl``) needs the views,
  which ``make signoff`` writes after both sign-off runs, so it is not a
  ``[[fault]]`` entry. It was seen failing by hand on a copy of the views.
* The leaves that moved between release 1.0's and 1.1's routed trees were
  not found (the routed databases are not on this machine).
* Spare groups at the die's edge can sit in empty rows beside a few port
  buffers, away from logic.
