Munia-ME design plan
====================

Munia-ME is the integer motion search engine of the 360-degree streaming
encoder. For each command it searches a 64x32 range of integer candidates
around a search center for one 16x16 luma block of one viewport tile, and
returns the best vector and SAD of the block and of each of its four 8x8
quarters. It is one flat ASAP7 block with seven SRAM macros and about 50,000
standard cells, closed at 1.0 GHz. The top module is ``munia_me``, and its one
parameter, ``COLUMNS``, is the number of candidate columns in the SAD array.
Its legal values are 8 and 16, the two that divide the 64-column range, and
the block is built with 8 (see `Units and cell count`_). What the ports show is specified in the interface
document (*Munia-ME interface*). This plan gives the structure behind it.

Data flow
---------

A search is a sequence of passes. A pass covers ``COLUMNS`` horizontally
adjacent candidates at one vertical displacement and takes 16 cycles, one block
row a cycle. At 8 columns a full range is 8 column groups by 32 vertical
displacements, 256 passes or 4,096 cycles (128 passes and 2,048 cycles at 16).

1. The command queue takes a command and, in the next cycle, copies the
   geometry registers and its tile's weight into the entry. It holds three
   commands: the one being searched and the next two.
2. The block receiver writes the 16 rows of each block into the next of four
   slots of the block buffer.
3. The sequencer works out the valid candidate range of the head command and
   issues its passes back to back, across block boundaries too. Validity is a
   rectangle in ``(dx, dy)``, so the passes run over a range of column groups
   and a range of vertical displacements, each pass with a ``COLUMNS``-bit
   mask of valid columns. The first pass of a block waits while the results
   waiting and the searches in progress number two.
4. The reference loader fills the next window slot over AXI. A window is
   96x48 samples and every sample outside the tile is taken from the edge store
   as the row is assembled, so the read path never pads.
5. Each cycle of a pass reads one block row from both block buffer macros and
   one word from each of the three window banks.
6. The aligner rotates the three bank words into window order and shifts them
   by the pass's pixel offset, which gives ``COLUMNS + 15`` reference samples.
   It registers them, and the block row, once for each quarter of the array.
7. Each array column takes 16 absolute differences, sums each half row and
   accumulates the four 8x8 SADs. At the end of a pass they move to a hand-off
   register, so the next pass starts at once.
8. The cost unit adds the vector cost to each SAD and keeps the best candidate
   of each partition. After the last pass the result formatter sends the
   result east.

Windows and banks
-----------------

For a command at block ``(bx, by)`` with center ``(cx, cy)``, the range starts
at ``xs = 16 bx + cx - 32`` and ``ys = 16 by + cy - 16`` in tile coordinates.
The window's origin is ``wx0 = xs`` rounded down to a multiple of 16, and
``wy0 = ys``. The window holds six 16-sample words of each of 48 rows, and
window word ``w`` of row ``r`` holds tile samples ``wx0 + 16w`` to
``wx0 + 16w + 15`` of tile row ``wy0 + r``. Rows 0 to 46 are used.

Word ``w`` of a row is kept in bank ``w mod 3``, at address
``96 s + 2 r + floor(w / 3)`` for window slot ``s``. Any three consecutive words
therefore lie in three different banks. A slot takes 96 words of each bank,
and the two slots take 192 of 256.

Pass ``(j, g)``, for vertical displacement index ``j`` (``dy = j - 16``) and
column group ``g`` (``dx = COLUMNS g + c - 32`` for column ``c``), reads at
row ``r`` of the block the window row ``j + r``, starting at sample
``p = COLUMNS g + (xs mod 16)``. It reads words ``floor(p / 16)`` to
``floor(p / 16) + 2``, and a word index past 5 reads any address, because
its samples fall beyond the last column's reach.

The banks are single-ported, so the loader writes the three words of one row
group (words 0 to 2, or 3 to 5) to the three banks in one cycle in which the
sequencer issues no read. A window costs 96 such cycles. They go down the
pipeline as invalid rows, and nothing stalls.

Edge stores
-----------

Each edge store holds one tile's top row, bottom row, left column and right
column, 8 samples a word: the top row at words 0 to ``W/8 - 1``, the bottom row
from ``W/8``, the left column from ``2W/8`` and the right column from
``2W/8 + H/8``. A tile needs ``2 (W + H) / 8`` words, so ``W + H`` is at most
1,024. The two stores take turns: a tile change loads the other store.

A row of the window that lies above or below the tile is taken from the top
or bottom row. A word of a row inside the tile that lies left or right of it is
16 copies of the row's left or right column sample. The words in between come
from AXI.

The top and bottom rows are read in bursts. Each column sample needs a
single-beat read, because the rows lie a pitch apart, and a column word is
written once all 8 of its samples have arrived, because the macro has no write
mask. A full edge load of a 480x480 tile is 60 row beats and 960 column beats.

For a tile change, the loader first reads the edge words that the window of
that command uses, then the window's rows, then the tile's top and bottom
rows. The left and right columns follow in pieces of 64 rows, each a job of
its own, which the loader starts only when no window is waiting to be filled.
A later window is therefore read ahead of the rest of the columns. A window
that is filled before its tile's columns are complete reads its own column
words first, as the window of the tile change does. A piece takes its addresses
from the register copies of the tile's last command, so a later geometry
write does not reach it. An empty command's tile change is loaded ahead of
any later window. Every tile change starts the column load again for its
own store and drops the pieces of the previous tile that have not started,
because no later window uses that store before its next load. The read data
side marks an error beat against the store of the job that it belongs to,
whether that job is a tile change, a piece or a window's own column words,
and clears the mark when it takes the next tile change of that store. The AXI read data returns in
order, so the edge words always arrive ahead of the rows that need them, and
a row never waits for data queued behind it.

Reference reads in flight
-------------------------

