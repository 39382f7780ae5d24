// Reference read requests

module read_requester (
  input  logic        clk,
  input  logic        reset,

  input  logic        job_start,
  input  logic [27:0] tile_base,
  input  logic [19:0] row_pitch,
  input  logic [5:0]  tile_width,
  input  logic [5:0]  tile_height,
  input  logic [5:0]  piece_x,
  input  logic [5:0]  piece_beats,
  input  logic [9:0]  first_row,
  input  logic [5:0]  window_rows,
  input  logic [9:0]  column_row,
  input  logic [9:0]  column_rows,
  input  logic [6:0]  run_enable,
  output logic        job_done,

  input  logic        last_beat_taken,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arid
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    BASE,
    MULTIPLY,
    SINGLE,
    ROW_START,
    SPLIT,
    EMIT
  } state_t;

  state_t      state;
  logic [2:0]  run;
  logic [9:0]  run_row;
  logic [9:0]  run_rows;
  logic [5:0]  run_x;
  logic [5:0]  run_beats;

  logic [27:0] accumulator;
  logic [27:0] pitch_shifted;
  logic [9:0]  multiplier;

  logic [27:0] row_address;
  logic        row_carry;
  logic [14:0] row_low;
  logic [27:0] row_start;
  logic        accumulator_carry;
  logic [14:0] multiply_low;
  logic [14:0] base_low;
  logic [9:0]  rows_left;
  logic [27:0] span_address;
  logic [5:0]  span_left;
  logic [4:0]  burst_beats;
  logic [4:0]  page_room;
  logic [27:0] pitch;

  logic        emit;
  logic [27:0] emit_address;
  logic [3:0]  emit_length;
  logic        can_emit;
  logic        run_finished;
  logic        last_run;

  logic [1:0][27:0] queue_address;
  logic [1:0][3:0]  queue_length;
  logic [1:0]       queue_count;
  logic             queue_write;
  logic             queue_write_slot;
  logic             queue_read;
  logic             queue_pop;
  logic [6:0]       outstanding;
  logic [27:0]      ar_address;

  logic [9:0]  height;
  logic [9:0]  bottom_row;

  assign pitch = {8'd0, row_pitch};
  assign height = {tile_height, 4'd0};
  assign bottom_row = height - 10'd1;
  assign last_run = (run == 3'd6);

  // count the beats left in the 4 KB page
  assign page_room = (span_address[7:4] == 4'hF) ? (5'd16 - {1'b0, span_address[3:0]}) : 5'd16;

  assign can_emit = (queue_count != 2'd2) & (outstanding != 7'd64);

  // walk the runs of the job
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      run <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (job_start) begin
            run <= 3'd0;
            state <= SELECT;
          end
        end
        SELECT: begin
          if (run_enable[run]) begin
            state <= BASE;
          end else if (last_run) begin
            state <= IDLE;
          end else begin
            run <= run + 3'd1;
          end
        end
        BASE: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if ((multiplier == 10'd0) & (run_beats == 6'd1)) begin
            state <= SINGLE;
          end else if (multiplier == 10'd0) begin
            state <= ROW_START;
          end
        end
        SINGLE: begin
          if (run_finished & last_run) begin
            state <= IDLE;
          end else if (run_finished) begin
            state <= SELECT;
            run <= run + 3'd1;
          end
        end
        ROW_START: begin
          state <= SPLIT;
        end
        SPLIT: begin
          state <= EMIT;
        end
        EMIT: begin
          if (run_finished & last_run) begin
            state <= IDLE;
          end else if (run_finished) begin
            state <= SELECT;
            run <= run + 3'd1;
          end else if (emit & (span_left == {1'b0, burst_beats})) begin
            state <= ROW_START;
          end else if (emit) begin
            state <= SPLIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign job_done = ((state == SELECT) & ~run_enable[run] & last_run)
                  | (((state == SINGLE) | (state == EMIT)) & run_finished & last_run);

  // select the run geometry
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      case (run)
        3'd0: begin
          run_row <= 10'd0;
          run_rows <= 10'd1;
          run_x <= piece_x;
          run_beats <= piece_beats;
        end
        3'd1: begin
          run_row <= bottom_row;
          run_rows <= 10'd1;
          run_x <= piece_x;
          run_beats <= piece_beats;
        end
        3'd2: begin
          run_row <= column_row;
          run_rows <= column_rows;
          run_x <= 6'd0;
          run_beats <= 6'd1;
        end
        3'd3: begin
          run_row <= column_row;
          run_rows <= column_rows;
          run_x <= tile_width - 6'd1;
          run_beats <= 6'd1;
        end
        3'd4: begin
          run_row <= first_row;
          run_rows <= {4'd0, window_rows};
          run_x <= piece_x;
          run_beats <= piece_beats;
        end
        3'd5: begin
          run_row <= 10'd0;
          run_rows <= 10'd1;
          run_x <= 6'd0;
          run_beats <= tile_width;
        end
        default: begin
          run_row <= bottom_row;
          run_rows <= 10'd1;
          run_x <= 6'd0;
          run_beats <= tile_width;
        end
      endcase
    end
  end

  // Multiply the first row by the pitch one bit a cycle, from the low end.
  // The two 14-bit halves add apart, and the carry out of the lower half
  // enters the upper half one cycle later, so no cycle holds a 28-bit chain.
  assign multiply_low = {1'b0, accumulator[13:0]} + {1'b0, (multiplier[0] ? pitch_shifted[13:0] : 14'd0)};
  assign base_low = {1'b0, tile_base[13:0]} + {9'd0, run_x};

  always_ff @(posedge clk) begin
    if (state == BASE) begin
      accumulator <= {tile_base[27:14], base_low[13:0]};
      accumulator_carry <= base_low[14];
      pitch_shifted <= pitch;
      multiplier <= run_row;
    end else if (state == MULTIPLY) begin
      accumulator[13:0] <= multiply_low[13:0];
      accumulator[27:14] <= accumulator[27:14] + (multiplier[0] ? pitch_shifted[27:14] : 14'd0) + {13'd0, accumulator_carry};
      accumulator_carry <= multiply_low[14];
      pitch_shifted <= {pitch_shifted[26:0], 1'b0};
      multiplier <= {1'b0, multiplier[9:1]};
    end
  end

  // Rows keep the same split form. The address of the current row is the
  // upper half plus the pending carry.
  assign row_low = {1'b0, row_address[13:0]} + {1'b0, pitch[13:0]};
  assign row_start = {row_address[27:14] + {13'd0, row_carry}, row_address[13:0]};

  // step rows and bursts
  always_ff @(posedge clk) begin
    case (state)
      MULTIPLY: begin
        row_address <= accumulator;
        row_carry <= accumulator_carry;
        rows_left <= run_rows;
      end
      SINGLE: begin
        if (emit) begin
          row_address[13:0] <= row_low[13:0];
          row_address[27:14] <= row_address[27:14] + pitch[27:14] + {13'd0, row_carry};
          row_carry <= row_low[14];
          rows_left <= rows_left - 10'd1;
        end
      end
      ROW_START: begin
        span_address <= row_start;
        span_left <= run_beats;
        row_address[13:0] <= row_low[13:0];
        row_address[27:14] <= row_address[27:14] + pitch[27:14] + {13'd0, row_carry};
        row_carry <= row_low[14];
      end
      SPLIT: begin
        burst_beats <= ({1'b0, page_room} < span_left) ? page_room : span_left[4:0];
      end
      EMIT: begin
        if (emit) begin
          span_address <= span_address + {23'd0, burst_beats};
          span_left <= span_left - {1'b0, burst_beats};
          if (span_left == {1'b0, burst_beats}) begin
            rows_left <= rows_left - 10'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign emit = can_emit & ((state == SINGLE) | (state == EMIT));
  assign emit_address = (state == SINGLE) ? row_start : span_address;
  assign emit_length = (state == SINGLE) ? 4'd0 : (burst_beats[3:0] - 4'd1);
  assign run_finished = emit & (rows_left == 10'd1) & ((state == SINGLE) | (span_left == {1'b0, burst_beats}));

  // queue two requests ahead of the AR register
  assign queue_write = emit;
  assign queue_pop = (queue_count != 2'd0) & (~axi_arvalid | axi_arready);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  assign queue_write_slot = queue_read ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_address[queue_write_slot] <= emit_address;
      queue_length[queue_write_slot] <= emit_length;
    end
  end

  // count reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding + {6'd0, emit} - {6'd0, last_beat_taken};
    end
  end

  // load the AR register at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
    end else if (queue_pop) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      ar_address <= queue_address[queue_read];
      axi_arlen <= {4'd0, queue_length[queue_read]};
    end
  end

  assign axi_araddr = {ar_address, 4'd0};
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arid = 4'd0;

endmodule
