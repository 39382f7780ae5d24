r18: release 1.3, the column load in pieces
============================================

r18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit c1cb8b3 beside the project folder, with an empty build folder, at 8
threads. It ran in one piece and ended with status 0 after 2 hours 59
minutes. During its first detailed routing, 50 minutes in, the checkout was
moved forward to commit 3388f2e, so that its sign-off runs would use the
new workload run. The commits between change the testbench, the bench's
list of runs in ``design.json``, the documents, the Makefile's ``ci`` target
and a script under ``tests/bench``. No flow stage reads any of them, and
every stage from synthesis to the views ran once, from the checkout of
c1cb8b3's RTL, flow, constraints and sign-off configuration.

.. image:: r18_layout.png

The picture shows the recovered database by unit, in the colours of the
r08 picture.

Cause
-----

At 16 columns, 20 full-range blocks on 48x976 tiles took 2,245.6 cycles a
block in one order and 2,564.2 in the other, against 2,200. A tile change's
loader job read the window's edge words, the window's rows and then the
whole edge of the tile, and the planner took the next window only once every
request of that job had been issued. The 1,952 single-beat column reads of a
976-row tile took about 3,700 cycles at 64 reads outstanding, and a block
takes 2,144 at 16 columns, so the next window waited for the rest of the
edge. An empty command's tile change loaded the whole edge in the same way.

Fix
---

The tile change job now reads the window's edge words, its rows and the
tile's top and bottom rows (commit c1cb8b3). The left and right columns
follow as jobs of 64 rows each, which the planner starts only while no
window waits. A window filled before its tile's columns are complete reads
its own column words first, as the tile change window does, so a row never
waits for padding queued behind it. The requester's and the receiver's full
column runs are gone. The plan (Edge stores, Reference reads in flight,
Throughput budget) and the review table (L1 to L7) give the order and its
hazards.

The testbench's ``tall_tile`` run (``make bench-16``) runs 20 full-range
blocks over tiles 3, 10, 17, 24 and 31 of a 48x976 frame in two orders, on a
copy of the design at 16 columns and on the design at 8. Before the fix it
failed::

   BENCH FAIL at cycle 98809: the tall tile misses the throughput limit

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``tall_tile``, cycles for 20 blocks
     - Before, 16 columns
     - After, 16 columns
     - After, 8 columns
   * - Four blocks a tile
     - 44,911
     - 43,479 (2,173.9 a block)
     - 84,435 (4,221.8)
   * - Tile changes first
     - 51,283
     - 43,479 (2,173.9 a block)
     - 84,435 (4,221.8)

After the fix each result of both orders at 16 columns but the last
follows the one before it after exactly 2,144 cycles, the 2,048 of the
passes and the 96 of the window writes, and the last after 2,048. A 16-column build of the bench with the same run on
128x896, 96x928 and 512x512 tiles gave 43,395 cycles (2,169.8 a block);
these sizes are not in the committed run.

The workload run now holds the throughput goal on 20 blocks with full
64x32 ranges over five 480x480 tiles, and gives the activity for power. It
takes 4,209 cycles a block at 8 columns, 2,104.5 scaled to 16, with a result
latency of 18 cycles. The corner blocks of the old workload are the
``corners`` run (4,083 a block, latency 18).

Flow
----

The netlist grew by 92 cells (58,510 against 58,418 in r17). The flow's own
figures, on estimated parasitics at SS, against r17's::

   grt report: 60009 cells, 9153.8 um2 of cells, 1091 hold cells
   worst slack max 6.8
   worst slack min 12.1