At 100 cycles of read latency, a single-beat read occupies its place for about
100 cycles. The ``2H`` column beats of a tile then take ``2H x 100 / N``
cycles with ``N`` reads outstanding. The loader keeps 64 reads outstanding,
so the 960 column beats of a 480x480 tile take about 1,500 cycles, and the
1,952 of a 48x976 tile about 3,050, more than the 2,144 cycles of a block at
16 columns. The column load therefore never holds up a window. A piece of 64
rows is 128 single-beat reads, so a window that becomes ready to fill waits
for at most one piece, about 200 cycles, which the 2,144 cycles of the block
ahead of it cover. Until the column load of a tile ends, each of its
windows that lies at its left or right edge reads its own column words, up to
112 single-beat reads.

Throughput budget
-----------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item, run of 20 full-range blocks
     - 8 columns
     - 16 columns
   * - Passes, 256 or 128 of 16 rows a block
     - 81,920
     - 40,960
   * - Window writes, 96 row groups a block
     - 1,920
     - 1,920
   * - First window of the run (edge words, 100 cycles, 288 beats)
     - about 550
     - about 550
   * - Result latency of the last block
     - 23
     - 23
   * - Total
     - about 84,410, or 4,221 a block
     - about 43,450, or 2,173 a block

The limit is 2,200 a block at 16 columns, scaled by 16 over the column count,
so 4,400 at 8. Tile changes add no cycles of their own. The window of a tile
change reads its edge words and rows during the search before it, and the
columns follow between later windows (Reference reads in flight), so on every
legal tile size the passes run back to back across tile changes. The budget
leaves 27 cycles a block at 16 columns for the block and result hand-offs.

Result latency
--------------

The latency is counted from the last reference read, the cycle in which the
sequencer presents the address of the block's last row to the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage after the last reference read
     - Cycles
   * - SRAM read, data registered beside the banks
     - 1
   * - Read data to the aligner
     - 1
   * - Aligner rotation, shift and broadcast registers
     - 2
   * - Differences and half-row sums
     - 3
   * - Accumulate and hand-off
     - 2
   * - Cost unit drain, two candidates a cycle
     - 8
   * - Cost, compare and best update
     - 4
   * - Result format and output register
     - 2
   * - Total (29 allowed)
     - 23

The table is the plan at 16 columns. The testbench's workload run measures 18
cycles at 8 columns, where the drain of a pass takes 4 cycles instead of 8.

Stage budget
------------

At SS (0.63 V, 100 C) a 1,000 ps cycle loses 30 ps to uncertainty, about
60 ps to the clock-to-output of an SDFH flip-flop and 40 ps to its setup, and
5% of the launch and capture paths to OCV, about 60 ps with a 350 ps tree.
About 810 ps is left for logic and wire with LVT flip-flops, and about 770 ps
with RVT ones, less the skew between the pair. RVT gates are about 25% slower
than LVT at SS, and the recovery ECO must move at least 35% of the cells to
RVT. The array, the aligner and the cost unit are therefore cut at about
600 ps of LVT logic a stage, which is about 12 levels of simple gates or one
16-bit addition with a mux in front.

Units and cell count
--------------------

The first synthesis of the whole design (Yosys with the flow's settings,
before scan, flat cells counted per unit) gave the counts below. At 16 columns
the design came to 76,522 cells, and at 8 columns to 58,345. The plan's rule
sets ``COLUMNS`` to the legal value nearest 50,000 cells, so the block is built
with 8 columns. The array is four quarters of two columns, and a full range is
8 column groups by 32 vertical displacements, 256 passes or 4,096 cycles. Four
engines then cover 30 frames a second of 3840x1920 video, and the
throughput limit scales to 4,400 cycles a block.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Module
     - Function
     - Cells, 16 columns
     - Cells, 8 columns
   * - ``sad_array``
     - columns of 16 difference units, half-row sums, four 8x8 accumulators,
       hand-off register
     - 36,080
     - 18,680
   * - ``aligner``
     - bank word rotation, sample shift, replicated broadcast registers
     - 7,706
     - 6,774
   * - ``cost_unit``
     - vector cost, five best-candidate trackers, tie rules
     - 5,300
     - 5,819
   * - ``ref_loader``
     - AXI read master, edge loads, row assembly with padding, bank write
       queue
     - 14,681
     - 14,244
   * - ``sequencer``
     - range, masks, pass schedule, window and block slots, result credits
     - 3,542
     - 3,617
   * - ``cmd_queue``, ``block_receiver``
     - west ports, three-entry queue, block buffer writes
     - 4,421
     - 4,423
   * - ``core_regs``
     - geometry and 32 weights, error count
     - 2,416
     - 2,417
   * - top level
     - ``reg_bridge``, ``result_formatter`` and the reset synchronizers, which
       synthesis flattens into the top
     - 2,367
     - 2,362
   * - total
     -
     - 76,522
     - 58,345

The loader came out at more than three times its estimate, mostly in the row
assembler and the job planner, which compute window and edge addresses for
every row. The array is 50% over its estimate because the flow maps adders
without the kit's full-adder cells, which are slow at 1.0 GHz.

The SRAMs, the clock gates and the synchronizers sit behind the wrappers
``window_bank``, ``edge_store``, ``block_buffer``, ``clock_gate``, ``bit_sync``
and ``reset_sync``.

Unit interfaces
~~~~~~~~~~~~~~~

