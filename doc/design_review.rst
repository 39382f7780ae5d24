Munia-ME design review
======================

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan against the requirements gave cases S1 to S4. Later changes of the
architecture were reviewed the same way: the spare cells and fixed pins of
release 1.2 gave M1 to M7, and the column load in pieces of release 1.3 gave
L1 to L7. The table gives each
failing case, its severity, the fix that the specification and design carry,
and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls during a tile change with reads in flight. After reset
       the first beats taken are stale ones, so every later window is
       shifted, and a half-sent block is stored 8 rows off.
     - high
     - ``rst_n`` is also the reset of the far ends of the west, north and
       east ports. The interface document gives edge E2 from which each port
       stops, and what is discarded.
     - ``core_reset``
   * - R2
     - ``res_ready`` held low for 3,000 cycles. Passes never stop, so a result
       is overwritten or two blocks merge in the trackers.
     - high
     - A block starts only while fewer than two results are owed, counting
       blocks in flight (see S1).
     - ``backpressure``
   * - R3
     - A block at ``x = 0`` with center ``(+4, 0)`` has 52 valid candidates,
       which fill no whole number of passes. Center ``(-48, 0)`` has none, and
       the queue hangs.
     - high
     - Each pass carries a column mask and the cost unit ignores masked
       columns. A command with no valid candidate returns an ``EMPTY`` result
       in its turn.
     - ``edges``
   * - R4
     - At a tile change the window rows wait for edge data that is queued
       behind them on the in-order read channel, so nothing moves.
     - high
     - The loader reads the edge words of the window first, then the window
       rows, then the rest of the edge. A column word is written once its 8
       samples are in.
     - ``memory``, ``corners``
   * - R5
     - A weight write lands between two passes of one block, so one search
       mixes two weights. The same holds for geometry writes during a fill.
     - medium
     - Each command copies its weight and the geometry the cycle after its
       transfer, and the copy travels with it.
     - ``writes``
   * - R6
     - A full edge load of a 480x480 tile is 1,020 beats, 960 of them single
       reads. With 32 reads in flight it takes about 3,000 cycles and the run
       misses 2,200 cycles a block.
     - medium
     - The specification states a read latency of 100 cycles, and the loader
       keeps 64 reads in flight.
     - ``workload``
   * - R7
     - A stage has about 810 ps of logic with LVT flip-flops, not 850, which
       leaves no room for the 35% RVT share.
     - high
     - The array, aligner and cost unit are cut at about 600 ps of LVT logic.
     - placement runs in ``runs/``, ``workload``
   * - R8
     - With the macros in R0 their clock pins are at their north ends, and an
       RVT tree from the south edge takes about 410 ps against 350.
     - medium
     - Banks and edge stores are placed MX. Clock buffers are LVT.
     - floorplan check, clock tree run
   * - R9
     - With a registered ``axi_arready`` the AR register presents a request
       twice. The result port sends a result twice the same way.
     - high
     - ``axi_arready`` and ``res_ready`` feed the next state of their output
       registers. Sinks use a registered ready and a two-entry skid.
     - ``handshake``
   * - R10
     - The result latency is counted from an internal event.
     - medium
     - The interface document ties the last reference read to ``blk_ready``
       rising two cycles later while the block port is held full.
     - ``workload``
   * - R11
     - A 96-byte row at byte 4,064 of a page crosses a 4 KB boundary.
     - low
     - The loader splits such a row into two bursts.
     - ``memory`` (the memory model fails any burst that crosses 4 KB, in every run)
   * - S1
     - Result A waits with ``res_ready`` low, block B is in flight, and a rule
       that counts only waiting results lets block C start. B's or C's result
       is then lost, within tens of cycles for a block clipped to one pass.
     - high
     - The credit counts blocks issued and not yet taken on ``res_``, so C
       waits.
     - ``backpressure``
   * - S2
     - A new reference frame in the same tile keeps the previous frame's edge
       samples, because edges reload only at a tile change.
     - high
     - Any write to a geometry register marks the next command as a tile
       change, and software writes ``REF_BASE`` for every frame.
     - ``writes``
   * - S3
     - A command with no valid candidate retires before its rows arrive, so
       later commands take the wrong block, and its result can overtake an
       earlier one.
     - high
     - Results leave in command order. An empty command retires in its turn
       after its 16 rows have arrived.
     - ``extremes``
   * - S4
     - A command waiting in the port's skid buffer takes its register copy
       when it enters the queue, after later writes.
     - medium
     - The port register counts toward the three commands, so a command
       enters the queue the cycle after its transfer and copies then.
     - ``writes``

Release 1.2
-----------

