// Munia-ME top-level testbench

module munia_me_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import me_model::*;
  import bench_pkg::*;

  real   period_ns;
  real   cfg_period_ns;
  string test_name;
  int    seed;
  int    columns;
  int    next_tag;
  int    watchdog_cycles;
  bit    flow_checks;
  bit    track_block_ready;
  bit    block_port_filler;

  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         res_valid;
  logic         res_ready;
  logic [159:0] res_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  munia_me dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_data    (blk_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dispatcher_driver u_dispatcher (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk_data  (blk_data)
  );

  axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arid    (axi_arid),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rid     (axi_rid)
  );

  result_monitor u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  register_driver u_registers (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // clocks and reset edges

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Reset edges as the specification names them. E0 is the first edge that samples the reset
  // low, the logic is in reset from E2 to D2, so its outputs are low when sampled at E3 to D2.
  logic [2:0] core_samples;
  logic [2:0] config_samples;
  int         core_e0_cycle;
  int         core_d2_cycle;
  realtime    core_d2_time;
  realtime    config_d2_time;
  int         config_d1_count;
  bit         core_in_reset;
  bit         config_in_reset;
  bit         reset_window_checked;
  logic [4:0] outputs_at_e0;

  always @(posedge clk) begin
    if (!rst_n && core_samples[0]) begin
      core_e0_cycle = int'(cycle);
      core_in_reset = 1;
      outputs_at_e0 = {cmd_ready, blk_ready, axi_arvalid, axi_rready, res_valid};
      clear_transfers();
      clear_registers();
      error_beats = 0;
    end
    if (!core_samples[2]) begin
      if (cmd_ready || blk_ready || axi_arvalid || axi_rready || res_valid)
        fail({$sformatf("core port active %0d edges after E0 ", int'(cycle) - core_e0_cycle),
              $sformatf("(cmd_ready %0b blk_ready %0b arvalid %0b rready %0b res_valid %0b)", cmd_ready, blk_ready,
                        axi_arvalid, axi_rready, res_valid)});
      reset_window_checked = 1;
    end
    if (rst_n && core_samples[0] && core_samples[1] && !core_samples[2]) begin
      core_d2_cycle = int'(cycle);
      core_d2_time = $realtime;
      core_in_reset = 0;
    end
    core_samples <= {core_samples[1:0], rst_n};
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && config_samples[0]) config_in_reset = 1;
    if (!config_samples[2] && reg_ack) fail("reg_ack high while the configuration side is in reset");
    if (cfg_rst_n && config_samples[0] && !config_samples[1]) config_d1_count++;
    if (cfg_rst_n && config_samples[0] && config_samples[1] && !config_samples[2]) begin
      config_d2_time = $realtime;
      config_in_reset = 0;
    end
    config_samples <= {config_samples[1:0], cfg_rst_n};
  end

  // flow rules and watchdog

  int command_ready_low;
  int block_ready_low;
  int last_result_count;
  int last_result_cycle;
  int block_ready_rises [$];
  bit block_port_filled;
  bit last_block_ready;

  always @(posedge clk) begin
    if (flow_checks && rst_n && core_samples == 3'b111) begin
      // check cmd_ready against held commands
      if (commands_accepted - results_received < 3 && !cmd_ready) command_ready_low++;
      else command_ready_low = 0;
      if (command_ready_low > 4)
        fail($sformatf("cmd_ready low for %0d cycles while at most %0d commands are held",
                       command_ready_low, commands_accepted - results_received));

      // check blk_ready against held rows
      if (rows_accepted - 16 * results_received < 64 && !blk_ready) block_ready_low++;
      else block_ready_low = 0;
      if (block_ready_low > 4)
        fail($sformatf("blk_ready low for %0d cycles while at most %0d rows are held",
                       block_ready_low, rows_accepted - 16 * results_received));
    end else begin
      command_ready_low = 0;
      block_ready_low = 0;
    end

    if (results_received != last_result_count || accepted_commands.size() == 0 || res_ready_hold) begin
      last_result_count = results_received;
      last_result_cycle = int'(cycle);
    end
    if (int'(cycle) - last_result_cycle > 30000)
      fail($sformatf("no result for 30000 cycles while %0d commands wait", accepted_commands.size()));
    if (int'(cycle) > watchdog_cycles) fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));

    // record slot releases
    if (track_block_ready && rst_n) begin
      if (blk_valid && !blk_ready) block_port_filled = 1;
      if (block_port_filled && blk_ready && !last_block_ready) block_ready_rises.push_back(int'(cycle));
    end
    last_block_ready = blk_ready;
  end

  // common tasks

  task automatic settle(int edges = 1);
    repeat (edges) @(posedge clk);
    #(0.3 * period_ns);
  endtask

  task automatic write_register(int index, logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    u_registers.access(1, index, value, unused, completed);
    if (!completed) fail($sformatf("write of register %h was not acknowledged", index));
  endtask

  task automatic read_register(int index, output logic [31:0] value);
    bit completed;
    u_registers.access(0, index, '0, value, completed);
    if (!completed) fail($sformatf("read of register %h was not acknowledged", index));
  endtask

  task automatic expect_register(int index, logic [31:0] expected);
    logic [31:0] value;
    read_register(index, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", index, value, expected));
  endtask

  function automatic geometry_t shape(int width, int height, logic [31:0] base, logic [31:0] row_pitch,
                                      logic [31:0] tile_pitch);
    geometry_t result;
    result.width = width;
    result.height = height;
    result.ref_base = base;
    result.row_pitch = row_pitch;
    result.tile_pitch = tile_pitch;
    return result;
  endfunction

  task automatic set_geometry(geometry_t geometry);
    write_register(RegTileSize, {10'($urandom), 6'(geometry.height / 16), 10'($urandom), 6'(geometry.width / 16)});
    write_register(RegRefBase, geometry.ref_base | 32'($urandom_range(0, 15)));
    write_register(RegRowPitch, geometry.row_pitch);
    write_register(RegTilePitch, geometry.tile_pitch);
  endtask

  task automatic set_weight(int tile, int weight);
    write_register(RegWeight0 + tile, {20'($urandom), 12'(weight)});
  endtask

  // reserved command bits carry noise, because the engine must ignore them
  function automatic command_item_t command(int tile, int bx, int by, int cx, int cy,
                                            int error_expect = ErrorClear);
    command_t fields;
    command_item_t item;
    fields.reserved = 19'($urandom);
    fields.tag = 8'(next_tag);
    fields.tile = 5'(tile);
    fields.block_x = 6'(bx);
    fields.block_y = 6'(by);
    fields.center_x = 10'(cx);
    fields.center_y = 10'(cy);
    next_tag++;
    item.data = 64'(fields);
    item.error_expect = error_expect;
    return item;
  endfunction

  function automatic block_t flat_block(int value);
    block_t block;
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 16; column++) block[row][8 * column +: 8] = 8'(value);
    return block;
  endfunction

  function automatic block_t random_block();
    block_t block;
    for (int row = 0; row < 16; row++) block[row] = {$urandom, $urandom, $urandom, $urandom};
    return block;
  endfunction

  // copy reference samples, with noise
  function automatic block_t reference_block(geometry_t geometry, int tile, int x, int y, int noise);
    block_t block;
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        int value;
        value = int'(reference_sample(current_image, geometry, tile, x + column, y + row));
        if (noise > 0) value += $urandom_range(0, 2 * noise) - noise;
        block[row][8 * column +: 8] = 8'(clamp(value, 0, 255));
      end
    end
    return block;
  endfunction

  task automatic issue(command_item_t item, block_t pixels, int delay = 0, int row_gap = 0);
    command_queue.push_back(item);
    block_queue.push_back('{pixels, delay, row_gap});
  endtask

  task automatic wait_results(string what, int limit = 200000);
    int start;
    start = int'(cycle);
    while (command_queue.size() > 0 || accepted_commands.size() > 0 || cmd_valid) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) fail($sformatf("%s: results still missing after %0d cycles", what, limit));
    end
    settle();
  endtask

  task automatic wait_reads_idle(int quiet_cycles = 300);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (outstanding_reads == 0 && !axi_arvalid) quiet++;
      else quiet = 0;
    end
    settle();
  endtask

  task automatic wait_until_accepted(int count, int limit = 50000);
    int start;
    start = int'(cycle);
    while (commands_accepted < count) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) fail($sformatf("command %0d not accepted after %0d cycles", count - 1, limit));
    end
    settle();
  endtask

  task automatic default_ports();
    cmd_valid_mode = 0;
    blk_valid_mode = 0;
    res_ready_mode = 0;
    arready_mode = 0;
    rvalid_mode = 0;
    res_ready_hold = 0;
    arready_hold = 0;
    block_rows_allowed = -1;
  endtask

  task automatic check_error_count();
    logic [31:0] value;
    wait_reads_idle();
    read_register(RegErrors, value);
    if (value != 32'(error_beats > 16'hFFFF ? 16'hFFFF : error_beats))
      fail($sformatf("ERRORS reads %0d, the memory returned %0d error beats", value, error_beats));
    note($sformatf("ERRORS reads %0d, as counted", value));
  endtask

  // Release a reset between edges, so no edge sees it change
  task automatic power_up();
    default_ports();
    #(3.3 * period_ns);
    repeat (12) @(posedge cfg_clk);
    #(0.45 * cfg_period_ns) cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.4 * period_ns) rst_n = 1'b1;
    while (core_in_reset || config_in_reset) settle();
    flow_checks = 1;
  endtask

  task automatic core_reset(int low_edges);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic check_identity();
    logic [31:0] value;
    read_register(RegId, value);
    columns = int'(value[7:0]);
    if (value[31:16] != IdMagic || value[15:8] != IdVersion || (columns != 8 && columns != 16))
      fail($sformatf("ID reads %h", value));
    note($sformatf("ID %h, %0d candidate columns", value, columns));
  endtask

  task automatic summary();
    note($sformatf("%0d commands, %0d results (%0d empty, %0d with error), %0d reads, %0d beats, %0d error beats",
                   commands_accepted, results_received, empty_results, error_results, ar_transfers,
                   beats_transferred, error_beats));
    note($sformatf("at most %0d reads outstanding, %0d bursts ending on a 4 KB boundary", most_outstanding,
                   page_end_bursts));
    note($sformatf("longest rready pause with a beat waiting %0d cycles", longest_rready_pause));
    note($sformatf("%0d partition winners chosen by the code length rule, %0d by raster order", length_ties,
                   raster_ties));
    if (commands_during_write > 0)
      note($sformatf("%0d commands taken while a register write was under way", commands_during_write));
  endtask

  // runs with the ports held full

  // Block rows that follow the run's own blocks keep blk_valid high, so every slot release shows as a
  // rise of blk_ready.
  task automatic fill_block_port(geometry_t geometry, int tile);
    block_port_filler = 1;
    for (int n = 0; n < 6; n++)
      block_queue.push_back('{reference_block(geometry, tile, 16 * n, 64, 2), 0, 0});
  endtask

  task automatic track_slot_releases();
    block_ready_rises.delete();
    block_port_filled = 0;
    track_block_ready = 1;
  endtask

  // Count from the first command's transfer to the edge at which the last result's res_valid is
  // first seen high, and take the latency of each result from the rise of blk_ready two cycles
  // after its block's last reference read.
  task automatic measure_full_ports(int blocks, output int total_cycles, output int worst_latency);
    int latency;
    while (results_received < blocks) settle();
    track_block_ready = 0;

    total_cycles = result_present_cycle[blocks - 1] - first_accept_cycle;
    note($sformatf("%0d results in %0d cycles from the first command's transfer", blocks, total_cycles));

    if (block_ready_rises.size() != blocks)
      fail($sformatf("blk_ready rose %0d times while held full, expected one rise for each of %0d blocks",
                     block_ready_rises.size(), blocks));
    worst_latency = 0;
    for (int n = 0; n < blocks; n++) begin
      latency = result_present_cycle[n] - block_ready_rises[n] + 2;
      if (latency <= 0) fail($sformatf("result %0d was presented before its slot was released", n));
      if (latency > worst_latency) worst_latency = latency;
    end
  endtask

  // A full range reads no sample outside the tile, so no candidate is skipped or padded.
  function automatic bit range_inside(command_t fields, geometry_t geometry);
    int x;
    int y;
    x = range_origin_x(fields);
    y = range_origin_y(fields);
    return x >= 0 && y >= 0 && x + RangeWidth + 15 <= geometry.width && y + RangeHeight + 15 <= geometry.height;
  endfunction

  // workload

  task automatic test_workload();
    localparam int Tiles = 5;
    localparam int PerTile = 4;
    localparam int Blocks = Tiles * PerTile;
    geometry_t frame;
    int weights [Tiles] = '{96, 160, 64, 224, 128};
    int tile_changes;
    int last_tile;
    int total_cycles;
    int worst_latency;

    // tiles 8 to 15 of the second tile row, so tile t lies at REF_BASE + 480 t
    frame = shape(480, 480, FrameBase + 32'(480 * FrameWidth - 8 * 480), FrameWidth, 480);
    note("phase 1: registers for tile row 1 of a 3840x1920 frame, 480x480 tiles");
    set_geometry(frame);
    for (int t = 0; t < Tiles; t++) set_weight(9 + t, weights[t]);

    // Each tile is crossed from a block at its left edge to one at its right edge, so every tile
    // change moves the run across the edge shared with the next tile. The first and last ranges
    // of tile 9 touch its top-left and bottom-right corners.
    note($sformatf("phase 2: %0d full-range blocks over tiles 9 to 13, ports held full", Blocks));
    track_slot_releases();
    tile_changes = 0;
    last_tile = -1;
    for (int t = 0; t < Tiles; t++) begin
      for (int n = 0; n < PerTile; n++) begin
        command_item_t item;
        command_t fields;
        int tile;
        int bx;
        int by;
        int cx;
        int cy;
        int motion_x;
        int motion_y;
        tile = 9 + t;
        case (n)
          0: begin
            bx = 2 + t % 2;
            by = 1 + 6 * t;
            cx = 4 * t;
            cy = 3 * t;
          end
          1: begin
            bx = 8 + 2 * t;
            by = 14 + t;
            cx = 5 * t - 20;
            cy = 2 * t - 6;
          end
          2: begin
            bx = 20 - t;
            by = 22 - 3 * t;
            cx = 24 - 6 * t;
            cy = 10 - 5 * t;
          end
          default: begin
            bx = 27 - t % 2;
            by = 27 - 5 * t;
            cx = 1 - 4 * t;
            cy = 17 - 9 * t;
          end
        endcase
        motion_x = $urandom_range(0, 24) - 12;
        motion_y = $urandom_range(0, 12) - 6;
        item = command(tile, bx, by, cx, cy);
        fields = command_t'(item.data);

        // check the choice before it is sent
        if (!range_inside(fields, frame))
          fail($sformatf("block (%0d,%0d) center (%0d,%0d) of tile %0d is not a full range", bx, by, cx, cy, tile));
        if (last_tile >= 0 && tile != last_tile) begin
          if (tile != last_tile + 1) fail($sformatf("tile %0d follows tile %0d, which is not its neighbour",
                                                    tile, last_tile));
          tile_changes++;
        end
        last_tile = tile;

        issue(item, reference_block(frame, tile, 16 * bx + cx + motion_x, 16 * by + cy + motion_y, 2));
      end
    end
    if (tile_changes != 4) fail($sformatf("the run crosses %0d tile edges, expected 4", tile_changes));
    fill_block_port(frame, 14);

    measure_full_ports(Blocks, total_cycles, worst_latency);
    summary();
    $display("FIGURE block_cycles %0d", (total_cycles + Blocks - 1) / Blocks);
    $display("FIGURE columns %0d", columns);
    $display("FIGURE result_latency %0d", worst_latency);
  endtask

  // tile changes at corners

  task automatic test_corners();
    geometry_t frame;
    int corner_x [5] = '{0, 29, 0, 29, 0};
    int corner_y [5] = '{0, 0, 29, 29, 0};
    int center_x [5] = '{18, -20, 20, -16, 16};
    int center_y [5] = '{4, 2, -3, 0, 0};
    int weights [5] = '{96, 160, 64, 224, 128};
    int total_cycles;
    int worst_latency;

    frame = shape(480, 480, FrameBase + 32'(480 * FrameWidth - 8 * 480), FrameWidth, 480);
    note("phase 1: registers for tile row 1 of a 3840x1920 frame, 480x480 tiles");
    set_geometry(frame);
    for (int t = 0; t < 5; t++) set_weight(9 + t, weights[t]);

    // each tile starts at a corner that needs edge rows and columns, then moves along the row
    note("phase 2: 20 blocks over tiles 9 to 13, ports held full");
    track_slot_releases();
    for (int t = 0; t < 5; t++) begin
      for (int n = 0; n < 4; n++) begin
        int bx;
        int by;
        int cx;
        int cy;
        int motion_x;
        int motion_y;
        bx = (corner_x[t] == 0) ? n : corner_x[t] - n;
        by = corner_y[t];
        cx = (n == 0) ? center_x[t] : $urandom_range(0, 24) - 12;
        cy = (n == 0) ? center_y[t] : $urandom_range(0, 12) - 6;
        motion_x = $urandom_range(0, 24) - 12;
        motion_y = $urandom_range(0, 12) - 6;
        issue(command(9 + t, bx, by, cx, cy),
              reference_block(frame, 9 + t, 16 * bx + cx + motion_x, 16 * by + cy + motion_y, 2));
      end
    end
    fill_block_port(frame, 14);

    measure_full_ports(20, total_cycles, worst_latency);
    summary();
    $display("FIGURE block_cycles_corners %0d", (total_cycles + 19) / 20);
    $display("FIGURE result_latency_corners %0d", worst_latency);
  endtask

  // tall tile

  // One order of the tall-tile run from a clean start. The count runs from the first command's
  // transfer to the edge at which res_valid of the 20th result is first seen high.
  task automatic tall_tile_order(string name, int tiles [20], output int total_cycles, output int worst_latency);
    frame_image textured;
    geometry_t tall;

    note($sformatf("order %s: reset of both domains, then registers for 48x976 tiles", name));
    flow_checks = 0;
    #(0.2 * period_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    power_up();

    // REF_BASE names the black region, so lay the frame pattern over it to give the searches texture
    textured = new(0);
    current_image = textured;
    tall = shape(48, 976, BlackBase, 3840, 48);
    write_register(RegTileSize, 32'h003D_0003);
    write_register(RegRefBase, tall.ref_base);
    write_register(RegRowPitch, tall.row_pitch);
    write_register(RegTilePitch, tall.tile_pitch);
    foreach (tiles[n]) set_weight(tiles[n], 40 + 3 * tiles[n]);

    // every candidate of a range 16 pixels left of column 0 is valid on a tile 48 wide
    note($sformatf("order %s: 20 full ranges, ports held full", name));
    track_slot_releases();
    next_tag = 0;
    foreach (tiles[n]) begin
      command_item_t item;
      int by;
      int valid;
      by = (7 * n) % 61;
      item = command(tiles[n], 1, by, 0, 0);

      // check the choice before it is sent
      valid = valid_candidates(command_t'(item.data), tall);
      if (valid != RangeWidth * RangeHeight)
        fail($sformatf("command %0d on tile %0d has %0d valid candidates, expected %0d", n, tiles[n], valid,
                       RangeWidth * RangeHeight));
      issue(item, reference_block(tall, tiles[n], 16 + $urandom_range(0, 24) - 12,
                                  16 * by + $urandom_range(0, 12) - 6, 2));
    end
    fill_block_port(tall, tiles[19]);

    measure_full_ports(20, total_cycles, worst_latency);
    wait_results($sformatf("order %s", name));
    check_error_count();
    summary();
    $display("FIGURE tall_tile_%s_cycles %0d", name, total_cycles);
    $display("FIGURE tall_tile_%s_block_cycles %0.1f", name, real'(total_cycles) / 20.0);
    $display("FIGURE tall_tile_%s_result_latency %0d", name, worst_latency);
  endtask

  // Order A takes four blocks on each tile, order B one on each of the first four tiles and
  // sixteen on the last. Both orders are measured before either is judged.
  task automatic test_tall_tile();
    int tiles [5] = '{3, 10, 17, 24, 31};
    int order_a [20];
    int order_b [20];
    int cycles [2];
    int latency [2];
    string names [2] = '{"a", "b"};
    int limit;

    foreach (order_a[n]) order_a[n] = tiles[n / 4];
    foreach (order_b[n]) order_b[n] = tiles[(n < 4) ? n : 4];
    tall_tile_order(names[0], order_a, cycles[0], latency[0]);
    tall_tile_order(names[1], order_b, cycles[1], latency[1]);
    $display("FIGURE columns %0d", columns);

    // hold both orders to the throughput limit, scaled by 16 over the column count
    limit = 20 * 2200 * 16 / columns;
    for (int n = 0; n < 2; n++) begin
      if (cycles[n] > limit)
        note($sformatf("order %s took %0d cycles for 20 blocks (%0.1f a block), over %0d a block at %0d columns",
                       names[n], cycles[n], real'(cycles[n]) / 20.0, limit / 20, columns));
      if (latency[n] > 29)
        note($sformatf("order %s: a result came %0d cycles after its block's last reference read", names[n],
                       latency[n]));
    end
    if (cycles[0] > limit || cycles[1] > limit) fail("the tall tile misses the throughput limit");
    if (latency[0] > 29 || latency[1] > 29) fail("the tall tile misses the result latency limit");
  endtask

  // random commands

  task automatic random_weights(int count);
    for (int n = 0; n < count; n++) begin
      int choice;
      choice = $urandom_range(0, 5);
      set_weight($urandom_range(0, 31),
                 (choice == 0) ? 4095 : (choice == 1) ? $urandom_range(0, 15) : $urandom_range(0, 4095));
    end
  endtask

  task automatic test_random();
    logic [31:0] bases [4] = '{NoiseBase, FlatBase, PeriodicBase, LowBase};
    // small weights leave equal costs for different code lengths
    for (int n = 0; n < 32; n++)
      set_weight(n, (n % 3 == 0) ? 4095 : (n % 3 == 1) ? $urandom_range(0, 15) : $urandom_range(0, 4095));

    for (int group = 0; group < 5; group++) begin
      geometry_t geometry;
      int region;
      int width;
      int height;
      logic [31:0] row_pitch;
      region = (group < 4) ? group : $urandom_range(0, 3);
      width = 16 * $urandom_range(1, 10);
      height = 16 * $urandom_range(1, 6);
      row_pitch = (bases[region] == PeriodicBase) ? 1024 : 32'(width + 16 * $urandom_range(0, 40));
      geometry = shape(width, height, bases[region] + 32'(16 * $urandom_range(0, 65535)), row_pitch,
                       row_pitch * 32'(height) + 32'(16 * $urandom_range(0, 64)));
      note($sformatf("group %0d: %0dx%0d tiles at %h, row pitch %0d", group, width, height,
                     geometry.ref_base, row_pitch));

      // geometry and weight writes land while earlier commands are still in flight
      fork
        begin
          set_geometry(geometry);
          random_weights(4);
        end
        begin
          settle($urandom_range(0, 80));
          for (int n = 0; n < 7; n++) begin
            int kind;
            int tile;
            int bx;
            int by;
            int cx;
            int cy;
            block_t pixels;
            kind = $urandom_range(0, 9);
            tile = $urandom_range(0, 31);
            bx = $urandom_range(0, width / 16 - 1);
            by = $urandom_range(0, height / 16 - 1);
            cx = $urandom_range(0, 80) - 40;
            cy = $urandom_range(0, 40) - 20;
            if (kind >= 8) begin
              bx = $urandom_range(0, 63);
              by = $urandom_range(0, 63);
              cx = $urandom_range(0, 1023) - 512;
              cy = $urandom_range(0, 1023) - 512;
            end
            case ($urandom_range(0, 3))
              0: pixels = reference_block(geometry, tile, 16 * bx + cx + $urandom_range(0, 40) - 20,
                                          16 * by + cy + $urandom_range(0, 20) - 10, 3);
              1: pixels = flat_block(128 + $urandom_range(0, 2));
              2: pixels = random_block();
              default: pixels = reference_block(geometry, tile, 16 * bx + cx + 8, 16 * by + cy, 0);
            endcase
            issue(command(tile, bx, by, cx, cy), pixels);
            settle($urandom_range(0, 300));
          end
        end
      join
    end
    wait_results("random commands");
    summary();
  endtask

  // tile edges and corners

  task automatic edge_command(geometry_t geometry, int tile, int bx, int by, int cx, int cy);
    block_t pixels;
    bench_image framed;
    framed = current_image;
    // a flat block matches the flat padding, so a skipped candidate would win if it were searched
    if ((bx + by + cx) % 3 == 2)
      pixels = reference_block(geometry, tile, 16 * bx + cx + 3, 16 * by + cy - 2, 1);
    else
      pixels = flat_block(framed.border_value(tile));
    issue(command(tile, bx, by, cx, cy), pixels);
  endtask

  task automatic test_edges();
    geometry_t geometry;
    int offsets [6] = '{-48, -47, -40, 40, 47, 48};
    int vertical_offsets [6] = '{48, 47, 40, 33, 32, 16};
    int last_x;
    int last_y;

    // 64x48 tiles whose outer rows and columns are flat
    bench_image framed;
    framed = new(0, 64, 48);
    current_image = framed;
    geometry = shape(64, 48, FramedBase, 1024, 32'h0010_0000);
    last_x = 3;
    last_y = 2;
    set_geometry(geometry);
    set_weight(5, 0);
    set_weight(6, 200);

    note("phase 1: horizontal offsets at the left and right edges");
    foreach (offsets[n]) begin
      edge_command(geometry, 5, 0, 1, offsets[n], 0);
      edge_command(geometry, 6, last_x, 1, offsets[n], 0);
    end
    edge_command(geometry, 5, last_x, 1, 49, 0);
    wait_results("left and right edges");

    // the vertical range is only 32 high, so offsets of 16, 32 and 33 reach its limits
    note("phase 2: vertical offsets at the top and bottom edges");
    foreach (vertical_offsets[n]) begin
      edge_command(geometry, 6, 1, 0, 0, -vertical_offsets[n]);
      edge_command(geometry, 5, 2, last_y, 0, vertical_offsets[n]);
    end
    edge_command(geometry, 6, 1, 0, 0, 40);
    edge_command(geometry, 5, 2, last_y, 0, -40);
    foreach (offsets[n]) begin
      edge_command(geometry, 5, 1, 0, offsets[n], -16);
      edge_command(geometry, 6, 2, last_y, offsets[n], 16);
    end
    wait_results("top and bottom edges");

    note("phase 3: the four corners");
    foreach (offsets[n]) begin
      if (offsets[n] < 0) begin
        edge_command(geometry, 5, 0, 0, offsets[n], -8);
        edge_command(geometry, 6, 0, last_y, offsets[n], 8);
        edge_command(geometry, 5, 0, 0, 8, offsets[n] / 2 + 4);
      end else begin
        edge_command(geometry, 6, last_x, 0, offsets[n], -8);
        edge_command(geometry, 5, last_x, last_y, offsets[n], 8);
        edge_command(geometry, 6, last_x, last_y, -8, offsets[n] / 2 - 8);
      end
    end
    wait_results("corners");

    note("phase 4: empty commands, a tile change by an empty command, far centers");
    edge_command(geometry, 7, 0, 0, -48, 0);
    edge_command(geometry, 7, 0, 0, -20, -10);
    edge_command(geometry, 7, 40, 40, 0, 0);
    edge_command(geometry, 7, 63, 63, -512, -512);
    edge_command(geometry, 7, 5, 0, -100, 0);
    edge_command(geometry, 8, 0, 0, 511, 0);
    edge_command(geometry, 8, 3, 2, -200, -120);
    edge_command(geometry, 8, 3, 2, -70, 20);
    wait_results("empty and far commands");

    note("phase 5: an empty command between two searches of its tile");
    edge_command(geometry, 8, 1, 1, 0, 0);
    edge_command(geometry, 8, 0, 1, -48, 0);
    edge_command(geometry, 8, 2, 1, 0, 0);
    edge_command(geometry, 8, 2, 2, 0, 40);
    edge_command(geometry, 8, 1, 0, 5, -6);
    wait_results("empty command inside a tile");

    // The empty command waits third in the queue and is taken in the cycle that the first search
    // ends, with the loader idle. The searches of tile 9 that follow are no tile change, so their
    // padding comes from the edges that the empty command loaded. A flat block matches only tile
    // 9's border, and a left or right edge of another tile would lose the padded candidates.
    note("phase 6: an empty tile change taken as the search before it ends, then edge searches of its tile");
    edge_command(geometry, 5, 1, 1, 0, 0);
    edge_command(geometry, 6, 2, 1, 0, 0);
    edge_command(geometry, 9, 0, 1, -48, 0);
    edge_command(geometry, 9, 0, 1, -47, 0);
    edge_command(geometry, 9, last_x, 1, 47, 0);
    wait_results("searches after an empty tile change");
    summary();
  endtask

  // register writes against commands

  // A block that matches at (+20, -12) from its center, so a heavy weight moves the winner inward
  function automatic block_t offset_block(geometry_t geometry, int tile, int bx, int by, int cx, int cy);
    return reference_block(geometry, tile, 16 * bx + cx + 20, 16 * by + cy - 12, 0);
  endfunction

  // Blocks on row 5 of a 96-high tile with a center 24 below leave nine vertical offsets
  int weight_sensitive;
  int weight_commands;

  task automatic writes_command(geometry_t geometry, int tile, int bx, int cx = 0);
    command_item_t item;
    block_t pixels;
    item = command(tile, bx, 5, cx, 24);
    pixels = offset_block(geometry, tile, bx, 5, cx, 24);
    if (search(command_t'(item.data), geometry, 0, pixels, current_image)
        != search(command_t'(item.data), geometry, 4095, pixels, current_image))
      weight_sensitive++;
    weight_commands++;
    issue(item, pixels);
  endtask

  task automatic test_writes();
    geometry_t low;
    geometry_t moved;
    bench_image next_frame;
    logic [31:0] value;

    weight_sensitive = 0;
    weight_commands = 0;
    low = shape(160, 96, LowBase, 1024, 32'h0002_0000);
    moved = shape(160, 96, LowBase + 32'h0080_0000, 2048, 32'h0004_0000);
    set_geometry(low);
    for (int n = 0; n < 8; n++) set_weight(n, 0);

    note("phase 1: weight write during a search");
    writes_command(low, 2, 4);
    wait_until_accepted(1);
    settle(300);
    set_weight(2, 4095);
    writes_command(low, 2, 4);
    wait_results("weight during a search");

    note("phase 2: weight and geometry writes while three commands are held");
    for (int n = 0; n < 3; n++) writes_command(low, 2, 2 + n);
    wait_until_accepted(commands_accepted + 3);
    set_weight(2, 0);
    write_register(RegRowPitch, moved.row_pitch);
    write_register(RegRefBase, moved.ref_base);
    writes_command(moved, 2, 3);
    wait_results("writes behind held commands");

    note("phase 3: writes across a tile switch");
    set_geometry(low);
    set_weight(3, 0);
    writes_command(low, 2, 1, 2);
    writes_command(low, 2, 6, -2);
    writes_command(low, 3, 0, -10);
    wait_until_accepted(commands_accepted + 3);
    set_weight(3, 4095);
    set_weight(2, 4095);
    writes_command(low, 3, 9, 4);
    writes_command(low, 2, 9, 4);
    settle(200);
    write_register(RegTileSize, 32'h0006_000A);
    writes_command(low, 3, 0, -8);
    wait_results("tile switch");

    // a command taken while the write is under way may see either value
    note("phase 4: command accepted while a weight write is under way");
    fork
      set_weight(4, 2000);
      begin
        settle(3);
        writes_command(low, 4, 3);
      end
    join
    writes_command(low, 4, 3);
    wait_results("write under way");
    note($sformatf("weight 4095 moves a winner of %0d of these %0d commands", weight_sensitive, weight_commands));

    note("phase 5: a new frame in the same tile, by base and by rewriting an unchanged base");
    current_image = new(0);
    low = shape(160, 96, NoiseBase + 32'h0010_0000, 1024, 32'h0002_0000);
    set_geometry(low);
    issue(command(5, 0, 0, -20, -8), reference_block(low, 5, -24, -10, 1));
    issue(command(5, 9, 5, 20, 8), reference_block(low, 5, 160, 96, 1));
    wait_results("first frame");
    write_register(RegRefBase, NoiseBase + 32'h0030_0000);
    low.ref_base = NoiseBase + 32'h0030_0000;
    issue(command(5, 0, 0, -20, -8), reference_block(low, 5, -24, -10, 1));
    issue(command(5, 9, 5, 20, 8), reference_block(low, 5, 160, 96, 1));
    wait_results("second frame");
    wait_reads_idle();

    // new pixels behind an unchanged base, which only the base write makes the engine fetch
    next_frame = new(1);
    current_image = next_frame;
    write_register(RegRefBase, low.ref_base);
    issue(command(5, 9, 5, 20, 8), reference_block(low, 5, 160, 96, 1));
    issue(command(5, 0, 0, -20, -8), reference_block(low, 5, -24, -10, 1));
    wait_results("third frame");
    read_register(RegRefBase, value);
    if (value != low.ref_base) fail($sformatf("REF_BASE reads %h, expected %h", value, low.ref_base));
    summary();
  endtask

  // ready and valid toggling

  task automatic handshake_commands(geometry_t geometry, bit full_search);
    if (full_search) issue(command(1, 2, 1, 0, 0), reference_block(geometry, 1, 32 + 7, 16 - 3, 2));
    issue(command(1, 0, 0, -30, -10), reference_block(geometry, 1, -20, -14, 2));
    issue(command(2, 5, 3, 25, 12), reference_block(geometry, 2, 100, 62, 2));
    issue(command(2, 5, 3, 60, 0), flat_block(77));
    issue(command(1, 3, 0, 0, -24), reference_block(geometry, 1, 50, -10, 1));
    issue(command(2, 0, 3, -40, 14), reference_block(geometry, 2, -30, 60, 1));
  endtask

  task automatic test_handshake();
    geometry_t geometry;
    int expected_results;

    // rows a 480-byte pitch apart often cross 4 KB pages
    geometry = shape(96, 64, NoiseBase + 32'h0200_0000, 480, 480 * 64);
    set_geometry(geometry);
    set_weight(1, 40);
    set_weight(2, 700);

    note("phase 1: every valid and ready toggles each cycle");
    cmd_valid_mode = 1;
    blk_valid_mode = 1;
    res_ready_mode = 1;
    arready_mode = 1;
    rvalid_mode = 1;
    handshake_commands(geometry, 1);
    wait_results("toggling ports");

    note("phase 2: random valid and ready");
    cmd_valid_mode = 2;
    blk_valid_mode = 2;
    res_ready_mode = 2;
    arready_mode = 2;
    rvalid_mode = 2;
    handshake_commands(geometry, 0);
    wait_results("random ports");

    note("phase 3: toggling ports shifted by one cycle");
    settle(1);
    cmd_valid_mode = 1;
    blk_valid_mode = 1;
    res_ready_mode = 1;
    arready_mode = 1;
    rvalid_mode = 1;
    handshake_commands(geometry, 0);
    wait_results("shifted toggling");

    default_ports();
    wait_reads_idle();
    expected_results = commands_accepted;
    if (results_received != expected_results || rows_accepted != 16 * expected_results)
      fail($sformatf("%0d commands, %0d results, %0d block rows", commands_accepted, results_received,
                     rows_accepted));
    if (outstanding_reads != 0) fail($sformatf("%0d reads still outstanding", outstanding_reads));
    summary();
  endtask

  // result back-pressure

  task automatic test_backpressure();
    geometry_t geometry;
    int count_before;
    int stall_start;
    int taken;

    geometry = shape(128, 64, NoiseBase + 32'h0300_0000, 512, 512 * 64);
    set_geometry(geometry);
    set_weight(0, 100);

    note("phase 1: res_ready low for 5,000 cycles with ten commands queued");
    for (int n = 0; n < 10; n++)
      issue(command(0, n % 8, 3, -4 + n, 20), reference_block(geometry, 0, 16 * (n % 8) - 4 + n + 3, 66, 2));
    while (results_received < 2) settle();
    res_ready_hold = 1;
    count_before = results_received;
    stall_start = int'(cycle);
    settle(5000);
    if (cmd_ready) fail("cmd_ready still high after 5,000 cycles of result back-pressure");
    if (blk_ready) fail("blk_ready still high after 5,000 cycles of result back-pressure");
    if (results_received != count_before) fail("a result was taken while res_ready was low");
    note($sformatf("cmd_ready and blk_ready low after %0d cycles of back-pressure", int'(cycle) - stall_start));

    // two results wait, three commands are held, and the block buffer holds four blocks and two rows
    if (commands_accepted != results_received + 5)
      fail($sformatf("%0d commands taken under back-pressure with %0d results out, expected %0d",
                     commands_accepted, results_received, results_received + 5));
    if (rows_accepted != 16 * (results_received + 6) + 2)
      fail($sformatf("%0d block rows taken under back-pressure with %0d results out, expected %0d",
                     rows_accepted, results_received, 16 * (results_received + 6) + 2));

    // count results after the stall
    res_ready_hold = 0;
    settle(20);
    taken = results_received - count_before;
    if (taken > 2) fail($sformatf("%0d results within 20 cycles of the stall's end, at most two may wait", taken));
    wait_results("after the long stall");

    note("phase 2: short stalls right after a block clipped to a single pass");
    for (int offset = 0; offset < 48; offset += 8) begin
      int target;
      issue(command(0, 0, 0, -47, -31), flat_block(90));
      issue(command(0, 7, 3, 40, 16), reference_block(geometry, 0, 112 + 40 - 20, 48 + 16 - 10, 2));
      issue(command(0, 1, 0, -47, -31), flat_block(91));
      target = blocks_accepted + 1;
      while (blocks_accepted < target) settle();
      settle(offset);
      res_ready_hold = 1;
      settle(30 + offset);
      res_ready_hold = 0;
      wait_results("short stall");
    end
    summary();
  endtask

  // reference memory

  task automatic test_memory();
    geometry_t tiles;
    geometry_t small_tiles;
    logic [31:0] word;

    // 480x480 tiles with a 480-byte pitch, so rows cross 4 KB pages at many offsets
    tiles = shape(480, 480, NoiseBase + 32'h0400_0000, 480, 480 * 480);
    set_geometry(tiles);
    for (int n = 0; n < 4; n++) set_weight(n, 50 * n);

    note("phase 1: tile changes whose first block sits in a corner");
    issue(command(0, 0, 0, -8, -8), reference_block(tiles, 0, -12, -10, 2));
    issue(command(0, 1, 0, 6, 0), reference_block(tiles, 0, 20, 3, 2));
    issue(command(1, 29, 29, 8, 8), reference_block(tiles, 1, 470, 475, 2));
    issue(command(1, 28, 29, 0, 4), reference_block(tiles, 1, 450, 470, 2));
    issue(command(2, 29, 0, 8, -8), reference_block(tiles, 2, 476, -4, 2));
    issue(command(3, 0, 29, -8, 8), reference_block(tiles, 3, -6, 470, 2));
    wait_results("corner tile changes");
    note($sformatf("at most %0d reads were outstanding", most_outstanding));

    // 64x64 tiles with one bad word inside a window and one bad sample on an edge
    note("phase 2: error responses");
    small_tiles = shape(64, 64, NoiseBase + 32'h0500_0000, 1024, 32'h0001_0000);
    set_geometry(small_tiles);
    word = small_tiles.ref_base + 3 * small_tiles.tile_pitch + 20 * small_tiles.row_pitch + 32;
    response_ranges.push_back('{word, word + 15, 2'b10});
    issue(command(3, 2, 1, 0, 0, ErrorSet), reference_block(small_tiles, 3, 34, 14, 2));
    issue(command(3, 2, 3, 0, 8, ErrorClear), reference_block(small_tiles, 3, 30, 60, 2));
    wait_results("error inside a window");

    // the first window of tile 4 pads from the bad edge sample, so every command of that load sees it
    word = small_tiles.ref_base + 4 * small_tiles.tile_pitch + 5 * small_tiles.row_pitch;
    response_ranges.push_back('{word, word, 2'b11});
    issue(command(4, 0, 0, -20, 0, ErrorSet), reference_block(small_tiles, 4, -10, 2, 2));
    issue(command(4, 0, 1, -10, 0, ErrorSet), reference_block(small_tiles, 4, -12, 18, 2));
    issue(command(4, 3, 0, 30, -5, ErrorSet), reference_block(small_tiles, 4, 70, -8, 2));
    wait_results("error on an edge sample");

    // check that EXOKAY is no error
    word = small_tiles.ref_base + 5 * small_tiles.tile_pitch + 30 * small_tiles.row_pitch + 16;
    response_ranges.push_back('{word, word + 15, 2'b01});
    issue(command(5, 1, 1, 0, 0, ErrorClear), reference_block(small_tiles, 5, 20, 18, 2));
    issue(command(6, 1, 1, 0, 0, ErrorClear), reference_block(small_tiles, 6, 20, 18, 2));
    wait_results("exclusive okay responses");
    check_error_count();
    response_ranges.delete();

    // a new load of tile 4 without the bad sample clears the flag again
    issue(command(6, 0, 0, -20, 0, ErrorClear), reference_block(small_tiles, 6, -10, 2, 2));
    issue(command(4, 0, 0, -20, 0, ErrorClear), reference_block(small_tiles, 4, -10, 2, 2));
    wait_results("after the errors");
    check_error_count();

    // empty commands that change tile load whole edges, each sample an error response
    note("phase 3: ERRORS held at 0xFFFF");
    small_tiles = shape(512, 512, ErrorBase, 512, 512 * 512);
    set_geometry(small_tiles);
    response_ranges.push_back('{ErrorBase, ErrorBase + 32'h003F_FFFF, 2'b10});
    response_ranges.push_back('{ErrorBase + 32'h0040_0000, ErrorBase + 32'h0FFF_FFFF, 2'b11});
    for (int n = 0; error_beats < 66000; n++) begin
      int beats_before;
      if (n >= 80) fail($sformatf("only %0d error beats after 80 edge loads", error_beats));
      beats_before = error_beats;
      issue(command(n % 32, 0, 0, -48, 0, ErrorAny), flat_block(n));
      wait_results("edge load");
      wait_reads_idle(40);
      if (n == 0) note($sformatf("one edge load of a 512x512 tile took %0d beats", error_beats - beats_before));
    end
    wait_results("edge loads with errors");
    check_error_count();
    response_ranges.delete();
    summary();
  endtask

  // core reset alone

  task automatic test_core_reset();
    geometry_t tiles;
    geometry_t small_tiles;
    logic [31:0] word;
    logic [31:0] value;
    int rows_before;

    tiles = shape(480, 480, NoiseBase + 32'h0600_0000, 512, 512 * 480);
    set_geometry(tiles);
    set_weight(0, 30);
    set_weight(1, 300);

    note("phase 1: traffic with an error beat, then a tile change with a half-sent block");
    word = tiles.ref_base + 40 * tiles.row_pitch + 80;
    response_ranges.push_back('{word, word + 15, 2'b10});
    issue(command(0, 5, 2, -10, 0, ErrorSet), reference_block(tiles, 0, 72, 35, 2));
    wait_results("before the reset");
    response_ranges.delete();
    issue(command(1, 0, 0, -8, -8), reference_block(tiles, 1, -10, -12, 2));
    block_queue.push_back('{reference_block(tiles, 1, 30, 30, 2), 0, 0});
    command_queue.push_back(command(1, 2, 2, 0, 0));
    rows_before = rows_accepted;
    block_rows_allowed = 24;
    while (rows_accepted < rows_before + 24) settle();
    for (int wait_cycles = 0; wait_cycles < 3000 && outstanding_reads < 32; wait_cycles++) settle();
    note($sformatf("reset with %0d reads outstanding and %0d rows of the second block sent", outstanding_reads,
                   rows_accepted - rows_before - 16));

    note("phase 2: core reset alone, registers read while the core is in reset");
    fork
      core_reset(30);
      begin
        while (!core_in_reset) @(posedge clk);
        settle(4);
        read_register(RegTileSize, value);
        if (u_registers.ack_time < core_d2_time || core_in_reset)
          fail("a register access completed while the core was in reset");
        if (value != 0) fail($sformatf("TILE_SIZE reads %h after the core reset", value));
        expect_register(RegErrors, 0);
        expect_register(RegRefBase, 0);
        expect_register(RegRowPitch, 0);
        expect_register(RegTilePitch, 0);
        expect_register(RegWeight0, 0);
        expect_register(RegWeight0 + 1, 0);
      end
      begin
        // a command and a block row wait for the first cycle after D2
        while (!core_in_reset) @(posedge clk);
        settle(6);
        block_rows_allowed = -1;
        issue(command(0, 1, 1, 0, 0), flat_block(200));
      end
    join
    note($sformatf("outputs at E0 (cmd_ready blk_ready arvalid rready res_valid): %b", outputs_at_e0));
    set_geometry(tiles);
    set_weight(1, 300);
    issue(command(1, 0, 0, -8, -8), reference_block(tiles, 1, -10, -12, 2));
    issue(command(1, 1, 0, 0, 0), reference_block(tiles, 1, 20, 5, 2));
    wait_results("after the reset");
    note($sformatf("first command taken %0d cycles and first block row %0d cycles after D2",
                   first_accept_cycle - core_d2_cycle, first_row_cycle - core_d2_cycle));
    check_error_count();

    // stop the address channel and the result port, so valid outputs stand when the reset comes
    note("phase 3: the edge from which the ports stop, with a transfer at E0");
    small_tiles = shape(64, 64, NoiseBase + 32'h0700_0000, 1024, 32'h0001_0000);
    set_geometry(small_tiles);
    issue(command(2, 1, 1, 0, 0), reference_block(small_tiles, 2, 20, 18, 2));
    issue(command(2, 2, 1, 4, 0), reference_block(small_tiles, 2, 40, 18, 2));
    res_ready_hold = 1;
    while (!res_valid) settle();
    arready_hold = 1;
    issue(command(3, 1, 1, 0, 0), reference_block(small_tiles, 3, 20, 18, 2));
    for (int wait_cycles = 0; !axi_arvalid; wait_cycles++) begin
      settle();
      if (wait_cycles > 5000) fail("no read was requested for the tile change to tile 3");
    end
    command_queue.push_back(command(3, 2, 2, 0, 0));
    for (int wait_cycles = 0; !(command_queue.size() == 0 && cmd_valid && cmd_ready); wait_cycles++) begin
      @(negedge clk);
      if (wait_cycles > 20000) fail("the last command was never offered with cmd_ready high");
    end
    core_reset(1);
    while (core_in_reset) settle();
    note($sformatf("outputs at E0 (cmd_ready blk_ready arvalid rready res_valid): %b", outputs_at_e0));
    if (!reset_window_checked) fail("the reset window was never checked");
    default_ports();
    set_geometry(small_tiles);
    issue(command(2, 1, 1, 0, 0), reference_block(small_tiles, 2, 20, 18, 2));
    issue(command(3, 2, 2, 0, 0), reference_block(small_tiles, 3, 36, 30, 2));
    wait_results("after the short reset");
    check_error_count();
    summary();
  endtask

  // configuration reset and register map

  task automatic test_config_reset();
    geometry_t geometry;
    logic [31:0] value;
    logic [31:0] old_weight;
    int indices [6] = '{RegTileSize, RegRefBase, RegRowPitch, RegTilePitch, RegWeight0, RegWeight0 + 31};

    note("phase 1: register map, reserved bits and unlisted indices");
    foreach (indices[n]) begin
      write_register(indices[n], 32'hFFFF_FFFF);
      expect_register(indices[n], register_mask(indices[n]));
      write_register(indices[n], 32'h0);
      expect_register(indices[n], 32'h0);
    end
    write_register(RegErrors, 32'h1234);
    expect_register(RegErrors, 32'h0);
    write_register(RegId, 32'h0);
    check_identity();
    for (int index = 6; index < 256; index += 7) begin
      if (index >= RegWeight0 && index < RegWeight0 + 32) continue;
      write_register(index, 32'hA5A5_A5A5);
      expect_register(index, 32'h0);
    end
    for (int n = 0; n < 32; n++) set_weight(n, 100 * n + 5);
    for (int n = 0; n < 32; n++) expect_register(RegWeight0 + n, 100 * n + 5);

    geometry = shape(128, 64, NoiseBase + 32'h0800_0000, 640, 640 * 64);
    set_geometry(geometry);

    note("phase 2: configuration reset in the middle of a write, with searches running");
    issue(command(1, 2, 1, 0, 0), reference_block(geometry, 1, 36, 20, 2));
    issue(command(2, 5, 2, 10, -3), reference_block(geometry, 2, 95, 25, 2));
    issue(command(1, 7, 3, -20, 12), reference_block(geometry, 1, 90, 60, 2));
    wait_until_accepted(1);
    old_weight = register_value[RegWeight0 + 31];
    fork
      begin
        logic [31:0] unused;
        bit completed;
        u_registers.access(1, RegWeight0 + 31, 32'd4000, unused, completed);
        if (completed) fail("the write completed before the configuration reset");
      end
      begin
        @(posedge reg_req);
        #(1.2 * cfg_period_ns);
        cfg_rst_n = 1'b0;
        #(6.3 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
    join

    // raise the next request at D2, two edges after the release
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    read_register(RegTileSize, value);
    if (u_registers.request_time < config_d2_time || u_registers.request_time > config_d2_time + cfg_period_ns)
      fail("the first request after the configuration reset was not raised right after D2");
    if (value != {10'h0, 6'(geometry.height / 16), 10'h0, 6'(geometry.width / 16)})
      fail($sformatf("TILE_SIZE reads %h after the configuration reset", value));
    read_register(RegWeight0 + 31, value);
    if (value != old_weight && value != 32'd4000)
      fail($sformatf("WEIGHT31 reads %h, neither the old %h nor the abandoned 4000", value, old_weight));
    register_value[RegWeight0 + 31] = value;
    expect_register(RegRowPitch, geometry.row_pitch);
    expect_register(RegWeight0 + 2, 205);
    wait_results("searches across the configuration reset");

    note("phase 3: a register read while the core is in reset");
    fork
      core_reset(40);
      begin
        while (!core_in_reset) @(posedge clk);
        settle(5);
        read_register(RegId, value);
        if (value[31:8] != {IdMagic, IdVersion}) fail($sformatf("ID reads %h during the core reset", value));
        if (core_in_reset) note("ID read acknowledged while the core is in reset");
        else note("ID read acknowledged after the core reset");
        read_register(RegRowPitch, value);
        if (u_registers.ack_time < core_d2_time) fail("a register access completed while the core was in reset");
        if (value != 0) fail($sformatf("ROW_PITCH reads %h after the core reset", value));
      end
    join
    set_geometry(geometry);
    for (int n = 0; n < 4; n++) set_weight(n, 100 * n + 5);

    note("phase 4: a short configuration reset while no access runs, then traffic");
    issue(command(3, 1, 1, 5, 5), reference_block(geometry, 3, 21, 16, 2));
    config_d1_count = 0;
    #(0.3 * cfg_period_ns);
    cfg_rst_n = 1'b0;
    #(1.0 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    while (config_d1_count == 0) @(posedge cfg_clk);
    expect_register(RegWeight0 + 3, 305);
    issue(command(2, 6, 2, -12, 4), reference_block(geometry, 2, 80, 40, 2));
    wait_results("after the short configuration reset");
    summary();
  endtask

  // extremes

  task automatic test_extremes();
    geometry_t geometry;
    logic [31:0] tile_base;

    note("phase 1: largest SADs, weight 4095, costs past 16 bits");
    geometry = shape(96, 64, BlackBase, 1024, 32'h0001_0000);
    set_geometry(geometry);
    set_weight(0, 4095);
    set_weight(1, 0);
    issue(command(0, 2, 2, 0, 0), flat_block(255));
    issue(command(1, 2, 2, 0, 0), flat_block(255));
    wait_results("black reference");
    write_register(RegRefBase, WhiteBase);
    issue(command(0, 1, 1, -12, 3), flat_block(0));
    write_register(RegRefBase, DarkBase);
    geometry.ref_base = DarkBase;
    issue(command(0, 1, 1, 7, -2), flat_block(255));
    issue(command(1, 1, 1, 7, -2), flat_block(255));
    wait_results("white and dark references");

    note("phase 2: centers far outside the tile");
    geometry = shape(480, 480, NoiseBase + 32'h0900_0000, 512, 512 * 480);
    set_geometry(geometry);
    set_weight(2, 4095);
    set_weight(3, 1);
    issue(command(2, 35, 0, -512, 0), reference_block(geometry, 2, 48 + 10, 3, 2));
    issue(command(3, 0, 0, 511, 0), flat_block(3));
    issue(command(3, 0, 0, 0, -512), flat_block(3));
    issue(command(2, 63, 63, -512, -512), reference_block(geometry, 2, 470, 470, 2));
    issue(command(3, 0, 35, 0, -512), reference_block(geometry, 3, 4, 50, 2));
    wait_results("far centers");

    note("phase 3: tiles of 1008x16 and 16x1008");
    geometry = shape(1008, 16, NoiseBase + 32'h0A00_0000, 1024, 32'h0001_0000);
    set_geometry(geometry);
    issue(command(2, 62, 0, 10, 0), reference_block(geometry, 2, 1000, 4, 2));
    issue(command(2, 0, 0, -20, 6), reference_block(geometry, 2, -8, -2, 2));
    wait_results("wide tile");
    geometry = shape(16, 1008, NoiseBase + 32'h0B00_0000, 16, 16 * 1008);
    set_geometry(geometry);
    issue(command(3, 0, 62, 4, 10), reference_block(geometry, 3, 2, 1000, 2));
    issue(command(3, 0, 0, -6, -20), reference_block(geometry, 3, -4, -8, 2));
    wait_results("tall tile");

    note("phase 4: an empty command whose rows arrive late, with later commands waiting");
    geometry = shape(128, 64, NoiseBase + 32'h0C00_0000, 1024, 32'h0001_0000);
    set_geometry(geometry);
    issue(command(2, 3, 1, 4, 4), reference_block(geometry, 2, 50, 22, 2));
    issue(command(2, 0, 0, -48, 0), flat_block(1), 600, 25);
    issue(command(3, 5, 2, -6, 2), reference_block(geometry, 3, 70, 36, 2));
    issue(command(3, 1, 3, 3, -5), reference_block(geometry, 3, 20, 40, 2));
    wait_results("late empty block");

    // The first command has a single candidate and retires while the loader still reads the tile's
    // columns. No window reaches row 200 or below, and only the edge load reads those rows.
    note("phase 5: an empty command queued behind a short search, during the tile's edge load");
    geometry = shape(64, 448, NoiseBase + 32'h0D00_0000, 1024, 32'h0010_0000);
    set_geometry(geometry);
    set_weight(4, 20);
    tile_base = geometry.ref_base + 4 * geometry.tile_pitch;
    watch_edge_words(tile_base + 200 * geometry.row_pitch, tile_base + 447 * geometry.row_pitch - 1);
    issue(command(4, 0, 0, -47, -31), reference_block(geometry, 4, -16, -16, 2));
    issue(command(4, 8, 2, 0, 0), reference_block(geometry, 4, 40, 30, 2));
    issue(command(4, 1, 3, 4, -6), reference_block(geometry, 4, 20, 40, 2));
    issue(command(4, 2, 5, -3, 5), reference_block(geometry, 4, 30, 85, 2));
    issue(command(4, 3, 1, -20, 0), reference_block(geometry, 4, 30, 14, 2));
    wait_results("empty command behind a short search");
    wait_reads_idle();
    if (edge_words_read.size() < 2 * 247)
      fail($sformatf("%0d words of rows 200 to 446 read, too few for the left and right columns",
                     edge_words_read.size()));
    note($sformatf("%0d words of rows 200 to 446 read, each once", edge_words_read.size()));
    edge_watch = 0;

    // The waiting commands lie right of x = W - 512, where a planner that drops the top bit of the
    // width would find no candidates.
    note("phase 6: commands queued on tiles 640 and 512 wide");
    geometry = shape(640, 384, NoiseBase + 32'h0E00_0000, 1024, 32'h0010_0000);
    set_geometry(geometry);
    set_weight(5, 60);
    issue(command(5, 3, 4, 2, -3), reference_block(geometry, 5, 50, 60, 2));
    issue(command(5, 30, 10, 6, -4), reference_block(geometry, 5, 490, 152, 2));
    issue(command(5, 39, 23, 8, 8), reference_block(geometry, 5, 630, 375, 2));
    wait_results("tile 640 wide");
    geometry = shape(512, 512, NoiseBase + 32'h0F00_0000, 1024, 32'h0010_0000);
    set_geometry(geometry);
    issue(command(5, 0, 0, 0, 0), reference_block(geometry, 5, 6, -3, 2));
    issue(command(5, 3, 2, 0, 0), reference_block(geometry, 5, 50, 30, 2));
    issue(command(5, 31, 31, 10, 10), reference_block(geometry, 5, 505, 505, 2));
    wait_results("tile 512 wide");
    summary();
  endtask

  // run selection

  task automatic start_values();
    start_state();
    columns = 0;
    next_tag = 1;
    flow_checks = 0;
    track_block_ready = 0;
    block_port_filler = 0;
    core_samples = 3'b111;
    config_samples = 3'b111;
    core_e0_cycle = 0;
    core_d2_cycle = 0;
    core_d2_time = 0;
    config_d2_time = 0;
    config_d1_count = 0;
    core_in_reset = 0;
    config_in_reset = 0;
    reset_window_checked = 0;
    outputs_at_e0 = '0;
    command_ready_low = 0;
    block_ready_low = 0;
    last_result_count = 0;
    last_result_cycle = 0;
    block_ready_rises.delete();
    block_port_filled = 0;
    last_block_ready = 0;
  endtask

  initial begin
    start_values();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // cfg_clk runs at 4.01 core periods from an odd offset, so the two clocks drift against each other
    cfg_period_ns = 4.01 * period_ns;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 * period_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none

    current_image = new(0);
    watchdog_cycles = (test_name == "memory" || test_name == "tall_tile") ? 400000 : 150000;
    $display("test %s, clk %.3f ns, cfg_clk %.3f ns, seed %0d", test_name, period_ns, cfg_period_ns, seed);
    power_up();
    check_identity();

    case (test_name)
      "workload": test_workload();
      "corners": test_corners();
      "tall_tile": test_tall_tile();
      "random": test_random();
      "edges": test_edges();
      "writes": test_writes();
      "handshake": test_handshake();
      "backpressure": test_backpressure();
      "memory": test_memory();
      "core_reset": test_core_reset();
      "config_reset": test_config_reset();
      "extremes": test_extremes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_results("end of run");
    check_error_count();
    if (block_queue.size() != 0 && !block_port_filler) fail("block rows were left unsent");
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