Command queue to sequencer and loader
  The queue is a three-entry shift register, oldest first. Each entry holds the
  command fields, the copied ``weight``, ``tile_width`` and ``tile_height``
  (16-pixel units), ``ref_base``, ``row_pitch`` and ``tile_pitch``, and four
  flags set at the copy: ``tile_change``, ``edge_select`` (toggles at each tile
  change), ``window_slot`` (toggles at every command) and ``block_slot``
  (the command's ordinal modulo 4). The sequencer pops the head when it issues
  the last row of the head's last pass, or retires an empty command. The
  loader marks an entry ``fill_started`` when it starts on it.

Loader to sequencer
  The loader starts the window of the oldest entry not yet started, once that
  entry is at position 0 or 1 of the queue, because the entry two ahead used
  the same window slot. It reports a finished window with ``window_done``, the
  slot and an error bit. Row groups wait in a two-entry queue (slot, row, group
  and three 128-bit words in bank order), and the sequencer takes one whenever
  the queue is not empty, in place of a read.

Block receiver and sequencer
  The receiver reports ``slot_full`` for each of the four slots. The sequencer
  pulses ``slot_release`` with the slot number in the cycle of a block's last
  reference read, or when it retires an empty command. The receiver registers
  the release and writes the next row into that slot in the following cycle,
  so ``blk_ready`` rises two cycles after the release when the port is held
  full.

Sequencer to datapath
  With each read the sequencer sends a row descriptor: valid, row number,
  first and last row of the pass, bank rotation (``floor(p / 16) mod 3``) and
  sample shift (``p mod 16``), and for the pass its index ``j``, group ``g``,
  column mask and weight. The last pass of a block carries the tag and the
  error flag. An empty command sends one descriptor with ``empty`` set and no
  read, in its turn, so its result keeps command order.

Result credits
  The sequencer counts results owed: one more when a block's first pass (or an
  empty command) is issued, one fewer at each transfer on ``res_``. A block
  starts only while fewer than two are owed. The result formatter has two
  places, the output register and one behind it, so a finished block always
  finds room.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - Instances
     - Macro
     - Use
     - Access
   * - 3 window banks
     - fakeram_256x128
     - two 96x48 window slots
     - one read or one write a cycle
   * - 2 edge stores
     - fakeram_256x64
     - edges of the current and next tile
     - loader only
   * - 2 block buffers
     - fakeregfile_64x64
     - samples 0 to 7 and 8 to 15 of each row, four block slots
     - one read and one write a cycle

The kit's simulation models do not serve: the fakeram model ORs each write into
the old word, and the fakeregfile model has other ports than its Liberty and
LEF. The project's own models in ``sim/`` write whole words and give read data
one cycle after the address, like the Liberty view. Both regfile clock pins
(``rclk`` and ``wclk``) are driven by ``clk``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 25 36

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Logic
   * - core
     - ``clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - everything but the register port side
   * - configuration
     - ``cfg_clk``
     - 4.0 ns
     - 120 ps, 8 ps
     - register port and the configuration half of the bridge

The two clocks are asynchronous in functional mode. All writable registers live
in the core domain. The register bridge holds the address and data of one
access in configuration flip-flops and passes a request level to the core
through a two-flop synchronizer. The core performs the access, holds the read
data and raises an acknowledge level, which returns through another two-flop
synchronizer. The read data is taken into the configuration domain only after
that acknowledge has been synchronized, so it is stable when sampled.

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.

In ``func`` mode ``scan_en`` is low. In ``shift`` mode it is high and the tester
drives both clocks in phase at 100 MHz, so shift paths between the domains are
timed. Full scan uses SDFH flip-flops in 16 chains whose lengths lie within
5% of each other, with a lockup latch (DLLx1) wherever a chain changes domain
and no chain ending on a synchronizer's first stage. The clock gates are ICG
cells with SE tied to ``scan_en``.

Because the tester drives both clocks in phase in ``shift`` mode, sign-off
times every path between the domains there, the register bridge's crossings
and the reset inputs among them, for setup and hold at the same edge. Their D
pins are deselected while ``scan_en`` is high, but the scan flip-flops' hold
checks on D apply all the same. The flow's constraints (``flow.sdc``) are the
``func`` constraints with ``scan_en`` left free and with these hold relations
kept, so that hold repair sees them, and the ``cfg_clk`` tree is aligned with
the ``clk`` tree (`Clock tree`_).

Floorplan
---------

The outline was sized at RTL freeze from the frozen netlist at 46% utilization,
and is now fixed in the flow settings by ``DIE_AREA`` and ``CORE_AREA``, so
that no later setting or change in synthesis moves it. The seven SRAMs take
6,086 um2: three window banks of 16.72 x 84.0 um, two edge stores of 16.72 x
42.0 um and two block buffers of 8.36 x 28.0 um. The scan-inserted netlist at
8 columns adds 8,825 um2 of cells, so the floorplan starts from 14,911 um2 and
needs a core of 32,415 um2.

The core is 1.25 times as wide as it is high, the widest shape that the limit
of 1.0 to 1.25 allows. The clock root is at the south centre, where the
longest clock run is half the width plus the height. That run gets shorter as
the core widens, up to a ratio of 2, and comes to about 262 um at 1.25 against
270 um for a square core. A core of 201.3 x 161.0 um with a 2 um margin on
each side gives the die of 205.152 x 164.922 um (33,834.1 um2, an aspect
ratio of 1.244), and the core area from (2, 2) to (203.152, 162.922) um. The
rows fill it on the site grid from (2.052, 2.16) to (203.148, 162.81) um: 595
rows of 3,724 sites, 201.10 x 160.65 um, which is 46.2% utilization. The
limits hold the die area between 33,700 and 33,900 um2. Once the floorplan
stage has removed the buffers that synthesis left, utilization is 45.0% (run
r02c).

Each macro has all its pins on its west edge, on M4. M4 runs horizontally,
which is why the macros are mirrored and never rotated. The banks and edge
stores are placed MX, which brings their clock, enable and address pins to the
south end, nearest the clock root, and their read data to the north end. The
block buffers are placed MY, which turns their pins east toward the array and
leaves their clock pins at the north end.

