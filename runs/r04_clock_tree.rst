r04: clock gates cloned by location
===================================

The first tree (r03) missed both clock targets, at 403.6 ps of insertion delay
and 115.3 ps of skew. Its worst branches ran through single clock gates that
drive register groups across the array, and the tree builder balanced the 98
gates as macro sinks against the register tree. The path to a late aligner
register in a trial tree showed where the time went::

     2   14.0   61.8   45.8   45.8 ^ clk (in)
     2   14.6   37.0   50.1   95.8 ^ clkbuf_0_clk/Y (BUFx8_ASAP7_75t_L)
   ...
     7   20.6   35.1   30.4  229.2 ^ clkbuf_4_13__f_clk/Y (BUFx8_ASAP7_75t_L)
     4   10.1   29.1   95.5  324.7 ^ clkbuf_leaf_77_clk/Y (BUFx8_ASAP7_75t_L)
    16   10.8   38.6   38.4  363.1 ^ u_aligner/fetch_gate.u_cell_clone_29/GCLK (ICGx4_ASAP7_75t_L)

The leaf buffer above drives four gates up to 168 um apart, which is the tree
builder's default cluster diameter for macro sinks, and the long wire costs
about 60 ps. The flow now clones every gate by location into groups of at most
24 registers within 24 um, makes every gate an LVT ``ICGx4``, builds trees on
``clk`` and ``cfg_clk`` only (so that no tree is built under a gate), clusters
gates 12 at most within 40 um with buffers at most 40 um apart, hangs the SRAM
clock pins on ``BUFx16f`` buffers, and delays early gates with ``BUFx2`` cells
(commit e630098).

Trials
------

Each trial built the tree alone on the r03 placement, and the clock tree
script measured it on placement wires at SS.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Tree
     - Insertion
     - Skew
   * - r03 settings, repeated
     - 404.4 ps
     - 116.1 ps
   * - gates cloned to 32 registers in 20 um, ICGx3
     - 380.3 ps
     - 81.4 ps
   * - the same with ``-no_insertion_delay``
     - 446.3 ps
     - 186.7 ps
   * - gates cloned to 16 registers in 16 um, ICGx4, tree on ``clk`` only
     - 363.7 ps
     - 105.2 ps
   * - the same with SLVT clock buffers
     - 420.6 ps
     - 142.9 ps
   * - the same with late gates moved one tree level up
     - 514.7 ps
     - 263.4 ps
   * - the same with a root buffer at the pin
     - 395.2 ps
     - 118.1 ps
   * - the same with buffers at most 40 um apart
     - 354.5 ps
     - 103.7 ps
   * - gates cloned to 24 registers in 24 um, buffers 40 um apart, gate
       clusters of 12 within 40 um
     - 335.8 ps
     - 86.9 ps

The last row became the flow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run and stage
     - Insertion
     - Skew
     - Wires
   * - r04, clock tree (early gates at 70 ps)
     - 332.4 ps
     - 80.4 ps
     - placement
   * - r04, global route
     - 318.6 ps
     - 70.9 ps
     - global route
   * - r04b, clock tree (early gates at 60 ps, ``cfg_clk`` tree)
     - 332.4 ps
     - 75.0 ps
     - placement
   * - r04b, global route
     - 307.3 ps
     - 59.6 ps
     - global route

On r03 the global route estimate read 17 ps more insertion delay than the
placement estimate, and on r04 it read 14 ps less, so the placement figure is
taken as the one to judge a tree by. r04 placed 8,139 hold buffers at the
clock tree stage (r03: 8,720) and 354 more at global route. Global routing
finished with no overflow at 15.16% usage, and timing after its repair was::

   worst slack max 10.67
   tns max 0.00

with hold repaired to +15.0 ps, the flow's margin. r04 has 72,606 instances
and 15,886 um2 of cells and macros, 49.1% of the core. r04b placed 7,968 hold
buffers at the tree and 255 at global route, which ended with no overflow,
+11.7 ps of setup slack and no negative slack.

What r04 showed besides
-----------------------

A sign-off probe on the r04 clock tree database (``--only`` size, equiv, rtl,
structure and crossings) passed size and equiv and failed three checks:

* rtl: 2,368 of 11,372 registers differ from the RTL. Synthesis had recoded
  state machines, whose registers keep their names with new bits, so sign-off
  paired them with the wrong RTL bits. Synthesis now runs without FSM
  recoding.
* crossings: ``scan_out[8]`` left the block from a ``cfg_clk`` flop, while the
  port is timed on ``clk``. Each chain now takes its ``cfg_clk`` flops first
  and ends on a ``clk`` flop.
* structure: 27 constant outputs and 24 unread inputs that the interface
  defines (aligned reads, reserved bits, read ID). They are now listed with
  reasons, and structure passes on the same database.

These changes (commit cc50a4f) touch synthesis and placement, so r04 was not
routed, and the next run starts from synthesis. The detailed route of r03,
which was still running, was stopped after its second pass (2,363
violations).
