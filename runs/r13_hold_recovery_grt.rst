r13: scan order, hold margins and the read channel, judged at global route
==========================================================================

Release 1.0 carries 4,660 ``HB4xp67`` hold cells, 7.4% of its placed cells,
and its thinnest margins (+5.8 ps of setup at SS and +5.3 ps of hold at FF)
are on the AXI read-data inputs. Three changes were taken to global route and
compared with ``make grt-report``, ``make hold-report`` and the clock tree
check on global-route wires, against release 1.0's global-route database
(r12), timed by the same scripts:

* r13-a re-stitches the scan chains on the built clock tree
  (``flow/scan_restitch.tcl``), on a copy of r12's placement, with the 15 ps
  margin. It ran at 4 threads, from commit 2a9d58d with the new scan files.
* r13-b is commit e69d217 from an empty build folder at 8 threads: the new
  scan order, the read buffer's region and the read-channel pins over it,
  the read-channel hold sized to need at 35 ps, and a 12 ps hold margin.
* r13-c is r13-b with the hold margin at 15 ps, from r13-b's placement
  (the same database checksum) at 8 threads.

.. image:: r13_read_buffer_grt.png

The picture shows r13-b at global route, in the colours of the r08 picture.
The read buffer's flops and the read-channel pins are in the north-east
corner. The loader (blue) follows them into the east half, and the command
queue (brown) and register file (olive) sit east of the control logic.

Scan order
----------

The restitch keeps flops that share a leaf net consecutive. Before it, on
r13-b's placement, the chains printed::

   Scan: before 6012 of 11090 links cross leaf groups, 3502 of them between parents
   Scan: after  1193 of 11090 links cross leaf groups, 519 of them between parents
   Scan: after  16 chains of 694 to 695 flops (spread 0.1%), 1 lockup latches
   Scan: after  SI wires 24615 um by Manhattan distance, 889 um more to the ports

On r12's placement (r13-a) the links that cross leaf groups fell from 5,833
to 1,139, the fewest that the 1,155 group pieces allow, and the scan-link hold
cells from 3,964 to 747. The scan wire stayed about the same (23,044 um flop
to flop and 2,229 um to the ports before, 22,875 and 1,110 after). The chain
check and the shift simulation passed on both, with 16 of 16 chains.

Hold margin
-----------

``make hold-gap`` on the databases of r12 gave the gap between the flow's hold
at global route and sign-off's on extracted wires, endpoint by endpoint, in
*Munia-ME design plan* (Hold repair). At FF the gap peaked at 11.5 ps over the
3,691 endpoints with less than 20 ps in the flow, so the margin is 12 ps. At
15 ps (r13-c) the same placement took 529 more hold cells.

Read channel
------------

The first region, with the flops filling a quarter of it (9.5 um deep), made
the global placer diverge::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The region was deepened to 23.8 um, with the flops filling a tenth of it,
and placement passed. The flops landed at x = 162.2 to 187.4 um and y = 143.9
to 162.0 um, and the 128 read-data pins at x = 162.0 to 202.1 um, where in
r12 the flops lay from y = 61 to 138 um under pins at x = 95.5 to 164.6 um.

``insert_buffer`` stopped the first trial of the input repair with a
floating-point exception in the detailed placer (``dpl::Opendp::pointOffMacro``
from ``rsz::Resizer::insertBufferPostProcess``), so the script adds its delay
cells with odb calls. At global route in r13-b::

   Input hold: 131 read-channel inputs, 158 hold cells removed, 139 added
   Input hold:   84 HB4xp67_ASAP7_75t_R
   Input hold:   45 HB3xp67_ASAP7_75t_R
   Input hold:   2 HB2xp67_ASAP7_75t_R
   Input hold:   8 HB1xp67_ASAP7_75t_R
   Input hold: worst hold 35.0 ps against a margin of 35.0 ps, worst setup 90.2 ps

The flops in the north-east corner are clocked later than those under the
banks, so most inputs now need more than one ``HB1xp67`` at FF. In the flow's
timing at global route, the worst read-channel setup at SS rose from +24.7 ps
(r12) to +85.0 ps, and the worst read-channel hold at FF from +15.1 ps to
+38.5 ps.