The banks and edge stores form one row along the north edge, under the ``axi_``
pins. The aligner reads all three banks in each cycle of a pass, so the banks
stand side by side. The edge stores, which only the loader uses, are stacked in
the column at the west end of the row, 1.08 um apart, so that the pins next to
the gap can be reached from it (run r06 kept an M4 spacing violation next to
the shared edge of two abutted stores). Each column has a 12 um channel on its
west (pin) side for the read registers, the write drivers and the hold buffers
of its inputs. The row is therefore 4 x (12 + 16.72) = 114.88 um wide, and it
is centred on the core. Its top lies 0.5 um under the top of the core, because
``place_macro`` can move a macro by one track when it puts the pins on tracks.
Under the row a band 76.15 um high is left for the aligner, the array and the
control logic. The block buffers sit on the west side near the ``cmd_`` and
``blk_`` pins. They are stacked 1.08 um apart in one 57.08 um column 12 um in from the west edge
of the core, which leaves room for the command queue and the block receiver,
and the column is centred on the band under the north row. The placed positions
are below (the stacked ones as in run r08). Each macro is ``u_macro`` inside the wrapper instance named in the
table, and its clock pin distance is the Manhattan distance from the ``clk``
pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 16 8 10

   * - Wrapper instance
     - Macro
     - Size (um)
     - Lower left (um)
     - Orientation
     - Clock pin (um)
   * - ``u_ref_loader/g_store[0].u_store``
     - fakeram_256x64
     - 16.72 x 42.0
     - 57.21, 120.31
     - MX
     - 166
   * - ``u_ref_loader/g_store[1].u_store``
     - fakeram_256x64
     - 16.72 x 42.0
     - 57.21, 77.26
     - MX
     - 124
   * - ``u_bank0``
     - fakeram_256x128
     - 16.72 x 84.0
     - 85.93, 78.31
     - MX
     - 95
   * - ``u_bank1``
     - fakeram_256x128
     - 16.72 x 84.0
     - 114.65, 78.31
     - MX
     - 91
   * - ``u_bank2``
     - fakeram_256x128
     - 16.72 x 84.0
     - 143.37, 78.31
     - MX
     - 120
   * - ``u_block_buffer0``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 14.05, 11.71
     - MY
     - 118
   * - ``u_block_buffer1``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 14.05, 40.80
     - MY
     - 146

No cell row is placed within 2 um of a macro (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``). Beyond that halo, each macro has a soft placement
blockage along its pin edge that keeps the global placer out and leaves room
for hold buffers, because each SRAM input needs about 50 ps of hold. The strip
holds five ``BUFx2_ASAP7_75t_L`` for each input pin and half as many again for
the cells that legalization pushes in, which makes its width 7.5 x inputs x
buffer area / macro height. It is never narrower than five buffers (1.35 um),
because the placer's bins let cells into a narrower strip. The banks (138
inputs) and the edge stores (74) get 1.35 um, and the block buffers (142 inputs
along 28 um) get 2.77 um. Repair and legalization may still place cells in the
strips. After placement the floorplan check requires free room in each strip
for five buffers an input pin, which is 50.3 um2 for a bank, 27.0 um2 for an
edge store and 51.8 um2 for a block buffer.

Each port group is on the side of the block that it connects to. The ``axi_``
pins (188) are on the north edge, ``cmd_`` and ``blk_`` (196) on the west and
``res_`` (162) on the east. The clocks, resets, scan ports and ``reg_`` (112)
are on the south edge. The pin script puts ``clk`` on the M5 track nearest the
middle of the south edge (x = 102.588 um), under the root of the tree, and
holds every other port to its side by prefix. The pin placer chooses the rest,
on M5 on the north and south edges and on M4 on the west and east edges.

Signals are routed on M2 to M7 and clock nets on M4 to M7. M1 carries only the
shapes inside the cells and the rails. M8 and M9 carry power alone. The centre
of the array is wire-bound, because the reference and block rows reach all 256
difference units in each cycle. After placement, r02c estimated 12.94% routing
usage with no overflow, and the global route of r03 used 15.34% with no
overflow. The floorplan check (``make check-floorplan``) holds the placed
design to this section: utilization within 1.5 points of 46%, the aspect ratio,
the count, orientation and keep-outs of the macros, the pin sides and the
routing layers.

Power grid
----------

The grid runs from the M9 straps, which are the block's supply pins, down to
the M1 and M2 rails of the cell rows. Its layers up to M6 have the widths and
pitches of the kit's grid, and the flow adds M7, M8 and M9. Each layer holds
pairs of VDD and VSS straps, with the gap between the straps of a pair and the
pitch of one rail given below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - Layer
     - Direction
     - Width (um)
     - Gap in a pair (um)
     - Pitch of a rail (um)
   * - M1, M2
     - along the rows
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 2.156
     - 5.4
   * - M8
     - horizontal
     - 1.6
     - 1.1
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 3.8
     - 10.8

Vias join each layer to the next layer that has straps, with stacked vias from
M2 to M5. The default via arrays from M6 to M7 and from M8 to M9 break the cut
spacing rules, so those connections use a cut pitch of 0.078 um and 0.114 um.
The die is 205.152 um wide and holds 18 VDD and 19 VSS straps on M9. On the
signal layers the grid takes 4.4% of M5 (outside the SRAMs), 10.7% of M6 and
20.1% of M7. M7 carries almost no signal wire (574 um in r06).

The SRAMs have their supply pins on M4. The core's M6 straps run over them. A
macro grid for each SRAM master, found by query, with a 2 um halo, puts its own
M5 straps over the SRAM every 2.16 um, in place of the core's every 5.4 um, and
joins them to the M4 pins below and the M6 straps above.

M7 and M8 had a pitch of 21.6 um and 10.8 um, and the SRAMs only the core's M5
straps, up to run r06. Sign-off then read 4.54% of drop on VSS and 3.73% on
VDD, at the block buffers on the west edge, 30 um from the nearest VSS bump.
The SRAMs are the densest loads of the block, because sign-off counts the
SRAM Liberty's clock energy (1.345 pJ on each edge of each clock port) as well
as the SRAM power below. An analysis of grid variants on r06's routed database
with the same power and feed points led to the present pitches (run record
r06). After the grid is built, the flow stops on any supply
shape of VDD or VSS that does not reach the block's pins.

The grid is fed from the bumps of the SoC, not at each M9 strap. The bumps lie
on a 25 um grid, VDD and VSS alternating along each row, so the bumps of one
rail are 50 um apart. On this die that gives three rows (y = 25, 75 and 125 um)
of four VDD and four VSS bumps. Each 16 um pad feeds the M9 straps of its rail
under it at three points, on its centre line and 6 um either side. The M9
straps of one rail are 10.8 um apart, less than the pad width, and each pad
therefore lies over at least one of them. This gives 63 VDD and 45 VSS feed
points. If the die or the M9 straps move, run ``make bumps`` again and copy
what it prints into the ``[power]`` table of ``signoff/munia_me.toml``.

