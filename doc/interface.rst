Munia-ME interface
==================

Munia-ME takes motion search commands from the dispatcher on its west side,
reads reference pixels over a 128-bit AXI4 read port on its north side, and
returns one result per command on its east side. Configuration registers sit
behind a four-phase request and acknowledge port on the south side, clocked by
``cfg_clk``. Everything else runs on ``clk``.

This document gives what you can see at the ports: the signals, the command and
result layouts, the register map, the search that a command asks for, the
behaviour under back-pressure, errors and resets, and the outcome wherever two
requests meet on one resource. A testbench can be written from it alone.

Ports
-----

All ports but ``cfg_clk`` and the ``reg_`` group are sampled and driven on the
rising edge of ``clk``. Every output is driven straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``cfg_clk``
     - in
     - 1
     - Configuration clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - Configuration reset, active low, asynchronous to ``cfg_clk``
   * - ``cmd_valid``
     - in
     - 1
     - Command valid
   * - ``cmd_ready``
     - out
     - 1
     - Command ready
   * - ``cmd_data``
     - in
     - 64
     - Command, see `Commands`_
   * - ``blk_valid``
     - in
     - 1
     - Block row valid
   * - ``blk_ready``
     - out
     - 1
     - Block row ready
   * - ``blk_data``
     - in
     - 128
     - One row of 16 pixels, pixel ``k`` in bits ``8k+7:8k``
   * - ``axi_arvalid``
     - out
     - 1
     - AXI4 read address valid
   * - ``axi_arready``
     - in
     - 1
     - AXI4 read address ready
   * - ``axi_araddr``
     - out
     - 32
     - Byte address, always a multiple of 16
   * - ``axi_arlen``
     - out
     - 8
     - Beats minus one, at most 15
   * - ``axi_arsize``
     - out
     - 3
     - Always 4 (16 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``axi_arid``
     - out
     - 4
     - Always 0
   * - ``axi_rvalid``
     - in
     - 1
     - AXI4 read data valid
   * - ``axi_rready``
     - out
     - 1
     - AXI4 read data ready
   * - ``axi_rdata``
     - in
     - 128
     - Read data, byte ``k`` of the beat in bits ``8k+7:8k``
   * - ``axi_rresp``
     - in
     - 2
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst, which ends the read
   * - ``axi_rid``
     - in
     - 4
     - Read ID (not used by the engine)
   * - ``res_valid``
     - out
     - 1
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - Result ready
   * - ``res_data``
     - out
     - 160
     - Result, see `Results`_
   * - ``reg_req``
     - in
     - 1
     - Register access request, on ``cfg_clk``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Register index (one 32-bit register per index)
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

The ``cmd_``, ``blk_``, ``res_`` and AXI channels follow the AXI valid and
ready rules: a transfer happens on a rising edge of ``clk`` at which both valid
and ready are high, and a source holds valid and its data until the transfer.
``cmd_ready``, ``blk_ready`` and ``axi_rready`` can rise and fall at any time.
``res_valid`` and ``axi_arvalid`` never fall before their transfer, and their
data stays unchanged until then.

Commands
--------

A command asks for the search of one 16x16 block of one tile.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - Returned in the result
   * - 12:8
     - ``tile``
     - Tile number, 0 to 31
   * - 18:13
     - ``bx``
     - Block column in the tile, in 16-pixel units
   * - 24:19
     - ``by``
     - Block row in the tile, in 16-pixel units
   * - 34:25
     - ``cx``
     - Search center x, signed pixels from the block
   * - 44:35
     - ``cy``
     - Search center y, signed pixels from the block
   * - 63:45
     - reserved
     - Ignored

The N-th block received on ``blk_`` since the end of the last core reset
belongs to the N-th command accepted since then. A block is 16 transfers,
row 0 first. Commands and blocks are independent streams, so either may run
ahead of the other.

The search
----------

Tile ``t`` is ``W`` pixels wide and ``H`` high, from the ``TILE_SIZE``
register. Its pixel ``(x, y)`` is the byte at address
``REF_BASE + t * TILE_PITCH + y * ROW_PITCH + x``, computed modulo 2\ :sup:`32`.
A sample at ``(x, y)`` outside the tile takes the value of the pixel at
``(clamp(x, 0, W-1), clamp(y, 0, H-1))``.

The block's top-left pixel lies at ``(16 bx, 16 by)``. The candidates are the
2,048 displacements ``(dx, dy)`` from the search center with ``-32 <= dx <= 31``
and ``-16 <= dy <= 15``. A candidate's top-left pixel lies at
``px = 16 bx + cx + dx`` and ``py = 16 by + cy + dy``. The candidate is valid
when ``-16 <= px <= W`` and ``-16 <= py <= H``, that is, when no part of it lies
more than 16 pixels outside the tile. Invalid candidates are skipped.

For each valid candidate and each of five partitions (the whole 16x16 block and
its top-left, top-right, bottom-left and bottom-right 8x8 quarters), the engine
computes the sum of absolute differences (SAD) between the block's pixels and
the reference samples at the candidate's position, and the cost

.. code-block:: text

   cost = SAD + ((weight * (len(dx) + len(dy))) >> 4)

where ``weight`` is the 12-bit ``WEIGHT`` register of the command's tile and
``len(v)`` is the length of the signed Exp-Golomb code of ``v``: with
``k = 2v - 1`` for ``v > 0`` and ``k = -2v`` otherwise,
``len(v) = 2 floor(log2(k + 1)) + 1``. For example ``len(0) = 1``,
``len(1) = len(-1) = 3``, ``len(31) = 11`` and ``len(-32) = 13``.

Each partition returns its best valid candidate: the lowest cost, then the
lowest ``len(dx) + len(dy)``, then the lowest ``dy``, then the lowest ``dx``.
The five partitions choose independently.

A command with no valid candidate returns a result with the ``EMPTY`` flag
set, ``ERROR`` clear, both vector components 0 and every SAD 0xFFFF. It still takes its 16
block rows and returns its result in its turn.

Results
-------

There is one result per command, and results leave in command order.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - The command's tag
   * - 8
     - ``EMPTY``
     - The command had no valid candidate
   * - 9
     - ``ERROR``
     - An error beat came in the command's window rows or in the edge load of
       its store (see `Reference reads`_)
   * - 15:10
     - reserved
     - 0
   * - 43:16
     - partition 0
     - 16x16 block
   * - 71:44
     - partition 1
     - Top-left 8x8 quarter
   * - 99:72
     - partition 2
     - Top-right 8x8 quarter
   * - 127:100
     - partition 3
     - Bottom-left 8x8 quarter
   * - 155:128
     - partition 4
     - Bottom-right 8x8 quarter
   * - 159:156
     - reserved
     - 0

Each 28-bit partition field holds, from its least significant bit, the SAD
(16 bits), ``dx`` (6 bits, two's complement) and ``dy`` (6 bits, two's
complement). The SAD is that of the partition alone, without the vector cost.

A result waits on ``res_valid`` until ``res_ready`` takes it. At most two
results wait inside the engine, so under back-pressure the engine stops
starting new searches and then stops taking commands and blocks. No result is
lost or repeated.

Registers
---------

``reg_addr`` selects a 32-bit register. Reserved bits read as 0 and ignore
writes. An index that is not listed reads as 0, ignores writes and is
acknowledged like any other.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Index
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 7:0 ``COLUMNS`` (candidate columns of the SAD array), 15:8 version
       (0x01), 31:16 0x4D45
   * - 0x01
     - ``TILE_SIZE``
     - RW
     - 5:0 tile width ``W / 16``, 21:16 tile height ``H / 16``
   * - 0x02
     - ``REF_BASE``
     - RW
     - 31:4 reference frame base address, bits 3:0 read as 0
   * - 0x03
     - ``ROW_PITCH``
     - RW
     - 23:4 bytes between tile rows, bits 3:0 read as 0
   * - 0x04
     - ``TILE_PITCH``
     - RW
     - 31:4 bytes between tiles, bits 3:0 read as 0
   * - 0x05
     - ``ERRORS``
     - RO
     - 15:0 read beats with an error response since the last core reset,
       held at 0xFFFF once reached. A beat is counted when the engine takes
       it from its two-beat read buffer, which can be several hundred cycles
       after its transfer while ``axi_rready`` is low.
   * - 0x20 to 0x3F
     - ``WEIGHT0`` to ``WEIGHT31``
     - RW
     - 11:0 vector cost weight of tile ``reg_addr - 0x20``

Every RW register and ``ERRORS`` reset to 0 with ``rst_n``. ``W`` and ``H``
must each be at least 16 and ``W + H`` at most 1,024, because the edge stores
hold ``2 (W + H)`` samples of each tile. Outside that range the SADs and
vectors are not specified, but every command still returns one result in
order.

Software writes ``REF_BASE`` (or another geometry register) before the first
command of each new reference frame, even when the value is unchanged, because
a write to ``TILE_SIZE``, ``REF_BASE``, ``ROW_PITCH`` or ``TILE_PITCH`` makes the
engine reload the tile edges for the next command.

Register access
~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``cfg_clk``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold them until ``reg_ack`` rises.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The engine lowers ``reg_ack``. You may raise ``reg_req`` again from the
   next edge of ``cfg_clk``.

``ID`` is answered by the configuration side alone, and its ``reg_ack`` rises
2 cycles of ``cfg_clk`` after the edge that first samples ``reg_req`` high.
Every other access crosses to the core clock and back, and its ``reg_ack``
rises within 6 cycles of ``cfg_clk`` and 5 of ``clk`` after that edge, unless
the core is in reset or is still finishing an access that a configuration
reset abandoned.

Reference reads
---------------

The engine is sized for a memory that returns the first beat of a read 100
cycles of ``clk`` after the address transfer and one beat a cycle after that.
It keeps at most 64 reads outstanding and uses one ID, so beats return in
order. Every burst is INCR of 16-byte beats, starts at a multiple of 16 and never
crosses a 4 KB boundary. No other read size or burst type is issued.

A beat with ``axi_rresp`` of SLVERR or DECERR (bit 1 set) is used as returned.
It increments ``ERRORS``. If it belongs to a command's own window rows, that
command's result has ``ERROR`` set. If it belongs to a tile edge load, or to
column words that a window reads for itself, every command whose window is
filled from that edge store afterwards, up to the store's next load, has
``ERROR`` set, whether or not the window is padded, so the first result to
carry the flag depends on timing.

Throughput and latency
----------------------

With ``cmd_`` and ``blk_`` always valid, results taken at once and the memory
above, a block takes at most 2,200 cycles at 16 columns (4,400 at 8). The
figure is averaged over a run of 20 blocks that crosses four tile edges, in
which every block has all 2,048 candidates of its range valid, on tiles of any
legal size that allows such blocks (at least 48 samples wide). It is counted
from the transfer of the first command to that of the 20th result.

A block's last reference read is the cycle in which its search reads the last
row of its window. In that cycle the block's slot in the block buffer is
released. When ``blk_valid`` has been held high and ``blk_ready`` is low because
every slot is full, ``blk_ready`` rises exactly two cycles after the last
reference read. The block's ``res_valid`` rises at most 29 cycles after its
last reference read, when no earlier result is waiting.

Flow control
~~~~~~~~~~~~

* ``cmd_ready`` is high while fewer than three commands are held. A command
  is held from its transfer until its search has read the last row of its
  window, or until it has been retired without a search. With three held,
  ``cmd_ready`` rises in the cycle in which the oldest releases its block
  slot (for a search, its last reference read), two cycles before
  ``blk_ready`` can rise.
* ``blk_ready`` is high while the block buffer can take a row. It holds four
  blocks and two more rows.
* ``axi_rready`` falls while the engine writes edge samples, reads padding
  from an edge store or moves from one load to the next. Each padded row takes
  up to 12 reads of the single-ported edge store, so at a tile corner the rows
  of one window can hold ``axi_rready`` low for several hundred cycles. A pause
  never depends on a later beat, so the engine never waits for a beat that is
  queued behind a beat that it refuses.

Requests that meet
------------------

Register write against commands
  Each command takes a copy of ``TILE_SIZE``, ``REF_BASE``, ``ROW_PITCH``,
  ``TILE_PITCH`` and its tile's ``WEIGHT`` in the cycle after its transfer on
  ``cmd_``. A write whose ``reg_ack`` rose before the command's transfer
  applies to the command. A write whose ``reg_req`` rose after the transfer
  does not. For a write in progress at the transfer, either outcome is allowed.
  A write never changes a command that is already held, whether it waits or is
  being searched, and one search never mixes two values of a register.

Back-to-back commands on one tile
  They share the tile's edge samples. A window that needs left or right
  padding and is filled before the tile's left and right columns are complete
  also reads the column words that it uses before its rows, as the first
  window does. Each command reads its own window, even where windows overlap.

Tile change
  A command whose tile differs from the previous command's, the first command
  after a core reset, and the first command after a geometry write all load
  the tile edges again, the words that their window uses before its rows,
  then the top and bottom rows, then the left and right columns in pieces of
  64 rows while no window waits to be filled. A piece that has not started
  when the loader takes the next tile change is never read. Searches of the
  previous tile continue meanwhile, and results keep command order.

Result back-pressure
  While ``res_ready`` is low, at most two results wait (the one on
  ``res_data`` and one more). The next search starts only when the waiting
  results and the searches in progress number fewer than two. Commands and
  blocks keep arriving until their buffers are full.

Empty and clipped ranges
  Only valid candidates compete. An empty command reads no window rows and
  retires in its turn, once its 16 block rows have arrived, the search before
  it has read its last row, and the waiting results and the searches in
  progress number fewer than two, as for a search (see Result back-pressure).
  It releases its block slot as it retires. If it is a tile change, it loads
  the tile edges, unless another tile change follows before the loader reaches
  it. Its own result does not wait for that load, but the commands that follow
  it up to the next tile change pad from the edges that it loads.

Reads and 4 KB pages
  A row that would cross a 4 KB boundary is read as two bursts.

Resets
------

Each reset is active low, passes a two-flip-flop synchronizer in its own clock
domain, and then acts synchronously. Let E0 be the first rising edge of the
domain's clock at which the reset input is sampled low. The domain's logic is
in reset from edge E2, two edges later, until edge D2, two edges after the
first edge D0 at which the input is sampled high.

Core reset, ``rst_n``
  The outputs take their reset values at E2, so ``cmd_ready``, ``blk_ready``,
  ``axi_arvalid``, ``axi_rready`` and ``res_valid`` are low in the cycle after
  E2 and are first sampled low at E3. Transfers completed at E0, E1 and E2 are
  discarded, as is every held command, block row, waiting result and
  outstanding read. The RW
  registers and ``ERRORS`` return to 0. ``rst_n`` is also the reset of the far
  ends of the west, north and east ports (``ARESETn`` of the AXI port), which
  must drop their own transfers from E0. ``cmd_ready`` and ``blk_ready`` are
  high in the cycle after D2, so the first transfer can complete at D3. The
  first command after the reset counts as command 0 and the first block as
  block 0.
  An access other than a read of ``ID`` waits while the core is in reset and
  completes after D2. Commands sent before software has written the registers
  again are searched with the reset values.
  A write acknowledged before E2 is undone by the reset, one requested after
  E2 waits and takes effect after D2, and one in progress at E2 may or may not
  take effect.

Configuration reset, ``cfg_rst_n``
  From E2 of ``cfg_clk``, ``reg_ack`` is low and the access in progress is
  abandoned. A write in progress may or may not take effect, and its
  acknowledgement is not given. The registers, the commands and the searches
  are not affected. A request that is still high at D2 is taken as a new
  access. That access, like one raised from the first cycle after D2, is
  completed once the core side of the abandoned access has finished.

Scan
----

``scan_en`` is low in functional operation. With ``scan_en`` high, the tester
drives ``clk`` and ``cfg_clk`` in phase at 100 MHz and shifts the 16 chains from
``scan_in`` to ``scan_out``. Before the chains are stitched, ``scan_out`` is
held low.