Results
-------

.. list-table:: Global route, SS and FF at 5% OCV on global-route parasitics
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - r12
     - r13-a
     - r13-b
     - r13-c
   * - Hold cells
     - 4,660
     - 1,575
     - 1,328
     - 1,857
   * - on scan links
     - 3,964
     - 747
     - 422
     -
   * - on SRAM inputs
     - 225
     - 212
     - 112
     -
   * - on register data
     - 844
     - 785
     - 856
     -
   * - needed at FF alone, or by no endpoint at 0 ps
     - 549, 3,921
     - 147, 1,305
     - 130, 948
     -
   * - Placed cells (without taps)
     - 63,387
     - 60,303
     - 60,504
     - 61,035
   * - Cell area (um2, without taps)
     - 9,501.0
     - 9,185.9
     - 9,208.9
     - 9,263.5
   * - Setup WNS, TNS (ps)
     - +23.3, 0
     - +20.9, 0
     - +0.4, 0
     - +0.8, 0
   * - Hold WNS (ps)
     - +14.6
     - +15.0
     - +12.1
     - +15.0
   * - Mean register arrival at SS, ``clk`` (ps)
     - 308.5
     -
     - 317.0
     - 317.1
   * - Insertion delay and skew at SS (own check, ps)
     - 314.3 and 70.0
     -
     - 321.3 and 80.4
     -
   * - Bank read data, half-perimeter of 384 nets (um)
     - 8,202
     -
     - 10,561
     - 10,561

A buffer that serves several classes counts in each class row. Overflow was
0 in every run.

What was worse, and what was taken on
-------------------------------------

r13-b has 3,332 fewer hold cells, 2,883 fewer placed cells and 292 um2 less
cell area than r12, and it was taken to GDS as release 1.1 (r14). Three
figures are worse, and all three come from the new placement rather than the
hold repair:

* Setup WNS fell from +23.3 to +0.4 ps. The worst path runs from the row
  assembler's ``head`` flop through the sequencer into the command queue's
  pop enable, which fans out to 72 loads and then through two placement
  buffers of 144 and 112 ps at SS. It is the same path class as r12's worst
  (``u_cmd_queue/entries[220]``, +23.3 ps at global route and +40.7 ps at
  sign-off), now longer because the command queue moved east.
* The clock tree check read 80.4 ps of skew on global-route wires, over the
  80 ps limit. The earliest pin is ``u_bank2``'s clock, fed a level early by
  design (240.9 ps), and the latest are cost-unit registers behind a
  ``BUFx2`` that the gate balancing put ahead of their clock gate (321.3 ps).
  r12 read 70.0 ps at this stage and 64.7 ps on extracted wires, so the
  check on the routed database decides it.
* The bank read-data nets grew by 2,359 um of half-perimeter.

Crossing order
--------------

r13-d tried, after r14 had started, an order of the leaf groups inside each
chain that weighs each crossing's hold loss against its wire, from r13-b's
placement at 4 threads. The loss of a crossing is the capturing leaf's late
arrival less the launching leaf's early arrival, beyond the hold that a link
inside one leaf group keeps, and each picosecond over costs as much as 1 um
of wire. Ordering purely from later to earlier leaves was not tried, because
about half of the crossings of a chain must go the other way where the order
cannot be monotone. At global route:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r13-b
     - r13-d
   * - Hold cells, on scan links
     - 1,328, 422
     - 1,277, 346
   * - Placed cells, cell area (um2)
     - 60,504, 9,208.9
     - 60,452, 9,203.1
   * - Setup WNS, hold WNS (ps)
     - +0.4, +12.1
     - +0.4, +12.1
   * - Scan wire, flop to flop and to the ports (um)
     - 24,615 and 889
     - 25,140 and 1,233
   * - Skew at SS (own check, ps)
     - 80.4
     - 80.6

It saved 51 hold cells for 3.4% more scan wire. The two arrival medians that
set its allowance were measured on r13-b and would drift with the tree, so
the change was not committed. It stays the lead for the scan-link cells that
remain. A region at the north-west corner, beside the edge stores, was not
tried.
