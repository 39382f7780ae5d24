r05: first full pass
====================

r05 is the first run of the whole flow from a clean build folder to GDS, at
commit cc50a4f (RTL of 066fc08, frozen), followed by the whole sign-off run
and the own checks. Against r03 it carries the cloned clock gates of r04,
synthesis without state machine recoding, and chains that end on ``clk``
flops.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 18 24

   * - Stage
     - Setup WNS / TNS at SS
     - Hold
     - Clock tree (insertion, skew)
     - Cells and area
   * - placement
     - +102.2 ps / 0
     - -9.9 ps
     -
     - 62,359, 14,903 um2
   * - clock tree
     - +12.2 ps / 0
     - +15.0 ps, 7,878 hold buffers
     - 343.1 ps, 77.0 ps
     - 64,008, 15,222 um2
   * - global route
     - +9.1 ps / 0
     - +15.0 ps, 208 more buffers
     - 314.5 ps, 62.5 ps
     - 72,291, 15,838 um2

Area counts the seven SRAMs (6,086 um2). The clock tree figures come from the
project's clock tree script at SS without OCV, on placement wires after the
tree and on global-route wires after global routing. Global routing used
15.03% of the resources with no overflow::

   Total          4311645        648102           15.03%             0 /  0 /  0

Before routing, sign-off probes on the synthesized netlist and on the placed
database passed rtl, equiv, structure and crossings, and ``signoff --early``
passed on the placed database.