Static IR drop must stay within 3% of the supply on each rail, which is 21 mV
at the 0.7 V of the typical corner that the sign-off IR check uses. The drop is
computed at the power of the testbench workload on the final netlist, and each
SRAM adds a fixed power: 2.0 mW for each window bank, 1.0 mW for each edge
store and 0.6 mW for each block buffer, 9.2 mW in all. The SRAM models are
typical only, so the IR figure is an estimate. The measured drop is in the run
records.

Clock tree
----------

The core clock enters at the ``clk`` pin in the middle of the south edge. The
farthest registers can sit in the north corners of the core, about 263 um of
wire from the pin, and the farthest SRAM clock pin, on the upper edge store, is
166 um away. Insertion delay must be at most 350 ps at SS to each flip-flop and
SRAM clock pin on ``clk``, and skew at most 80 ps. These two figures are the
ones that `Stage budget`_ assumes. Its OCV share is taken over a tree of that
insertion delay, and the skew between a launching and a capturing flip-flop
comes out of the logic time that it leaves.

The clock tree check (``make check-clock-tree``) measures both with the SS
libraries and propagated clocks, without the OCV derate. Insertion delay is the
latest late arrival at any register or SRAM clock pin of ``clk``, and skew is
that arrival less the earliest early arrival. Each of these pins must be
reached from ``clk`` through at least one buffer.

The tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``),
because an RVT tree from the south edge misses the insertion limit at the far
SRAMs. Buffers stand at most 40 um apart. While the tree is built, clock wires
are estimated with the resistance of M5, which is close to that of the M4 to M7
tracks that clock nets use. The platform's clock estimate is near that of M2
and makes the tree deeper than it needs to be.

Before the tree is built, the nine SRAM clock pins are cut from ``clk``: one on
each bank and edge store, and ``rclk`` and ``wclk`` on each block buffer. The
tree builder would otherwise give the macros a tree of their own, with an
arrival far from that of the registers. The RTL has one clock gate for each
register group, 98 in all, and some of these groups span the array (the
aligner's broadcast registers, for example). One such branch alone would set
the insertion delay. The flow therefore splits the registers of each gate in
halves across their longer side, until each group holds at most 24 registers
within 24 um (width plus height), down to single registers. Up to r06 a group
of fewer than 8 registers was not split, and a five-register group spread over
53 x 56 um broke the 60 ps clock slew limit at TT. The gate is cloned
for each further group and placed at the centre of its group, and all gates
become LVT ``ICGx4`` cells. Trees are built on ``clk`` and ``cfg_clk`` alone,
so each gate drives its group directly. The gates are clustered 12 at most within 40 um, so
that no leaf buffer drives gates across the array.

After the tree is built, each SRAM clock pin is hung on a separate ``BUFx16f``,
fed from the net one level above the nearest register leaf buffer and placed
2 um outside the pin edge. The 25 fF clock pin would slow a shared leaf buffer.
Fed a level up, the SRAM is clocked about one tree stage before the registers
around it, 29 to 44 ps at SS and 12 to 24 ps at FF on global-route wires (run
r10). Each SRAM input needs 50 ps of hold, which this early clock gives
without hold buffers, and the read data gets the same time. The offset counts
against the 80 ps skew limit. Last, a clock gate whose registers arrive on
average more than 60 ps before the latest register gets a ``BUFx2`` ahead of
its clock input, in up to three rounds. These arrivals are judged on the
platform's clock wire estimate, which the routed tree follows more closely
than the M5 estimate at the gates. The port budgets count from the mean
register arrival, so the flow reads the constraints again before it repairs
timing on the built tree.

The ``cfg_clk`` tree serves about 80 registers and is two buffers deep, so it
reached its registers about 180 ps (SS) before ``clk`` reached its own in run
r06, and the register bridge's crossings missed hold in ``shift`` mode by up
to 128 ps. The flow therefore puts a chain of ``BUFx2`` cells ahead of the
``cfg_clk`` root, sized from the measured gap, in up to four rounds, until the
mean register arrivals of the two clocks lie within 10 ps. The gap is judged
with M5's resistance, which the tree is built with. Judged on the platform's
estimate in r08, ``cfg_clk`` landed 60 ps after ``clk`` on extracted wires,
and judged on M5 in r11, 22 ps after.

Hold repair
-----------

The flow repairs hold after the clock tree and again at global route. The
platform's pattern ``*xp*_ASAP7*`` in the list of unused cells also bars the
kit's hold delay cells (``HB1xp67`` to ``HB4xp67``). The flow therefore
replaces that pattern by the names it matches, less the delay cells, before
each repair. With the delay cells and the early SRAM clock, the hold buffers
at global route fell from 8,036 ``BUFx2`` to 4,660 ``HB4xp67`` (run r10).
``make hold-report`` gives the breakdown by endpoint class, unit, mode and
corner.

Scan order
~~~~~~~~~~

In release 1.0 scan links from one flop's output to the next flop's scan
input took 3,964 of the 4,660 hold cells. The chains were stitched at global
placement by position, before the tree existed, and 5,833 of the 11,090
links joined flops under different leaf buffers or cloned clock gates, so
each such link carried the skew between two leaves into its hold check. The
chains are therefore stitched a second time once the tree is built
(``flow/scan_restitch.tcl``). Flops that share a leaf net are consecutive,
and a chain crosses from one leaf group to the next once a group, except
where a group is cut between two chains. The groups are dealt out to 16
chains of 694 or 695 flops, the ``cfg_clk`` flops stay one run behind the
lockup latch at the start of their chain, and no chain ends on a
synchronizer's first stage. On release 1.0's placement, 1,139 links still
cross leaf groups, the fewest that the 1,155 group pieces allow.

Margins
~~~~~~~

The margins come from the gap between the flow's hold slack at global route
and sign-off's on extracted wires for the same endpoint (``make hold-gap``).
On the databases of run r12, for the 23,679 endpoints that both time, with
sign-off's worst of ``func`` and ``shift`` (ps, positive where the flow was
optimistic):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Endpoints
     - Count
     - Median
     - 99.9%
     - Largest
   * - All, at FF
     - 23,679
     - +1.3
     - +14.3
     - +26.3
   * - Flow slack below 20 ps at FF
     - 3,691
     -
     -
     - +11.5
   * - Sign-off slack below 30 ps at FF, fed by a register
     - 8,622
     -
     -
     - +13.7
   * - Sign-off slack below 30 ps at FF, fed by an input port
     - 174
     -
     -
     - +19.0
   * - All, at SS
     - 23,679
     - +3.0
     - +26.1
     - +60.7
   * - Sign-off slack below 30 ps at SS
     - 26
     - +17.1
     -
     - +28.8

