r16: release 1.1, the hold repair recovered
===========================================

r16 is ``make signoff`` from a clean checkout of commit 0799f4f beside the
project folder, with an empty build folder, at 8 threads. Its flow is r15's
(r13's hold repair on release 1.0's placement) with the corrected timing
ECO of r15-b. It built the block to GDS, extracted it, ran the timing ECO,
signed off the closed block and ran the own checks on it, ran the Vt
recovery ECO, signed off the recovered block and ran the own checks on it,
and wrote and checked the hand-off views. It took 2 hours 11 minutes.

The placed database had the same checksum as r15's, and so had the clock
tree's. The global-route databases differ in their checksums but hold the
same cells, masters, places and nets. The closed block holds the same
cells as r15-b's.

.. image:: r16_layout.png

The picture shows the recovered database by unit, in the colours of the r08
picture.

Sign-off
--------

Without ``--record``, both sign-off runs compare their figures with
``runs/signoff.csv``, which still held release 1.0's. Every other check
passed on both databases, and so did every own check::

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 9140.3, recorded as 9502.6 (within 190)
           fail setup_slack_ns: 0.037217, recorded as 0.005756 (within 0.02)
   SIGNOFF FAIL munia_me (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   own checks: all passed
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 9140.3, recorded as 9502.6 (within 190)
   SIGNOFF FAIL munia_me_recovery (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   own checks: all passed
   views: all parts passed

The recovery configuration's leakage goal was then set to the closed
block's TT leakage, 1.06733 mW (commit b11ad0e). In the same checkout, at
that commit, ``signoff run --record`` on each database renewed
``runs/signoff.csv``::

   SIGNOFF PASS munia_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS munia_me_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With that file committed (commit 7eb1be1, release 1.1), ``signoff run
--release`` on each database, run side by side at 7 threads each, gave::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS munia_me: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS munia_me_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in every run, so the testbench is the locked one. The
four ``[[fault]]`` entries of the closed block's configuration passed, and the
recovery's five goals passed, its TT leakage (0.921 mW) under 1.0673 mW.

Timing ECO
----------

The ECO found 7 slew violations on the extracted parasitics and put 11
buffers on 7 nets, ``BUFx2`` to ``BUFx16f``; it found no setup or hold
miss and added no hold cell. Detailed routing of the changed nets ended
with no violation.

Recovery
--------

The recovery raised 26,106 cells (357 SLVT to LVT, 14,986 LVT to RVT and
10,763 SLVT to RVT) in its ``func`` session, and its ``shift`` session put
back none. No cell moved and no net got new wires::

   recovery: before func setup +35.8 ps at SS, hold +3.6 ps at FF
   recovery: after  func setup +13.3 ps at SS, hold +11.0 ps at FF
   recovery: after  shift setup +4795.3 ps at SS, hold +12.1 ps at FF
   recovery: 0 cells moved or added, 0 nets with new wires

The closed block starts with 30 ps more setup slack than release 1.0's, and
the recovery spends it down to its floor of +10 ps at its own reading
(+13.5 ps in sign-off). The recovered block's TT leakage is 0.7 uW over
release 1.0's (0.9206 against 0.9199 mW), with 0.2 points more SLVT left; the SRAMs' 0.90 mW of it is
untouched by a Vt swap.

Release 1.1 against release 1.0
-------------------------------

Sign-off figures are at 5% OCV on extracted parasitics. Vt shares,
insertion delay and skew come from the own checks, SS leakage from ``make
leakage-ss`` (OpenSTA ``report_power`` with the SS libraries alone), and
the hold cells by class from ``make hold-report`` on the global-route
database (r12's column is r10-a's, the same flow as release 1.0, in the r10
record). A cell counts in each class that it serves.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12 (release 1.0)
     - r16 (release 1.1)
   * - Hold cells, closed block
     - 4,661
     - 1,137 (1,064 ``HB4xp67``, 36 ``HB3xp67``, 1 ``HB2xp67``, 36 ``HB1xp67``)
   * - on scan links / scan input ports
     - 3,964 / 17
     - 416 / 16
   * - on SRAM inputs / crossings / register data
     - 225 / 88 / 844
     - 94 / 80 / 660
   * - needed by no endpoint at 0 ps, needed at FF alone
     - 3,921, 549
     - 844, 179
   * - Placed cells, cell area
     - 63,395, 9,502.6 um2
     - 59,874, 9,140.3 um2
   * - Power at TT on the workload, closed / recovered
     - 64.04 / 62.93 mW
     - 63.90 / 62.79 mW
   * - Clock network power, closed / recovered
     - 10.43 / 10.36 mW
     - 10.43 / 10.37 mW
   * - TT leakage, closed / recovered
     - 1.067 / 0.920 mW
     - 1.067 / 0.921 mW
   * - SS leakage, closed / recovered (0.902 mW in the SRAMs)
     - 1.921 / 1.070 mW
     - 1.919 / 1.073 mW
   * - SLVT / LVT / RVT, closed
     - 18.3% / 27.1% / 54.5%
     - 19.4% / 28.7% / 51.8%
   * - SLVT / LVT / RVT, recovered
     - 0.7% / 4.0% / 95.3%
     - 0.9% / 4.3% / 94.8%
   * - Setup at SS / TT / FF, ``func``, closed
     - +5.8 / +144.8 / +218.9 ps
     - +37.2 / +134.6 / +194.4 ps
   * - Setup at SS / TT / FF, ``func``, recovered
     - +6.3 / +143.5 / +220.2 ps
     - +13.5 / +127.0 / +190.2 ps
   * - Setup at SS, ``shift``, closed / recovered
     - +4,769.9 / +4,766.9 ps
     - +4,798.3 / +4,795.3 ps
   * - Hold at SS / TT / FF, both modes, closed
     - +16.1 / +11.9 / +5.3 ps
     - +14.5 / +8.4 / +5.4 ps
   * - Hold at SS / TT / FF, both modes, recovered
     - +31.8 / +18.3 / +9.8 ps
     - +31.1 / +19.9 / +12.1 ps
   * - Worst AXI read-data input, setup at SS, closed / recovered
     - +5.8 / +6.3 ps
     - +38.7 / +22.2 ps
   * - Worst AXI read-data input, hold at FF, closed / recovered
     - +5.3 / +9.8 ps
     - +31.1 / +37.6 ps
   * - Worst scan-link hold at FF, closed / recovered
     - +8.0 / +14.1 ps
     - +10.3 / +12.1 ps
   * - Insertion delay and skew at SS, closed
     - 274.1 and 64.7 ps
     - 280.2 and 70.6 ps
   * - Insertion delay and skew at SS, recovered
     - 274.0 and 64.6 ps
     - 279.9 and 70.2 ps
   * - Static IR drop, worst rail, closed / recovered
     - 2.06% / 2.04%
     - 2.06% / 2.03%
   * - Scan chains
     - 16 of 694 to 695 flops, one lockup latch
     - the same
   * - Scan SI wires, by Manhattan distance
     - 23,042 um, 2,229 um more to the ports
     - 22,870 um, 1,110 um more to the ports
   * - Wire length
     - 375,942 um
     - 379,589 um

The worst hold at FF of the closed block, +5.4 ps, is now a scan input port
(``scan_in[15]`` into ``u_cmd_queue/entries[379]``). The AXI figures come
from ``sta.tsv`` of sign-off's ``func`` timing, paths from an ``axi_r*``
port. The release 1.0 scan wire figure is the stitch by position on the
same placement, as the re-stitch log gives it; the routed length of the
scan nets alone was not measured.

What limits the result: the closed block's TT power fell by 0.14 mW. Of
the sign-off power groups, combinational power fell by 0.18 mW (5.50 to
5.32 mW), sequential power rose by 0.03 mW and clock power by 0.01 mW, and
the SRAMs' 34.45 mW, over half of the total, did not change. Leakage is
flat because the SRAMs' 0.90 mW is about 85% of the closed block's TT
leakage. The skew rose by 6 ps; its limit leaves 9.4 ps.

Views
-----

``make views`` wrote the GDS, the abstract LEF, the netlist, SPEF at SS and
FF, a Liberty model of each corner and the constraints of each mode at each
corner, from the recovered database of this run and its sign-off
parasitics, with the scripts of this commit. ``make check-views`` passed::

   views: FF: all passed
   views: all parts passed
