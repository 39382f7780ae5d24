// Reference loader

module ref_loader
  import me_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  command_t [2:0] entries,
  input  logic [2:0]     entry_valid,
  input  logic [2:0]     fill_started,
  output logic           fill_start,
  output logic [1:0]     fill_index,

  output logic           window_done,
  output logic           window_done_slot,
  output logic           window_done_error,

  output logic           group_valid,
  output row_group_t     group_data,
  input  logic           group_take,

  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [31:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  output logic [3:0]     axi_arid,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [127:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,
  // The engine keeps one ID, so beats return in order.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]     axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic           error_beat
);

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_SETTLE,
    RECEIVE_SELECT,
    RECEIVE_WAIT
  } receive_state_t;

  // planned job
  logic        job_issue;
  logic        request_done;
  logic        job_offer;
  logic        job_taken;
  logic [27:0] plan_tile_base;
  logic [19:0] plan_row_pitch;
  logic [5:0]  plan_tile_width;
  logic [5:0]  plan_tile_height;
  logic        plan_tile_change;
  logic        plan_edge_select;
  logic        plan_window_slot;
  logic [5:0]  plan_piece_x;
  logic [5:0]  plan_piece_beats;
  logic [9:0]  plan_first_row;
  logic [5:0]  plan_rows_above;
  logic [5:0]  plan_rows_inside;
  logic [9:0]  plan_column_row;
  logic [9:0]  plan_column_rows;
  logic [6:0]  plan_word_x;
  logic [5:0]  plan_left_words;
  logic [5:0]  plan_right_words;
  logic [6:0]  plan_request_enable;
  logic [6:0]  plan_receive_enable;

  // job on the read data side
  receive_state_t receive_state;
  logic        receive_active;
  logic [2:0]  receive_run;
  logic [5:0]  job_tile_width;
  logic [5:0]  job_tile_height;
  logic        job_edge_select;
  logic        job_window_slot;
  logic [5:0]  job_piece_x;
  logic [5:0]  job_piece_beats;
  logic [9:0]  job_first_row;
  logic [5:0]  job_rows_above;
  logic [5:0]  job_rows_inside;
  logic [6:0]  job_column_word;
  logic [9:0]  job_column_rows;
  logic [6:0]  job_word_x;
  logic [5:0]  job_left_words;
  logic [5:0]  job_right_words;
  logic [6:0]  job_enable;

  logic [7:0]  two_width;
  logic [7:0]  four_width;
  logic [7:0]  top_piece_address;
  logic [7:0]  bottom_piece_address;
  logic [7:0]  left_column_address;
  logic [7:0]  right_column_address;

  logic        edge_start;
  logic        edge_column;
  logic        edge_right;
  logic [9:0]  edge_count;
  logic [7:0]  edge_address;
  logic        edge_finished;
  logic        assembler_start;
  logic        assembler_finished;
  logic        run_finished;
  logic        last_run;

  // read data
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         beat_last;
  logic         beat_take;
  logic         edge_take;
  logic         assembler_take;

  // edge store port
  logic         edge_write_enable;
  logic [7:0]   edge_write_address;
  logic [63:0]  edge_write_data;
  logic         edge_write_store;
  logic         edge_error_seen;
  logic         edge_error_store;
  logic         assembler_read_enable;
  logic [7:0]   assembler_read_address;
  logic         assembler_read_store;
  logic [1:0]        store_ce;
  logic [1:0]        store_we;
  logic [7:0]        store_address;
  logic [1:0][63:0]  store_rdata;
  logic [1:0]        store_error;

  job_planner u_planner (
    .clk            (clk),
    .reset          (reset),
    .entries        (entries),
    .entry_valid    (entry_valid),
    .fill_started   (fill_started),
    .fill_start     (fill_start),
    .fill_index     (fill_index),
    .job_issue      (job_issue),
    .request_done   (request_done),
    .job_offer      (job_offer),
    .job_taken      (job_taken),
    .tile_base      (plan_tile_base),
    .row_pitch      (plan_row_pitch),
    .tile_width     (plan_tile_width),
    .tile_height    (plan_tile_height),
    .tile_change    (plan_tile_change),
    .edge_select    (plan_edge_select),
    .window_slot    (plan_window_slot),
    .piece_x        (plan_piece_x),
    .piece_beats    (plan_piece_beats),
    .first_row      (plan_first_row),
    .rows_above     (plan_rows_above),
    .rows_inside    (plan_rows_inside),
    .column_row     (plan_column_row),
    .column_rows    (plan_column_rows),
    .word_x         (plan_word_x),
    .left_words     (plan_left_words),
    .right_words    (plan_right_words),
    .request_enable (plan_request_enable),
    .receive_enable (plan_receive_enable)
  );

  read_requester u_requester (
    .clk             (clk),
    .reset           (reset),
    .job_start       (job_issue),
    .tile_base       (plan_tile_base),
    .row_pitch       (plan_row_pitch),
    .tile_width      (plan_tile_width),
    .tile_height     (plan_tile_height),
    .piece_x         (plan_piece_x),
    .piece_beats     (plan_piece_beats),
    .first_row       (plan_first_row),
    .window_rows     (plan_rows_inside),
    .column_row      (plan_column_row),
    .column_rows     (plan_column_rows),
    .run_enable      (plan_request_enable),
    .job_done        (request_done),
    .last_beat_taken (beat_take & beat_last),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid)
  );

  read_data_buffer u_read_buffer (
    .clk        (clk),
    .reset      (reset),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_error (beat_error),
    .beat_last  (beat_last),
    .beat_take  (beat_take)
  );

  // Take the planned job once the previous one has left the read data side.
  // Its beats wait in the buffer until then, because they return in order.
  assign job_taken = job_offer & ~receive_active;

  always_ff @(posedge clk) begin
    if (job_taken) begin
      job_tile_width <= plan_tile_width;
      job_tile_height <= plan_tile_height;
      job_edge_select <= plan_edge_select;
      job_window_slot <= plan_window_slot;
      job_piece_x <= plan_piece_x;
      job_piece_beats <= plan_piece_beats;
      job_first_row <= plan_first_row;
      job_rows_above <= plan_rows_above;
      job_rows_inside <= plan_rows_inside;
      job_column_word <= plan_column_row[9:3];
      job_column_rows <= plan_column_rows;
      job_word_x <= plan_word_x;
      job_left_words <= plan_left_words;
      job_right_words <= plan_right_words;
      job_enable <= plan_receive_enable;
    end
  end

  // precompute the store address of each run
  assign two_width = {1'b0, job_tile_width, 1'b0};
  assign four_width = {job_tile_width, 2'd0};

  always_ff @(posedge clk) begin
    top_piece_address <= {1'b0, job_piece_x, 1'b0};
    bottom_piece_address <= two_width + {1'b0, job_piece_x, 1'b0};
    left_column_address <= four_width + {1'b0, job_column_word};
    right_column_address <= four_width + {1'b0, job_tile_height, 1'b0} + {1'b0, job_column_word};
  end

  // step through the runs in request order
  assign run_finished = edge_finished | assembler_finished;
  assign last_run = (receive_run == 3'd6);

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_state <= RECEIVE_IDLE;
      receive_active <= 1'b0;
      receive_run <= 3'd0;
    end else begin
      case (receive_state)
        RECEIVE_IDLE: begin
          if (job_taken) begin
            receive_state <= RECEIVE_SETTLE;
            receive_active <= 1'b1;
            receive_run <= 3'd0;
          end
        end
        RECEIVE_SETTLE: begin
          receive_state <= RECEIVE_SELECT;
        end
        RECEIVE_SELECT: begin
          if (job_enable[receive_run]) begin
            receive_state <= RECEIVE_WAIT;
          end else if (last_run) begin
            receive_state <= RECEIVE_IDLE;
            receive_active <= 1'b0;
          end else begin
            receive_run <= receive_run + 3'd1;
          end
        end
        default: begin
          if (run_finished) begin
            if (last_run) begin
              receive_state <= RECEIVE_IDLE;
              receive_active <= 1'b0;
            end else begin
              receive_state <= RECEIVE_SELECT;
              receive_run <= receive_run + 3'd1;
            end
          end
        end
      endcase
    end
  end

  assign edge_start = (receive_state == RECEIVE_SELECT) & job_enable[receive_run] & (receive_run != 3'd4);
  assign assembler_start = (receive_state == RECEIVE_SELECT) & job_enable[receive_run] & (receive_run == 3'd4);

  always_comb begin
    edge_column = 1'b0;
    edge_right = 1'b0;
    edge_count = {4'd0, job_piece_beats};
    edge_address = top_piece_address;
    case (receive_run)
      3'd1: begin
        edge_address = bottom_piece_address;
      end
      3'd2: begin
        edge_column = 1'b1;
        edge_count = job_column_rows;
        edge_address = left_column_address;
      end
      3'd3: begin
        edge_column = 1'b1;
        edge_right = 1'b1;
        edge_count = job_column_rows;
        edge_address = right_column_address;
      end
      3'd5: begin
        edge_count = {4'd0, job_tile_width};
        edge_address = 8'd0;
      end
      3'd6: begin
        edge_count = {4'd0, job_tile_width};
        edge_address = two_width;
      end
      default: begin
      end
    endcase
  end

  edge_loader u_edge_loader (
    .clk           (clk),
    .reset         (reset),
    .start         (edge_start),
    .column        (edge_column),
    .right         (edge_right),
    .count         (edge_count),
    .first_address (edge_address),
    .store         (job_edge_select),
    .finished      (edge_finished),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_error    (beat_error),
    .beat_take     (edge_take),
    .write_enable  (edge_write_enable),
    .write_address (edge_write_address),
    .write_data    (edge_write_data),
    .write_store   (edge_write_store),
    .error_seen    (edge_error_seen),
    .error_store   (edge_error_store)
  );

  row_assembler u_assembler (
    .clk               (clk),
    .reset             (reset),
    .start             (assembler_start),
    .window_slot       (job_window_slot),
    .store             (job_edge_select),
    .tile_width        (job_tile_width),
    .tile_height       (job_tile_height),
    .word_x            (job_word_x),
    .left_words        (job_left_words),
    .right_words       (job_right_words),
    .rows_above        (job_rows_above),
    .rows_inside       (job_rows_inside),
    .first_row         (job_first_row),
    .store_error       (store_error[job_edge_select]),
    .finished          (assembler_finished),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_take         (assembler_take),
    .read_enable       (assembler_read_enable),
    .read_address      (assembler_read_address),
    .read_store        (assembler_read_store),
    .store_rdata       (store_rdata),
    .group_valid       (group_valid),
    .group_data        (group_data),
    .group_take        (group_take),
    .window_done       (window_done),
    .window_done_slot  (window_done_slot),
    .window_done_error (window_done_error)
  );

  assign beat_take = edge_take | assembler_take;

  // Error beats of an edge load mark the store until its next load begins.
  always_ff @(posedge clk) begin
    if (reset) begin
      store_error <= 2'b00;
    end else begin
      for (int store = 0; store < 2; store++) begin
        if (job_taken & plan_tile_change & (plan_edge_select == store[0])) begin
          store_error[store] <= 1'b0;
        end else if (edge_error_seen & (edge_error_store == store[0])) begin
          store_error[store] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_beat <= 1'b0;
    end else begin
      error_beat <= beat_take & beat_error;
    end
  end

  // Share each store port between edge writes and assembly reads. The two
  // never meet, because the runs that drive them follow each other.
  assign store_address = edge_write_enable ? edge_write_address : assembler_read_address;

  for (genvar store = 0; store < 2; store++) begin : g_store
    assign store_we[store] = edge_write_enable & (edge_write_store == store[0]);
    assign store_ce[store] = store_we[store] | (assembler_read_enable & (assembler_read_store == store[0]));

    edge_store u_store (
      .clk   (clk),
      .ce    (store_ce[store]),
      .we    (store_we[store]),
      .addr  (store_address),
      .wdata (edge_write_data),
      .rdata (store_rdata[store])
    );
  end

endmodule