The repair leaves its endpoints at or just above the margin, so the gap that
matters is that of the endpoints with a small flow slack. At FF it peaks at
11.5 ps there, and ``HOLD_SLACK_MARGIN`` is 12 ps. At SS the gap reaches
28.8 ps, but after the FF repair no endpoint had less than 29.9 ps of SS hold
slack in the flow, so SS needs no margin of its own. The repair takes one
margin for every corner, and a margin of 30 ps would have raised 8,270
endpoints at FF. The timing ECO repairs whatever still misses on sign-off's
parasitics.

The input ports showed the largest gaps, up to 19.0 ps at FF. Their budgets
count from the register nearest the mean clock arrival, which the flow had
chosen on placement wires at the clock tree. The global-route hook now reads
the constraints again on global-route wires.

Read channel
~~~~~~~~~~~~

The AXI read data has 550 ps of the cycle before it reaches the block and no
minimum delay, so its capture flops need both a long setup window and a
hold repair at FF. In release 1.0 the general repair gave a read-data input
one ``HB4xp67``, whose 208.6 ps at SS left +5.8 ps of setup, and its thinnest
hold at FF was +5.3 ps. After each repair, the flow now strips the hold cells
of every read-channel input and adds the least delay that meets
``INPUT_HOLD_MARGIN`` at every corner, in steps of ``HB1xp67``, ``HB2xp67``,
``HB3xp67`` and ``HB4xp67``, then a second cell in series
(``flow/input_hold.tcl``). The margin is 35 ps, which is the 15 ps that the
read channel should keep at sign-off plus the 19.0 ps of the largest
input-port gap, rounded up.

The read buffer's flops lie 25 to 100 um below their pins, under the banks.
A placement region against the north edge east of the banks, with the
read-channel pins over it, put them within a few microns of their pins (run
r13-b), but the loader followed them east and the block came out with 7% more
wire and 0.33 mW more power at TT (run r14), so the region is not used.

Spare cells
-----------

The block carries groups of spare cells, so that a late logic fix can be
made on the metal layers alone, and a pair of tie cells for each bit of the
ID register's version field. The flow adds both after global placement
(``flow/spares.tcl``, the flow's ``POST_GLOBAL_PLACE_TCL``), so that they lie
among the placed logic and the legalization of the next stages settles them.

A metal fix usually inverts or gates a condition, adds a term to a compare
or to a mux select, adds or retimes a register bit, or buffers a long net. A
group holds a cell for each of these changes, and a second NAND2, because a
gated condition is often an AND, which takes a NAND2 and the inverter. The
kit's XNOR2x2 is narrower than its XNOR2x1, so the group has the x2.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Master
     - Cells
     - Area (um2)
     - Use in a fix
   * - ``INVx1_ASAP7_75t_R``
     - 1
     - 0.044
     - Invert a condition
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - Gate a condition, or form an AND with the inverter
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 0.087
     - Gate a condition
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
     - Add a term to a mux select or an AND-OR
   * - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - 0.160
     - Add a bit to an equality compare
   * - ``BUFx4f_ASAP7_75t_R``
     - 1
     - 0.117
     - Buffer a long net
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
     - Add or retime a register bit
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044
     - Hold every input of the group low
   * - Group
     - 9
     - 1.137
     -

Every input of a group is on the group's own tie cell, so each gate's output
sits high and the buffer's low, and no output has a net. The flop's CLK, D,
SI and SE are tied as well, so it has no clock and is on no scan chain. The
flop is the scan flop that every register of the block uses, so a fix that
adds a register bit joins its CLK to a leaf clock net and can stitch SI and
SE into a chain in the same metal change.

Reach and grid
~~~~~~~~~~~~~~

A fix runs a net out to the spare and back, so a spare at a Manhattan
distance of L um adds its own delay and two wires of L um to the path. The
table gives that added delay at SS (0.63 V, 100 C) for the RVT masters, with
a NAND2x1 driving the spare and a NAND2x1 as its load, on wires taken half on
M2 and half on M3 with the platform's layer values (41.3 ohm and 0.169 fF per
um). It was written by ``sta -no_splash -exit flow/spare_reach.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 12 12 12 12

   * - Added delay (ps) at L (um)
     - 0
     - 10
     - 20
     - 30
     - 40
     - 60
   * - ``INVx1``
     - 14.0
     - 49.9
     - 84.9
     - 120.5
     - 155.8
     - 230.6
   * - ``NAND2x1``
     - 18.4
     - 50.0
     - 81.2
     - 112.4
     - 143.7
     - 209.3
   * - ``NOR2x1``
     - 23.8
     - 59.2
     - 94.4
     - 129.9
     - 165.8
     - 241.0
   * - ``AOI22x1``
     - 21.3
     - 52.6
     - 83.3
     - 114.8
     - 146.2
     - 212.1
   * - ``XNOR2x2``
     - 57.7
     - 85.7
     - 112.9
     - 138.5
     - 164.2
     - 215.9
   * - ``BUFx4f``
     - 24.5
     - 48.3
     - 72.0
     - 94.9
     - 118.2
     - 165.0

