r15: the hold repair on release 1.0's placement, and the ECO's delay-cell buffers
==================================================================================

r15 is ``make signoff`` from a clean checkout beside the project folder, with
an empty build folder, at 8 threads. The checkout was of commit 505a20d and
was fast-forwarded to 92e3ab6 during placement, before any stage that reads
the one file that changed (``flow/eco.tcl``). Its flow is release 1.0's with
the hold repair of r13: the scan chains stitched again on the clock tree's
leaves, a 12 ps hold margin, and each AXI read-channel input's hold delay
sized to its need. The read buffer region of r14 is not in it. The run
reached the sign-off of the recovered block, and was stopped there.

.. image:: r15_layout.png

The picture shows the closed block by unit, in the colours of the r08
picture.

Flow
----

The scan re-stitch on the built tree (``4_1_cts.log``)::

   Scan: before 5833 of 11090 links cross leaf groups, 3124 of them between parents
   Scan: after  1139 of 11090 links cross leaf groups, 460 of them between parents
   Scan: before SI wires 23042 um by Manhattan distance, 2229 um more to the ports
   Scan: after  SI wires 22870 um by Manhattan distance, 1110 um more to the ports
   Scan: after  16 chains of 694 to 695 flops (spread 0.1%), 1 lockup latches

The read-channel hold sizing at global route (``5_1_grt.log``)::

   Input hold: 131 read-channel inputs, 143 hold cells removed, 164 added
   Input hold: worst hold 35.0 ps against a margin of 35.0 ps, worst setup 98.6 ps

The 164 read-channel cells are 36 ``HB1xp67``, 1 ``HB2xp67``, 36
``HB3xp67`` and 91 ``HB4xp67``. ``make hold-report`` on the global-route
database counts 1,137 hold cells in all (release 1.0: 4,660), by the class
of the endpoints that they serve (a cell counts in each class that it
serves):

.. list-table:: Hold cells at global route, r15 against r12
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - r12
     - r15
   * - Scan link
     - 3,964
     - 416
   * - Scan input port
     - 17
     - 16
   * - SRAM input
     - 225
     - 94
   * - Clock-domain crossing
     - 88
     - 80
   * - Register data (the read channel included)
     - 844
     - 660
   * - All, each once
     - 4,660
     - 1,137

The r12 column is the breakdown of release 1.0's flow at global route
(r10-a, the same flow, in the r10 record). Of r15's 1,137 cells, 844 serve
no endpoint that misses hold at 0 ps without them, and 179 serve endpoints
that miss at FF alone (r12: 3,921 and 549). Detailed routing ended with no violation.

The timing ECO found 7 slew violations on the extracted parasitics and put
11 buffers on 7 nets. It found no setup or hold miss.

Sign-off of the closed block
----------------------------

``signoff run`` on the closed block failed on one check::

   FAIL  electrical   11 of 13 items passed, 90 s
           fail slew/func/SS: 11 pins over; worst u_sad_array.column_unit[3].unit/difference_gate.u_cell/SE 0.3792 ns (at most 0.32), ...
           fail slew/shift/SS: 11 pins over; worst u_sad_array.column_unit[3].unit/difference_gate.u_cell/SE 0.3792 ns (at most 0.32), ...
   SIGNOFF FAIL munia_me (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The eleven pins are the SE pins of the cloned clock gates of column 3's
difference registers. They hang on one ``scan_en`` branch that the ECO had
split. Before the ECO the branch was ``place5494`` (``BUFx6f``) driving 58
pins, and the ECO moved 31 of them behind a ``BUFx16f`` and 7 behind
``load_slew6718``, an ``HB1xp67`` delay cell, whose new wire runs 60 um
west and 45 um north to the clock gates. A static timing run on the
pre-ECO database with the same parasitics found no slew violation on that
branch, so the miss is the ECO's.

The cause is in the ECO script: ``load_design`` applies no dont-use list,
so its ``repair_design`` could choose every cell of the kit, and it took the
delay cells as buffers. r14's capacitance miss was the same: its
``load_slew7378`` was an ``HB1xp67`` too (``routing/shapes.tsv`` of its
sign-off run). The ECO now applies the flow's dont-use list before its
slew repair, and frees the delay cells again for its hold repair (commit
0799f4f).

On the closed block, against release 1.0:

.. list-table:: Closed blocks, sign-off figures at 5% OCV on extracted parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12 (release 1.0)
     - r15
   * - Hold cells
     - 4,661
     - 1,137
   * - Placed cells, cell area
     - 63,395, 9,502.6 um2
     - 59,874, 9,140.5 um2
   * - Setup at SS / TT / FF, ``func`` (ps)
     - +5.8 / +144.8 / +218.9
     - +36.2 / +136.6 / +194.3
   * - Hold at SS / TT / FF, both modes (ps)
     - +16.1 / +11.9 / +5.3
     - +11.9 / +10.5 / +5.3
   * - Worst AXI read-data input, setup at SS
     - +5.8 ps (``axi_rdata[82]``)
     - +36.2 ps (``axi_rdata[113]``)
   * - Worst AXI read-data input, hold at FF
     - +5.3 ps (``axi_rdata[77]``)
     - +31.1 ps (``axi_rdata[51]``)
   * - Power at TT on the workload
     - 64.04 mW
     - 63.90 mW
   * - Clock network power
     - 10.43 mW
     - 10.43 mW
   * - Leakage at TT
     - 1.067 mW
     - 1.067 mW
   * - Wire length
     - 375,942 um
     - 379,592 um
   * - Static IR drop
     - 2.06% (14.4 mV)
     - 2.06% (14.4 mV)

The worst hold at FF, +5.3 ps, is now a scan input port
(``scan_in[15]`` into ``u_cmd_queue/entries[379]``), where release 1.0's
was an AXI read-data input. Both AXI figures come from ``sta.tsv`` of
sign-off's ``func`` timing at SS and FF.

The recovered block
-------------------

The Vt recovery ran on the closed block and started with the same 11 slew
violations. Its sign-off run failed electrical on the same pins, at 528 ps
at SS, since the recovery had moved the delay cell to a slower flavour.
The run was stopped before that sign-off ended, so the recovered block has
no verdict, and the views and ``--release`` were not run.

r15-b: the corrected ECO on r15's routed block
----------------------------------------------

The timing ECO of commit 0799f4f was run again on r15's routed block, with
the parasitics of r15's pre-ECO extraction, in a build folder of its own.
It found the same 7 slew violations and put 11 buffers on the same 7 nets,
now ``BUFx2`` to ``BUFx16f``: the clock gates' branch is driven by a
``BUFx2`` where r15 had an ``HB1xp67``. Detailed routing ended with no
violation. ``signoff run --only electrical,slack`` on the result::

   PASS  electrical   13 of 13 items passed, 90 s
   PASS  slack        36 of 36 items passed, 91 s
   figures: period_ns=1 setup_slack_ns=0.037217 hold_slack_ns=0.005353

Setup at SS was +37.2 ps and hold at FF +5.4 ps. Only these two checks were
run on r15-b; r16 takes the corrected flow through the whole sign-off.

Not run
-------

Recovery figures, views and ``--release`` were not taken from r15. r16
rebuilds the same flow with the ECO fix.