r17 had 60,352 cells, 1,265 hold cells and +5.8 ps at global route. The
spare step made 58 groups (r17: 59), one fewer over the datapath. GDS and
extraction took 78 minutes. The timing ECO added one buffer for a slew miss
and stopped on a pin without access point, as in r17::

   [ERROR DRT-1231] Pin u_aligner/aligned_block\[35\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped on a pin without access point, starting again

The second attempt removed that cell's wires and routed clean in 16
minutes (``Number of violations = 0``).

Sign-off
--------

Both ``--record`` runs of ``make signoff`` passed, and every own check
passed on both databases::

   SIGNOFF PASS munia_me: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS munia_me_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   views: all parts passed

The closed block's worst hold is +1.9 ps at SS, +2.3 ps at FF, on the scan
input ``scan_in[4]`` into the first flop of its chain; register to register
hold is better. The recovery's Vt swaps raise it to +5.1 ps at FF.

With ``runs/signoff.csv`` renewed and the recovery's leakage goal moved to
the closed block's 1.07047 mW (commit 0cab64a), ``signoff run --release`` on
each database, side by side at 7 threads each, in the same build folder at
that commit, gave the lines below.

The recovered block's TT leakage, 0.917 mW, is under the new goal::

   PASS  faults       9 of 9 items passed, 26 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS munia_me: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS munia_me_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 against release 1.2
-------------------------------

Sign-off figures are at 5% OCV on extracted parasitics. Vt shares,
insertion delay and skew come from the own checks, SS leakage from ``make
leakage-ss``, and hold cell counts from the final databases. r18's placed
cells are sign-off's ``placed_cells`` figure, standard cells without the
seven SRAMs; how r17's count treated the SRAMs is not recorded. The
TT power is on each release's own workload run: release 1.2's had clipped
ranges at tile corners, release 1.3's has full ranges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r17 (release 1.2)
     - r18 (release 1.3)
   * - Synthesized cells
     - 58,418
     - 58,510
   * - Placed cells, cell area
     - 60,358, 9,206.4 um2
     - 60,010, 9,154.2 um2
   * - Spare groups, cells, area
     - 59, 531, 67.1 um2
     - 58, 522, 66.0 um2
   * - Hold cells, closed
     - 1,266
     - 1,091
   * - TT power on the workload, closed / recovered
     - 64.02 / 62.88 mW
     - 63.99 / 62.88 mW
   * - TT leakage, closed / recovered
     - 1.071 / 0.918 mW
     - 1.070 / 0.917 mW
   * - SS leakage, closed / recovered
     - 1.938 / 1.063 mW
     - 1.928 / 1.057 mW
   * - Vt SLVT / LVT / RVT, closed
     - 19.8 / 28.8 / 51.4%
     - 20.0 / 28.4 / 51.6%
   * - Vt SLVT / LVT / RVT, recovered
     - 0.4 / 4.2 / 95.4%
     - 0.3 / 3.8 / 95.9%
   * - Setup at SS / TT / FF, ``func``, closed
     - +31.1 / +149.6 / +205.0 ps
     - +34.9 / +139.6 / +199.8 ps
   * - Setup at SS / TT / FF, ``func``, recovered
     - +12.1 / +138.4 / +202.5 ps
     - +15.1 / +131.9 / +195.5 ps
   * - Setup at SS, ``shift``, closed / recovered
     - +4,795.5 / +4,792.6 ps
     - +4,754.2 / +4,747.1 ps
   * - Hold at SS / TT / FF, both modes, closed
     - +26.4 / +15.7 / +7.4 ps
     - +1.9 / +2.4 / +2.3 ps
   * - Hold at SS / TT / FF, both modes, recovered
     - +37.1 / +22.4 / +11.3 ps
     - +16.8 / +9.4 / +5.1 ps
   * - Insertion delay and skew at SS, closed
     - 280.8 and 69.5 ps
     - 285.1 and 75.3 ps
   * - Insertion delay and skew at SS, recovered
     - 280.7 and 69.4 ps
     - 284.7 and 74.9 ps
   * - Static IR drop, closed / recovered
     - 2.04% / 2.02%
     - 2.03% / 2.01%
   * - Wire length
     - 381,885 um
     - 386,746 um
   * - Scan chains
     - 16 of 694 to 695 flops, one lockup latch
     - 16 of 695 to 696 flops, one lockup latch
   * - Cycles a block on the workload, scaled to 16 columns
     - 2,041.5 (clipped ranges)
     - 2,104.5 (full ranges)

The placement is a new one, since the netlist changed. It came out with 175
fewer hold cells and 4 ps more setup at SS, but with less hold margin on the
scan inputs and 5.8 ps more skew, still under 80 ps. Power and leakage are
within 0.1% of release 1.2's.

What was not run or not met
---------------------------

* The checkout was moved from c1cb8b3 to 3388f2e during the run (see the
  top), so this is one uninterrupted ``make signoff``, but of c1cb8b3's
  flow inputs with 3388f2e's testbench, and not of the release commit.
* The closed block's hold margin on ``scan_in[4]`` is 1.9 ps. It meets the
  target, and no repair was tried.
* The metal-only stage's rehearsal (``eco/rehearsal.tcl``) was not run on
  this layout.
* The surviving mutant of ``make function`` (29 of 30) inverts bit 0 of the
  hand-off shift count in ``rtl/sad_array.sv``. The count then never ends,
  and the hand-off chain keeps shifting zeros in after the cost unit has
  drained it, until the next pass loads it, so no port shows a difference.
  It also survived a tall-tile run and a random run of a 16-column build.
  It is taken as an equivalent mutant, and no test was added.