A fix is allowed 100 ps at SS. That is an eighth of the 810 ps of logic in a
cycle (see Stage budget), about four RVT gate levels, and it is the setup
slack that a path must have before a fix puts a spare gate on it. Within
100 ps a NOR2 may lie 20 um away and a NAND2 or an AOI22 about 25 um, so the
reach is 20 um. An XNOR2 costs 113 ps at 20 um, so a compare bit needs a path
with that much slack or is built from NAND2 and NOR2 cells. Each micron of
distance costs a gate 3.1 to 3.6 ps, so the grid follows the reach rather
than the area.

The script tiles the core (201.10 x 160.65 um) into the fewest tiles whose
sides are within the reach, 11 columns by 9 rows of 18.28 x 17.85 um. A group
sits at the centre of its tile, so no point of the tile is more than 18.1 um
from it. For each tile the script sums the placed cell area of the control
units and of the datapath:

- control: ``u_sequencer``, ``u_ref_loader/u_planner``, ``u_cost_unit``,
  ``u_reg_bridge``, ``u_result_formatter`` and ``u_cmd_queue``
- datapath: ``u_sad_array`` and ``u_aligner``

A tile whose control area is at least its datapath area gets a group, and
the other tiles get one where the sum of column and row is even. On this
checkerboard every point still lies within one tile pitch (18.3 um) of a
group, so the datapath keeps the reach with half the groups. It gives up the
choice among several near groups, which a fix in the control logic often
needs. Where a tile's centre would put the group on an SRAM, its 2 um halo
or the hold-buffer strip along its pins, the group goes to the centroid of
the tile's own cells, and the tile gets none if that point is kept out too.
A tile without cells gets no group. The sites depend only on the placed
cells, so the same placement always gives the same groups.

On the global placement of release 1.2's netlist the script gave the
figures below. On release 1.3's it made 58 groups, on 38 control and 20
datapath tiles, of 522 cells and 65.96 um2. The displacement is that of the spares from global placement
to the end of the placement stage, after resizing and detailed placement,
and the leakage is from ``report_power`` with the TT libraries.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Value
   * - Control tiles with a group
     - 39
   * - Datapath tiles with a group, and left out by the checkerboard
     - 20, 22
   * - Tiles on SRAMs, tiles without cells
     - 12, 6
   * - Groups, cells
     - 59, 531
   * - Spare area
     - 67.10 um2 (0.76% of 8,804 um2)
   * - Control cells within 20 um of a group
     - 99.1% (farthest 28.5 um)
   * - Datapath cells within 20 um of a group
     - 98.0% (farthest 29.7 um)
   * - Other cells within 20 um of a group
     - 95.6% (farthest 29.4 um)
   * - Displacement of the spares
     - 0.61 um mean, 1.89 um worst
   * - Leakage of the spares at TT
     - 0.068 uW

Of the 1,396 cells beyond 20 um, 1,065 lie within 10 um of an SRAM, where
tiles lost their groups or moved them. Every cell is within 30 um of a
group, where a NAND2 costs 112 ps.

Area and threshold
~~~~~~~~~~~~~~~~~~

Spares and their tie cells may take 2% of the cell area, which is about
183 um2 of the closed block's 9,140 um2. The groups take 67 um2, and the
script stops with an error when the spares exceed 2% of the cell area that
it finds after global placement.

The spares are RVT, because a metal fix cannot change a threshold, so they
keep the one they are placed with. A group leaks 1.15 nW at TT as RVT,
10.5 nW as LVT and 106 nW as SLVT (``report_power`` on one group). LVT would
cut a fix's delay by about a quarter (a NAND2x1 adds 60 ps at 20 um instead
of 81 ps) for nine times the leakage of cells that mostly never switch. The
recovered block is about 95% RVT, so a fix through a spare is timed like the
logic around it, and the 547 new RVT cells leave the SLVT share as it is and
raise the RVT share.

Names and holds
~~~~~~~~~~~~~~~

A spare's name begins with ``spare_`` at the top of the hierarchy, for
example ``spare_g07_nand2_1``, ``spare_g07_flop`` and ``spare_g07_tie``, and
the group's tie net is ``spare_g07_low``. A spare flop is an
``SDFHx1_ASAP7_75t_R`` named so. The register ``spare_valid`` inside
``u_result_formatter`` is no spare.

The supplies are connected first, because global connection skips a
dont_touch cell (ODB-0383), and the gates and tie cells are then set
dont_touch. The flops are not, because the tree builder stops on a
dont_touch flop (ODB-0370). The clock tree stage (``flow/cts_finish.tcl``)
sets them dont_touch as soon as the tree is built and prints their count.

Revision bits
~~~~~~~~~~~~~

Each bit of the version field (bits 15:8 of the identity word, 0x01) is a net
of its own in the RTL, driven by a tie cell of its own. The floorplan stage
takes those tie cells off and leaves the nets undriven. The spare step finds
the undriven nets whose names contain ``revision`` and stops unless they are
exactly bits 0 to 7. Beside each bit's loads it places a
``TIEHIx1_ASAP7_75t_R`` named ``revision_<bit>_hi`` and a
``TIELOx1_ASAP7_75t_R`` named ``revision_<bit>_lo``, the pairs a row apart,
both dont_touch. Bit 0 is on its TIEHI and bits 1 to 7 on their TIELO, and
the other tie's output stays open, so a new revision moves one connection for
each bit that changes. The 16 cells take 0.70 um2 and are not counted as
spares.

ECO stages
----------

Two ECOs follow the routed database, each a script on the database of the
stage before. The frozen RTL and flow scripts stay as they are, so ``make``
rebuilds every database they start from.

