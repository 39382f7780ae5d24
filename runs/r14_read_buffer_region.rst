r14: the read buffer region to GDS, and why it was dropped
==========================================================

r14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
b49b015 beside the project folder, with an empty build folder, at 8 threads:
the flow of r13-b (scan order on the tree's leaves, the read buffer region,
the read-channel hold sized to need and a 12 ps hold margin). Its global-route
database had the same checksum as r13-b's. The run was stopped after the
sign-off of the closed block, during the recovery ECO.

.. image:: r14_layout.png

The picture shows the closed block by unit, in the colours of the r08 picture.

Flow
----

Detailed routing took 27.9 minutes and ended with no violation. The timing
ECO found three slew violations on the extracted parasitics and put 4
buffers on 3 nets; it found no setup or hold miss. The clock tree check on
the extracted wires of the routed block gave 275.5 ps of insertion delay and
72.6 ps of skew, where global route had read 80.4 ps.

Sign-off
--------

``signoff run`` on the closed block failed on one check::

   FAIL  electrical   5 of 13 items passed, 96 s
           fail slew/func/SS: 4 pins over; worst u_ref_loader/u_assembler/place4556/A 0.4694 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_ref_loader/u_assembler/load_slew7378/Y 24.26 fF (at most 23.04)
   SIGNOFF FAIL munia_me (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

``load_slew7378`` is one of the ECO's buffers. The ECO times the nets that
it adds without extracted parasitics, and its log warned::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

So the new net's wire was not counted, and once routed it loaded the buffer
past its limit. Estimating every net on placement ahead of the extracted
parasitics was tried on r14's routed block: the timing read from the
parasitics stayed the same (+5.60 ps setup, +7.73 ps hold), but
``repair_design`` then stopped with::

   [ERROR EST-0104] inconsistent parasitics state

The ECO therefore stays as in release 1.0, and this miss stays open for the
ECO's own repair. Every own check passed on the closed block.

Against release 1.0
-------------------

.. list-table:: Closed blocks, sign-off figures at 5% OCV on extracted parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12 (release 1.0)
     - r14
   * - Hold cells
     - 4,661
     - 1,328
   * - Placed cells, cell area
     - 63,395, 9,502.6 um2
     - 60,508, 9,209.2 um2
   * - Setup at SS / TT / FF, ``func`` (ps)
     - +5.8 / +144.8 / +218.9
     - +13.8 / +133.2 / +191.0
   * - Hold at SS / TT / FF, both modes (ps)
     - +16.1 / +11.9 / +5.3
     - +15.6 / +10.0 / +7.5
   * - Power at TT on the workload
     - 64.04 mW
     - 64.37 mW
   * - Clock network, switching, combinational (mW)
     - 10.43, 8.89, 5.50
     - 10.87, 9.07, 5.32
   * - Leakage at TT
     - 1.067 mW
     - 1.068 mW
   * - Wire length
     - 375,942 um
     - 402,832 um
   * - Mean register arrival at SS, ``clk`` / ``cfg_clk`` (ps)
     - 247.6 / 269.6
     - 251.7 / 284.2
   * - Static IR drop
     - 2.06% (14.4 mV)
     - 2.02% (14.2 mV)

The hold repair gave what it was meant to: 3,333 fewer hold cells, 2,887
fewer placed cells, and 0.18 mW less combinational power. The region cost
more than that. The read buffer in the north-east corner drew the loader
east (see r13), the wire grew by 26,890 um, and clock and switching power
rose by 0.44 and 0.18 mW, so the block used 0.33 mW more at TT than release
1.0. The region is dropped, and the read channel keeps its hold repair on
release 1.0's placement (r15).

Not run
-------

The recovery ECO, its sign-off, the views and ``--release`` were not run on
r14.