The plan of release 1.2 (pins fixed at release 1.1's places, spare cells and
a metal-only ECO stage) was read against the flow before the work. The table
gives each finding, the change that answers it and the run or check that
covers it. Risks that the reading raised but could not show (a patch on
the recovered block, which keeps about 13 ps of setup at SS, using a
distant spare, the skew at the leaf that gains a flop, and the router
moving clock trunks in the metal-only stage) are for the rehearsal of the
metal-only stage, whose state the r17 record gives.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - M1
     - With every pin placed at the floorplan, the flow skips its first
       global placement, so the first scan stitch would order flops that are
       still at the origin and give global placement some 11,000 random scan
       nets.
     - high
     - The stitch runs the placement without pins itself when its flops are
       unplaced.
     - r17 at global route, against r16
   * - M2
     - Spare flops are flops of no chain and no clock. The floorplan check
       fails on them, the re-stitch stops on their tied clock pins, and the
       chain check fails on a scan flop that is on no chain.
     - high
     - The three checks leave out exactly the cells named ``spare_`` of the
       spare flop's master and print how many. Each is seen failing on a bad
       input.
     - the faults of ``signoff/munia_me.toml``, and r17
   * - M3
     - The floorplan's tie repair replaces tie cells by new ones beside each
       load, and the first scan stitch deletes tie cells that drive nothing,
       so revision tie pairs made at synthesis or the floorplan would not
       survive.
     - high
     - The floorplan takes the version field's tie cells off their nets, and
       the spare step after global placement makes the pairs.
     - the floorplan check's revision items
   * - M4
     - A ``[frozen]`` start DEF without rows fails ``outline``, since the
       core is read from the rows.
     - medium
     - The start DEF holds the die, rows, pins and SRAMs of release 1.1.
       Sign-off stops on a start without any cell, so the SRAMs stay in it.
     - the closed block's sign-off in r17
   * - M5
     - The recovery ECO skips only ``dont_touch`` cells, and a tied spare
       flop has no timed path, so it would raise every spare flop.
     - medium
     - Spare flops get ``dont_touch`` once the clock tree is built, and spare
       gates and tie cells when they are made.
     - the spare list of the views, with the masters unchanged, in r17
   * - M6
     - The spares' cell area alone can move the cell area past its 2%
       tolerance against release 1.1's figures, so the first release run
       fails ``record``.
     - low
     - The release run renews ``runs/signoff.csv`` with ``--record``.
     - r17
   * - M7
     - The ID register's version field is a constant that synthesis folds
       into the read logic, so a metal fix cannot change the revision.
     - medium
     - RTL change after the freeze: each bit is a tie cell of its own
       (``rtl/revision_bit.sv``), and the spare step gives it a tie pair.
     - ``+test=writes`` (the ID read), and the floorplan check
   * - L1
     - A 48x976 tile at 16 columns, 20 full-range blocks over five tiles. A
       tile change's job holds the next window until its 1,952 single-beat
       column reads have been issued, about 3,700 cycles, so the run takes
       2,246 cycles a block, and 2,564 when the tile changes come first.
     - high
     - The columns are loaded in pieces of 64 rows, each started only while
       no window waits, and a window filled before they are complete reads
       its own column words first.
     - ``tall_tile`` at 16 and 8 columns (``make bench-16``), ``workload``
   * - L2
     - An empty command's tile change, if it waited like a piece, would let
       the next window of that tile pad from the other tile's store.
     - high
     - A pending tile change is loaded ahead of any later window, as before.
     - ``edges`` (an empty tile change, then padded windows of that tile)
   * - L3
     - A piece that read the live geometry registers would load a later
       frame's samples after a geometry write.
     - medium
     - A piece takes the register copies of its tile's last command.
     - ``writes``
   * - L4
     - An error beat in a piece or in a window's own column words, marked
       against the latest tile change's store rather than the piece's, would
       flag the next tile's commands.
     - medium
     - The read data side marks each error beat against its job's store and
       clears the mark when it takes that store's next tile change. The
       interface document says that a window's own column words count as an
       edge load.
     - ``memory``
   * - L5
     - The interface document said that the edges are loaded before the
       window and loaded once, which the reads no longer show.
     - medium
     - Requests that meet gives the new order and the window's own column
       words.
     - no run checks the order of the reads
   * - L6
     - Empty commands take a window slot, so a command behind one can wait
       for a slot while the other stays unused.
     - low
     - None. The cost falls outside full-range runs, which the throughput
       limit covers.
     - none
   * - L7
     - With the reset value of ``TILE_SIZE`` (W and H of 0), a zero-length
       run would be issued as a 256-beat burst.
     - low
     - None needed. Every run of a tile's rows or columns needs a nonzero
       width or height, so no zero-length read is issued.
     - not covered by a run
