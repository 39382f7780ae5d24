// Testbench state shared by the port models

package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import me_model::*;

  // Count clk edges with a nonblocking write, so every model reads the same value at an edge.
  int unsigned cycle;
  bit          bench_failed;

  function automatic void fail(string reason);
    if (!bench_failed) $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
    bench_failed = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    return mixed ^ (mixed >> 16);
  endfunction

  function automatic int triangle(int position, int period, int amplitude);
    int phase;
    phase = ((position % period) + period) % period;
    if (phase > period / 2) phase = period - phase;
    return (phase * 2 * amplitude) / period - amplitude / 2;
  endfunction

  // Reference images, chosen by the top nibble of the address. Regions 5 to 8 are laid out
  // in 1,024-byte rows, and region 5 also in 1 MB tiles.
  localparam logic [31:0] NoiseBase    = 32'h0000_0000;
  localparam logic [31:0] FrameBase    = 32'h1000_0000;
  localparam logic [31:0] FlatBase     = 32'h2000_0000;
  localparam logic [31:0] BlackBase    = 32'h3000_0000;
  localparam logic [31:0] WhiteBase    = 32'h4000_0000;
  localparam logic [31:0] FramedBase   = 32'h5000_0000;
  localparam logic [31:0] PeriodicBase = 32'h6000_0000;
  localparam logic [31:0] LowBase      = 32'h7000_0000;
  localparam logic [31:0] DarkBase     = 32'h8000_0000;
  localparam logic [31:0] ErrorBase    = 32'hD000_0000;

  localparam int FrameWidth = 3840;

  class bench_image extends reference_memory;
    int generation;
    int framed_width;
    int framed_height;

    function new(int generation = 0, int framed_width = 64, int framed_height = 64);
      this.generation = generation;
      this.framed_width = framed_width;
      this.framed_height = framed_height;
    endfunction

    function automatic int border_value(int tile);
      return (40 + 16 * tile + 8 * generation) % 256;
    endfunction

    virtual function logic [7:0] read_byte(logic [31:0] address);
      logic [31:0] noise;
      logic [31:0] offset;
      int x;
      int y;
      int value;
      noise = mix(address ^ (32'(generation) * 32'h9E37_79B9));
      offset = address & 32'h0FFF_FFFF;
      x = int'(offset[9:0]);
      y = int'(offset[19:10]);
      case (address[31:28])
        4'h1: begin
          x = int'(offset % FrameWidth);
          y = int'(offset / FrameWidth);
          value = 128 + triangle(x + 2 * y, 211, 44) + triangle(3 * x - y, 97, 28) + triangle(y, 61, 18)
                + int'(noise[2:0]) - 3;
          return 8'(clamp(value, 0, 255));
        end
        4'h2: return 8'h80;
        4'h3: return 8'h00;
        4'h4: return 8'hFF;
        4'h5: begin
          if (x == 0 || y == 0 || x == framed_width - 1 || y == framed_height - 1)
            return 8'(border_value(int'(offset[27:20])));
          return noise[7:0];
        end
        4'h6: return 8'(mix({16'h6000, 3'b000, offset[12:10], 6'b0, offset[3:0]} + 32'(generation)));
        4'h7: return 8'(120 + int'(noise[3:0]));
        4'h8: return 8'(noise[1:0]);
        default: return noise[7:0];
      endcase
    endfunction
  endclass

  // The frame pattern at every base, for runs whose registers name another region
  class frame_image extends bench_image;
    function new(int generation = 0);
      super.new(generation);
    endfunction

    virtual function logic [7:0] read_byte(logic [31:0] address);
      return super.read_byte({FrameBase[31:28], address[27:0]});
    endfunction
  endclass

  bench_image current_image;

  // error responses by address
  typedef struct {
    logic [31:0] first;
    logic [31:0] last;
    logic [1:0]  response;
  } response_range_t;

  response_range_t response_ranges [$];

  function automatic logic [1:0] beat_response(logic [31:0] address);
    foreach (response_ranges[n])
      if (address + 15 >= response_ranges[n].first && address <= response_ranges[n].last)
        return response_ranges[n].response;
    return 2'b00;
  endfunction

  // expected register values
  logic [31:0] register_value [64];
  bit          write_pending;
  int          pending_index;
  logic [31:0] pending_data;
  realtime     pending_request_time;

  function automatic void clear_registers();
    foreach (register_value[n]) register_value[n] = '0;
  endfunction

  // expected error flag of a command
  localparam int ErrorClear = 0;
  localparam int ErrorSet   = 1;
  localparam int ErrorAny   = 2;

  typedef struct {
    logic [63:0] data;
    int          error_expect;
  } command_item_t;

  typedef struct {
    block_t pixels;
    int     delay;
    int     row_gap;
  } block_item_t;

  class command_record;
    command_t   command;
    int         index;
    int         accept_cycle;
    int         alternatives;
    geometry_t  geometry [2];
    int         weight [2];
    bench_image image;
    int         error_expect;
    bit         tag_only;
  endclass

  // dispatcher queues
  command_item_t command_queue [$];
  block_item_t   block_queue [$];

  // transfers waiting for results
  command_record accepted_commands [$];
  block_t        accepted_blocks [$];

  // counts since the core reset
  int commands_accepted;
  int rows_accepted;
  int blocks_accepted;
  int results_received;
  int first_accept_cycle;
  int result_present_cycle [$];
  int result_transfer_cycle [$];
  int first_row_cycle;
  int error_results;
  int empty_results;
  int commands_during_write;
  int length_ties;
  int raster_ties;

  // port behaviour: 0 always, 1 every other cycle, 2 random
  int cmd_valid_mode;
  int blk_valid_mode;
  int res_ready_mode;
  int arready_mode;
  int rvalid_mode;
  bit res_ready_hold;
  bit arready_hold;
  int block_rows_allowed;
  int read_latency;

  // memory model counts
  int ar_transfers;
  int beats_transferred;
  int error_beats;
  int outstanding_reads;
  int most_outstanding;
  int longest_rready_pause;
  int page_end_bursts;

  // A test names words that only an edge load reads. A second read of one means the tile's edges
  // were loaded again.
  bit          edge_watch;
  logic [31:0] edge_watch_first;
  logic [31:0] edge_watch_last;
  bit          edge_words_read [logic [31:0]];

  function automatic void watch_edge_words(logic [31:0] first, logic [31:0] last);
    edge_watch = 1;
    edge_watch_first = first;
    edge_watch_last = last;
    edge_words_read.delete();
  endfunction

  // Set every variable at time 0, because a gate-level run may fill uninitialised ones with noise
  function automatic void start_state();
    cycle = 0;
    bench_failed = 0;
    current_image = null;
    response_ranges.delete();
    clear_registers();
    write_pending = 0;
    pending_index = 0;
    pending_data = '0;
    pending_request_time = 0;
    clear_transfers();
    error_results = 0;
    empty_results = 0;
    commands_during_write = 0;
    length_ties = 0;
    raster_ties = 0;
    cmd_valid_mode = 0;
    blk_valid_mode = 0;
    res_ready_mode = 0;
    arready_mode = 0;
    rvalid_mode = 0;
    res_ready_hold = 0;
    arready_hold = 0;
    block_rows_allowed = -1;
    read_latency = 100;
    ar_transfers = 0;
    beats_transferred = 0;
    error_beats = 0;
    outstanding_reads = 0;
    most_outstanding = 0;
    longest_rready_pause = 0;
    page_end_bursts = 0;
    edge_watch = 0;
    edge_watch_first = '0;
    edge_watch_last = '0;
    edge_words_read.delete();
  endfunction

  function automatic void clear_transfers();
    command_queue.delete();
    block_queue.delete();
    accepted_commands.delete();
    accepted_blocks.delete();
    result_present_cycle.delete();
    result_transfer_cycle.delete();
    commands_accepted = 0;
    first_row_cycle = -1;
    rows_accepted = 0;
    blocks_accepted = 0;
    results_received = 0;
    first_accept_cycle = -1;
  endfunction

  // snapshot the registers of a command
  function automatic void record_command(command_item_t item, realtime transfer_time);
    command_record record;
    int tile;
    record = new();
    record.command = command_t'(item.data);
    tile = int'(record.command.tile);
    record.index = commands_accepted;
    record.accept_cycle = int'(cycle);
    record.image = current_image;
    record.error_expect = item.error_expect;
    record.alternatives = 1;
    record.geometry[0] = decode_geometry(register_value[RegTileSize], register_value[RegRefBase],
                                         register_value[RegRowPitch], register_value[RegTilePitch]);
    record.weight[0] = int'(register_value[RegWeight0 + tile][11:0]);

    // A write still under way at the transfer may apply or not, so both copies are kept.
    if (write_pending && pending_request_time <= transfer_time
        && (pending_index == RegTileSize || pending_index == RegRefBase || pending_index == RegRowPitch
            || pending_index == RegTilePitch || pending_index == RegWeight0 + tile)) begin
      logic [31:0] values [64];
      values = register_value;
      values[pending_index] = pending_data & register_mask(pending_index);
      record.alternatives = 2;
      record.geometry[1] = decode_geometry(values[RegTileSize], values[RegRefBase], values[RegRowPitch],
                                           values[RegTilePitch]);
      record.weight[1] = int'(values[RegWeight0 + tile][11:0]);
      commands_during_write++;
    end

    record.tag_only = 0;
    for (int n = 0; n < record.alternatives; n++)
      if (!geometry_legal(record.geometry[n])) record.tag_only = 1;

    if (first_accept_cycle < 0) first_accept_cycle = int'(cycle);
    accepted_commands.push_back(record);
    commands_accepted++;
  endfunction

  // check a result against the model
  function automatic string check_result(command_record record, block_t block, result_t got);
    result_t expected;
    result_t compared;
    string text;
    if (record.tag_only) begin
      if (got.tag == record.command.tag) return "";
      return $sformatf("command %0d: tag %0d, expected %0d (geometry outside the legal sizes)",
                       record.index, got.tag, record.command.tag);
    end
    text = "";
    for (int n = 0; n < record.alternatives; n++) begin
      int by_length;
      int by_raster;
      expected = search_with_ties(record.command, record.geometry[n], record.weight[n], block, record.image,
                                  by_length, by_raster);
      compared = got;
      if (record.error_expect == ErrorAny) compared.error = 1'b0;
      else expected.error = (record.error_expect == ErrorSet);
      if (compared == expected) begin
        length_ties += by_length;
        raster_ties += by_raster;
        return "";
      end
      text = {text, $sformatf("\n  expected %s (weight %0d, tile %0dx%0d)", result_text(expected),
                              record.weight[n], record.geometry[n].width, record.geometry[n].height)};
    end
    // Keep each format one literal, because Verilator reads a concatenated format as a number.
    return {$sformatf("command %0d (taken at cycle %0d) at tile %0d block (%0d,%0d) center (%0d,%0d):",
                      record.index, record.accept_cycle, record.command.tile, record.command.block_x,
                      record.command.block_y, record.command.center_x, record.command.center_y),
            $sformatf("\n  got      %s%s", result_text(got), text)};
  endfunction

endpackage