The timing ECO (``flow/eco.tcl``, ``make eco``) reads the routed database with
the extracted parasitics of a sign-off run, one file a corner. It repairs slew
and capacitance, then hold where it misses, and routes the changed nets
again. It writes the variant ``eco``. The slew repair chooses among the
cells that the flow's stages allow, and the hold repair among those and the
kit's delay cells: loading the database applies no dont-use list, and
without one the slew repair took ``HB1xp67`` delay cells as buffers, whose
new wires broke the slew and capacitance limits in sign-off (runs r14 and
r15). The nets that it adds are timed on wire load models (EST-0027), so a
new wire's load is not counted when the buffer is chosen.

The recovery ECO (``eco/recovery.tcl``, ``make recovery``) raises cells of the
``eco`` database to a higher threshold (SLVT to LVT, LVT to RVT) on the
parasitics of the sign-off run on that database. It visits cells in order of
the worst setup slack through them, in batches, and times the block again
after each batch. A batch that breaks a margin is split until the cells that
break it are found, and those are put back. Clock tree cells, SRAMs and the
lockup latch keep their masters. A swap keeps the footprint, so no cell moves
and no wire changes, and the script stops with an error if one does. The
``func`` constraints and the ``shift`` constraints are timed in separate
sessions, because the sign-off helper that sets the port delays refuses a
second mode in one session. The ``shift`` session puts back any raised cell
that a shift path needs. The result is the variant ``recovery``, which
``signoff/munia_me_recovery.toml`` signs off against a frozen copy of the
``eco`` database.

The recovery keeps 10 ps of setup at SS and 5 ps of hold at FF, or the
starting slack where that is less. The margins cover the gap between the
script's timing and sign-off's, measured on the routed database of r11
before its ECO stage and on its recovered copy:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slack (ps)
     - Script before
     - Script after
     - Sign-off after
   * - Setup at SS, ``func``
     - +11.1 (sign-off +10.8)
     - +11.1
     - +13.5
   * - Hold at FF, ``func``
     - +2.1 (sign-off +1.8)
     - +11.3
     - +11.0
   * - Hold at FF, ``shift``
     - +7.5 (sign-off +1.8)
     - +14.1
     - +11.0

Setup and ``func`` hold agree within 0.3 ps where the script is optimistic.
On the closed block of r12 the script read +7.0 ps of setup where sign-off
read +5.8 ps, so its setup can be 1.2 ps optimistic, well inside the 10 ps
margin. The ``shift`` hold reads 5.7 ps better
in the script than in sign-off, and the cause was not found. Sign-off gave the
same worst hold in both modes, at the same endpoint, so the 5 ps hold margin
rests on the ``func`` session, which matched sign-off within 0.3 ps. The
starting slack sets the floor when it is below a margin, so the recovery
leaves no worst slack below what it found.

A metal fix (``flow/metal_eco.tcl``, ``make metal-eco``) changes the
recovered database on the metal layers alone, with the spare cells that were
placed with the block. You write the fix as a Tcl file in ``eco/`` and name
it with ``METAL_ECO_PATCH``, and ``FLOW_BUILD`` and ``METAL_ECO_FROM`` pick
the database. The fix asks for spares by kind, which is the master's name up
to its drive strength (``NAND2``, ``INV``, ``SDFH``). For each request the
stage takes the nearest free spare to the cells that the fix names, free
meaning that every input is still on its group's tie cell and every output
is open. The fix then moves pins between nets and makes new nets. A spare
flop joins the leaf clock net of the nearest flop behind the same clock gate
as the register that it serves. The stage starts incremental global routing
before the fix, removes the wires of every net whose pins changed, routes
those nets and runs detailed routing. It stops with an error if a cell was
added, removed, moved or resized, or if the fill changed, and it reports
antenna violations without repairing them, because a diode is a new cell.
Where the router stops on a pin without access point (DRT-1231), ``make``
starts the stage again with the wires of that pin's cell removed as well, at
most three times, because a second route in the same session left shorts in
the timing ECO of run r17. The result is the variant ``metal``, which
``make metal-eco-signoff`` signs off with ``signoff/munia_me_metal.toml``
against the database that it started from. Placement, fill, pins and the
clock tree are frozen there, except for the spare flop that becomes a new
sink of the tree.

Where a fix changes the function, you put its RTL and testbench changes
beside it as patches against the repository, ``eco/NAME*.patch`` for the fix
``eco/NAME.tcl``. ``make metal-eco-rtl`` applies them to a copy of ``rtl/``
and ``tb/`` in the build folder and synthesizes the copy, and
``make metal-eco-signoff`` then proves equivalence against that netlist. The
testbench and the RTL check of sign-off still read ``rtl/`` and ``tb/``, so a
change of function needs its own bench run on the patched copy.

The rehearsal fix (``eco/rehearsal.tcl``) keeps the function. It clones the
sequencer register ``stage3_first_x[2]`` into a spare flop and moves the half
of its loads that lies nearest the clone. It then rebuilds four AND-OR gates
near the register from eleven spare gates (``NAND2``, ``NOR2``, ``AOI22`` and
``INV``), each chosen with at least 100 ps of setup slack, and leaves the old
gates in place with unloaded outputs. The clone stays off the scan chains,
with SE and SI on its group's tie, so it captures its D in shift mode too.

The measured insertion delay and skew are in the run records: r03 for the
first tree and its trials, r04 for the cloned gates, and r06 onward for the
routed trees.

RTL freeze
----------

The RTL is frozen at commit 066fc08, the last commit that changed ``rtl/``.
The first full pass (runs r03 to r08) called for no RTL change. The clock tree
misses of r03 were mended in the flow, and the sign-off probes of r04 in the
synthesis settings, the scan stitching and the sign-off configuration, and
the misses of r06 in the clock tree, the flow's constraints, the power grid and
the floorplan. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and the run record that follows it names that reason.

Release 1.2 changes the RTL once after the freeze. The ID register's version
field (0x01) was a constant that synthesis folded into the read logic, so a
metal fix could not change it. Each of its eight bits is now a tie cell of its
own (``rtl/revision_bit.sv``), and the spare step gives each bit a tie-high
and tie-low pair beside the register bridge (see `Spare cells`_). The value
and the testbench are unchanged. The design review table gives the change as
row M7, and run r17 records it.
