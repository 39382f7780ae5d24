r10: hold repair and bank orientation, judged at global route
=============================================================

Three runs from a clean build folder were taken to global route and compared
with ``make grt-report`` and ``make hold-report``:

* r10-pre is the r08 flow on the fixed outline (commit 2082493, 8 threads).
  That commit names ``flow/hold_cells.tcl`` as its global-route hook, which
  only came with the next commit, so the run stopped at global route. The
  line was taken out of the run's copy and the stage run again. Its figures
  equal r08's at global route to the last digit.
* r10-a is commit aa4d6a2 (8 threads): the hold delay cells are free, the
  SRAM clock buffer hangs one tree level above the nearest leaf, and the
  ``cfg_clk`` alignment is judged on M5 wires.
* r10-b is r10-a with the three window banks placed R0 in place of MX
  (6 threads).

Hold repair
-----------

``make hold-report`` follows each hold buffer through further buffers (and
through logic, where a buffer drives a gate) to the endpoints it serves. Then
it times each mode in a session of its own with the hold buffers removed. On
r10-pre the 8,036 ``BUFx2`` serve mostly scan links and SRAM inputs::

   class                       buffers       only      endpoints
   SRAM input                     1727        762            683
   scan link                      5511       4791           3973
   scan input port                  49         49             16
   clock-domain crossing           156        109             49
   register data                  2232       1013           2238
   buffers (each once)            8036                      6959

The SRAM clock pins joined the register tree at the registers' arrival (within
6 ps of the mean at SS and FF), so each SRAM input met the macro's 50 ps hold
with about five buffers. 233 SRAM inputs miss hold at FF without them.

r10-a clocks the SRAMs 29 to 44 ps ahead of the mean register arrival at SS
(12 to 24 ps at FF), well inside the 80 ps skew limit. The repair now picks
the kit's ``HB4xp67`` delay cell every time::

   class                       buffers       only      endpoints
   SRAM input                      225          8            278
   scan link                      3964       3725           3933
   scan input port                  17         17             16
   clock-domain crossing            88         62             42
   register data                   844        440           1631
   buffers (each once)            4660                      5900

With the buffers removed, no SRAM input of r10-a misses hold at any corner
(worst +3.4 ps at FF, against the flow's 15 ps margin). The buffers by the
mode and corner that need them::

   class                     buffers   func SS   func FF  shift SS  shift FF   FF only      none
   SRAM input                    225         3         5         0         1         2       220
   scan link                    3964        78       526         2        15       448      3438
   register data                 844       115       270        86       190       155       571
   all                          4660       187       736        94       210       549      3921

So 3,921 of the 4,660 buffers serve endpoints that hold at 0 ps without them
and are there for the 15 ps margin, most of them on scan links at FF.

.. list-table:: Global route, SS at 5% OCV on global-route parasitics
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r10-pre (r08 flow)
     - r10-a
     - r10-b (banks R0)
   * - Placed cells (without taps)
     - 66,763
     - 63,387
     - 64,990
   * - Standard cell area (um2, without taps)
     - 9,609.1
     - 9,501.0
     - 9,641.2
   * - Hold buffers
     - 8,036 ``BUFx2``
     - 4,660 ``HB4xp67``
     - 5,293 ``HB4xp67``, 2 ``BUFx4``
   * - Setup WNS, TNS (ps)
     - +29.5, 0
     - +23.3, 0
     - +1.0, 0
   * - Hold WNS (ps)
     - +14.7
     - +14.6
     - +15.0
   * - Mean register arrival, ``clk`` / ``cfg_clk`` (ps)
     - 308.2 / 347.5
     - 308.5 / 308.1
     - 325.3 / 332.4
   * - SRAM clock pins (ps)
     - 306.2 to 312.3
     - 264.9 to 279.6
     - 263.9 to 283.0
   * - Bank read data, half-perimeter of 384 nets (um)
     - 8,202
     - 8,202
     - 9,555

The ``cfg_clk`` tree of r10-a lands 0.4 ps ahead of ``clk`` on global-route
wires, where r10-pre left it 39.3 ps late. The worst setup endpoints are the
same command-queue entries in both runs (``u_cmd_queue/entries[220]`` first),
and their data arrives 6 ps later in r10-a. No SRAM path is among the five
worst. r10-a was taken to GDS as r11.

Bank orientation
----------------

.. image:: r10_orientation_mx_grt.png

.. image:: r10_orientation_r0_grt.png

The pictures show r10-a (banks MX, above) and r10-b (banks R0, below) at
global route, in the colours of the r08 picture. With the read data at the
south end, the placer moved the SAD array (red) under the banks and the
aligner (orange) into a strip along their south ends. The read-data nets
still grew by 1,353 um, the insertion delay at the registers by 17 ps, and
setup fell from +23.3 to +1.0 ps, with 635 more hold buffers. The banks stay
MX.

Not tried
---------

The leads on scan order and on the hold margin were not run. Scan links hold
85% of r10-a's hold buffers. Chains stitched within the leaf groups of the
tree, or a hold margin below 15 ps at FF, are the next things to try. The
margin needs the gap between the flow's global-route hold and sign-off's,
which r11 gives.

In shift mode the report's timing leaves 3,674 of the 5,900 endpoints
without a hold check, because OpenSTA passes no clock edge through a clock
gate whose SE pin is held at 1. Sign-off times those endpoints, so the shift
columns above count fewer endpoints than the func ones.
