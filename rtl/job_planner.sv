// Loader job planning

module job_planner
  import me_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  command_t [2:0]    entries,
  input  logic [2:0]        entry_valid,
  // A window is started only from queue positions 0 and 1.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]        fill_started,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              fill_start,
  output logic [1:0]        fill_index,

  output logic              job_issue,
  input  logic              request_done,
  output logic              job_offer,
  input  logic              job_taken,

  output logic [27:0]       tile_base,
  output logic [19:0]       row_pitch,
  output logic [5:0]        tile_width,
  output logic [5:0]        tile_height,
  output logic              tile_change,
  output logic              edge_select,
  output logic              window_slot,
  output logic [5:0]        piece_x,
  output logic [5:0]        piece_beats,
  output logic [9:0]        first_row,
  output logic [5:0]        rows_above,
  output logic [5:0]        rows_inside,
  output logic [9:0]        column_row,
  output logic [9:0]        column_rows,
  output logic [6:0]        word_x,
  output logic [5:0]        left_words,
  output logic [5:0]        right_words,
  output logic [6:0]        request_enable,
  output logic [6:0]        receive_enable
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ACTIVE
  } state_t;

  state_t             state;
  logic [3:0]         countdown;
  logic               requesting;
  logic               offering;
  command_t           command;

  // entry classification
  logic [2:0]         position_valid;
  logic [2:0][1:0]    position_slot;
  logic [2:0][11:0]   position_origin_x;
  logic [2:0][11:0]   position_origin_y;
  logic [2:0][5:0]    position_width;
  logic [2:0][5:0]    position_height;
  logic [2:0]         class_valid;
  logic [2:0][1:0]    class_slot;
  logic [2:0]         class_empty;
  logic               candidate_found;
  logic [1:0]         candidate;
  logic [1:0]         candidate_slot;
  logic [2:0]         candidate_match;
  logic               candidate_known;
  logic               candidate_empty;
  logic               take_window;
  logic               take_empty;
  logic               take_pending;
  logic               take_columns;
  logic               job_end;

  command_t           pending;
  logic               pending_valid;
  logic [1:0]         last_slot;
  logic               skipped;
  logic               reload_needed;

  logic [4:0]         tile_bits;
  logic [27:0]        pitch_shifted;
  logic [14:0]        base_low_sum;
  logic               base_carry;

  logic signed [11:0] origin_x;
  logic signed [11:0] origin_y;

  logic [8:0]         word_column [6];
  logic               window_near;
  logic signed [11:0] inside_first;
  logic signed [11:0] window_end;
  logic [11:0]        above_count;

  logic               has_window;
  logic               middle_any;
  logic [5:0]         piece_last;
  logic signed [11:0] inside_end;
  logic signed [11:0] inside_first_late;

  logic [9:0]         window_column_row;
  logic [9:0]         column_end;
  logic               below_any;
  logic               width_nonzero;
  logic               height_nonzero;
  logic               inside_nonzero;

  logic [11:0]        width_samples;
  logic [11:0]        height_samples;

  logic               column_job;
  logic               columns_pending;
  logic [3:0]         column_piece;
  logic [6:0]         column_words_left;
  logic [9:0]         piece_rows;
  logic               piece_final;
  logic               window_job;
  logic               reload;
  logic               own_columns;

  // Classify every queue position two cycles ahead. An entry keeps its
  // block slot while it moves up the queue, so the slot finds its class
  // after a pop.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      position_slot[position] <= entries[position].block_slot;
      position_origin_x[position] <= range_x(entries[position]);
      position_origin_y[position] <= range_y(entries[position]);
      position_width[position] <= entries[position].tile_width;
      position_height[position] <= entries[position].tile_height;
      class_slot[position] <= position_slot[position];
      class_empty[position] <= ~(($signed(position_origin_x[position]) >= -12'sd79)
                                 & ($signed(position_origin_x[position]) <= $signed({2'b00, position_width[position], 4'd0}))
                                 & ($signed(position_origin_y[position]) >= -12'sd47)
                                 & ($signed(position_origin_y[position]) <= $signed({2'b00, position_height[position], 4'd0})));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 3'b000;
      class_valid <= 3'b000;
    end else begin
      position_valid <= entry_valid;
      class_valid <= position_valid;
    end
  end

  // pick the oldest entry not yet started, at position 0 or 1
  assign candidate_found = (entry_valid[0] & ~fill_started[0]) | (entry_valid[1] & ~fill_started[1]);
  assign candidate = (entry_valid[0] & ~fill_started[0]) ? 2'd0 : 2'd1;
  assign candidate_slot = candidate[0] ? entries[1].block_slot : entries[0].block_slot;

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      candidate_match[position] = class_valid[position] & (class_slot[position] == candidate_slot);
    end
  end

  assign candidate_known = |candidate_match;
  assign candidate_empty = |(candidate_match & class_empty);

  // An entry without candidates can retire before the loader is free, so it
  // is started at once. Its tile change waits in the pending register, where
  // a later one replaces it, because no window lies between them.
  assign take_empty = candidate_found & candidate_known & candidate_empty;
  assign take_window = candidate_found & candidate_known & ~candidate_empty & (state == IDLE) & ~pending_valid;
  assign take_pending = (state == IDLE) & pending_valid;

  // Load the rest of the tile's columns a piece at a time, only while no
  // window waits, so that a later window is never held behind the whole
  // column load of a tall tile.
  assign take_columns = (state == IDLE) & ~pending_valid & ~candidate_found & columns_pending;

  assign fill_start = take_empty | take_window;
  assign fill_index = candidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (take_empty & entries[candidate].tile_change) begin
      pending_valid <= 1'b1;
    end else if (take_pending) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_empty & entries[candidate].tile_change) begin
      pending <= entries[candidate];
    end
  end

  // Entries that left the queue before they were seen show as a gap in the
  // block slots, which start at 0 after reset. The credit limit lets at most
  // two go by unseen, so the gap never wraps. Their tile change may be lost,
  // so the next window reloads its edges.
  assign skipped = (candidate_slot != (last_slot + 2'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      last_slot <= 2'd3;
      reload_needed <= 1'b0;
    end else if (fill_start) begin
      last_slot <= candidate_slot;
      if (take_window | entries[candidate].tile_change) begin
        reload_needed <= 1'b0;
      end else if (skipped) begin
        reload_needed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_window) begin
      command <= entries[candidate];
      command.tile_change <= entries[candidate].tile_change | skipped | reload_needed;
    end else if (take_pending) begin
      command <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      countdown <= 4'd0;
      requesting <= 1'b0;
      offering <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_window | take_pending | take_columns) begin
            state <= SETUP;
            countdown <= 4'd7;
          end
        end
        SETUP: begin
          countdown <= countdown - 4'd1;
          if (countdown == 4'd0) begin
            if (has_window | command.tile_change | column_job) begin
              state <= ACTIVE;
              requesting <= 1'b1;
              offering <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (request_done) begin
            requesting <= 1'b0;
          end
          if (job_taken) begin
            offering <= 1'b0;
          end
          if (job_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign job_end = (state == ACTIVE) & (request_done | ~requesting) & (job_taken | ~offering);
  assign job_issue = (state == SETUP) & (countdown == 4'd0) & (has_window | command.tile_change | column_job);
  assign job_offer = offering;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_job <= 1'b0;
    end else if ((state == IDLE) & (take_window | take_pending | take_columns)) begin
      column_job <= take_columns;
    end
  end

  // Track the column load of the current tile. A tile change starts it
  // again from the top, and a piece moves it on once the piece has left.
  always_ff @(posedge clk) begin
    if (reset) begin
      columns_pending <= 1'b0;
      column_piece <= 4'd0;
    end else if (job_issue & reload) begin
      columns_pending <= height_nonzero;
      column_piece <= 4'd0;
    end else if (job_end & column_job) begin
      columns_pending <= ~piece_final;
      column_piece <= column_piece + 4'd1;
    end
  end

  // size the next piece, 64 rows or what is left
  always_ff @(posedge clk) begin
    column_words_left <= {command.tile_height, 1'b0} - {column_piece, 3'd0};
    piece_final <= (column_words_left <= 7'd8);
    piece_rows <= (column_words_left <= 7'd8) ? {column_words_left, 3'd0} : 10'd64;
  end

  // Form the tile base over five cycles, one tile number bit a cycle. Each
  // step adds the two 14-bit halves apart and carries into the upper half on
  // the next step, so no cycle holds a 28-bit carry chain. The last step
  // folds the carry in.
  assign base_low_sum = {1'b0, tile_base[13:0]} + {1'b0, (tile_bits[0] ? pitch_shifted[13:0] : 14'd0)};

  always_ff @(posedge clk) begin
    if ((state == SETUP) & (countdown == 4'd7)) begin
      tile_base <= command.ref_base;
      pitch_shifted <= command.tile_pitch;
      tile_bits <= command.tile;
      base_carry <= 1'b0;
    end else if (state == SETUP) begin
      tile_base[13:0] <= base_low_sum[13:0];
      tile_base[27:14] <= tile_base[27:14] + (tile_bits[0] ? pitch_shifted[27:14] : 14'd0) + {13'd0, base_carry};
      base_carry <= base_low_sum[14];
      pitch_shifted <= {pitch_shifted[26:0], 1'b0};
      tile_bits <= {1'b0, tile_bits[4:1]};
    end
  end

  assign row_pitch = command.row_pitch;
  assign tile_width = command.tile_width;
  assign tile_height = command.tile_height;
  assign tile_change = reload;
  assign edge_select = command.edge_select;
  assign window_slot = command.window_slot;

  assign width_samples = {2'b00, command.tile_width, 4'd0};
  assign height_samples = {2'b00, command.tile_height, 4'd0};

  // The window geometry settles through four register stages while the
  // command is held, so no stage carries more than one add or compare.
  always_ff @(posedge clk) begin
    origin_x <= range_x(command);
    origin_y <= range_y(command);
  end

  always_ff @(posedge clk) begin
    word_x <= origin_x[10:4];
    for (int word = 0; word < 6; word++) begin
      word_column[word] <= {origin_x[11], origin_x[11:4]} + 9'(word);
    end
    window_near <= (origin_x >= -12'sd79)
                  & (origin_x <= $signed(width_samples))
                  & (origin_y >= -12'sd47)
                  & (origin_y <= $signed(height_samples));
    inside_first <= origin_y[11] ? 12'sd0 : origin_y;
    window_end <= origin_y + 12'sd48;
    above_count <= origin_y[11] ? (12'd0 - origin_y) : 12'd0;
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 6; word++) begin
      left_words[word] <= word_column[word][8];
      right_words[word] <= ~word_column[word][8] & (word_column[word][7:0] >= {2'b00, command.tile_width});
    end
    if (word_column[0][8]) begin
      piece_x <= 6'd0;
    end else if (word_column[0][7:0] >= {2'b00, command.tile_width}) begin
      piece_x <= command.tile_width - 6'd1;
    end else begin
      piece_x <= word_column[0][5:0];
    end
    if (word_column[5][8]) begin
      piece_last <= 6'd0;
    end else if (word_column[5][7:0] >= {2'b00, command.tile_width}) begin
      piece_last <= command.tile_width - 6'd1;
    end else begin
      piece_last <= word_column[5][5:0];
    end
    middle_any <= ~word_column[5][8]
                  & (word_column[0][8] | (word_column[0][7:0] < {2'b00, command.tile_width}))
                  & (command.tile_width != 6'd0);
    has_window <= window_near;
    rows_above <= (above_count > 12'd48) ? 6'd48 : above_count[5:0];
    inside_end <= (window_end > $signed(height_samples)) ? $signed(height_samples) : window_end;
    inside_first_late <= inside_first;
  end

  always_ff @(posedge clk) begin
    piece_beats <= piece_last - piece_x + 6'd1;
    if (inside_end > inside_first_late) begin
      rows_inside <= 6'(inside_end - inside_first_late);
    end else begin
      rows_inside <= 6'd0;
    end
    first_row <= inside_first_late[9:0];
    window_column_row <= {inside_first_late[9:3], 3'd0};
    column_end <= 10'(inside_end + 12'sd7) & 10'h3F8;
  end

  // choose the runs of the job
  assign width_nonzero = (command.tile_width != 6'd0);
  assign height_nonzero = (command.tile_height != 6'd0);
  assign inside_nonzero = (rows_inside != 6'd0);

  always_ff @(posedge clk) begin
    column_row <= column_job ? {column_piece, 6'd0} : window_column_row;
    column_rows <= column_job ? piece_rows : (column_end - window_column_row);
    below_any <= ({1'b0, rows_above} + {1'b0, rows_inside}) < 7'd48;
  end

  // A window that comes before its tile's columns are complete reads its
  // own column words first, as the window of the tile change does.
  assign window_job = has_window & ~column_job;
  assign reload = command.tile_change & ~column_job;
  assign own_columns = reload | columns_pending;

  always_comb begin
    request_enable[0] = reload & window_job & (rows_above != 6'd0) & width_nonzero;
    request_enable[1] = reload & window_job & below_any & width_nonzero;
    request_enable[2] = column_job | (own_columns & window_job & inside_nonzero & left_words[0]);
    request_enable[3] = column_job | (own_columns & window_job & inside_nonzero & right_words[5]);
    request_enable[4] = window_job & inside_nonzero & middle_any;
    request_enable[5] = reload & width_nonzero;
    request_enable[6] = reload & width_nonzero;
    receive_enable = request_enable;
    receive_enable[4] = window_job;
  end

endmodule
