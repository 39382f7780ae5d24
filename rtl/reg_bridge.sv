// Register port bridge

module reg_bridge #(
  parameter int COLUMNS = 16
) (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        reset,
  output logic        core_access,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  localparam logic [7:0] REVISION = 8'h01;

  logic [7:0]  revision;
  logic [31:0] identity;

  // hold each revision bit on a net of its own
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  assign identity = {16'h4D45, revision, 8'(COLUMNS)};

  typedef enum logic [1:0] {
    IDLE,
    TAKEN,
    CORE,
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;
  logic          request_seen;
  logic          held_write;
  logic [7:0]    held_addr;
  logic [31:0]   held_wdata;
  logic          core_request;
  logic          acknowledge_sync;

  logic          request_sync;
  logic          core_acknowledge;
  logic [31:0]   core_read_data;

  // sample the request, then take the access in the next cycle
  always_ff @(posedge cfg_clk) begin
    request_seen <= reg_req & ~cfg_reset;
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && request_seen) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // run the four-phase handshake on the configuration side
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      core_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= TAKEN;
          end
        end
        // A request dropped before its acknowledge, which only a reset can
        // cause, leaves the taken access unused. After a configuration reset
        // the core can still answer the request that was in its synchronizer,
        // so a new request also waits here until the acknowledge is low.
        TAKEN: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (held_addr == 8'h00) begin
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (!acknowledge_sync) begin
            core_request <= 1'b1;
            state <= CORE;
          end
        end
        CORE: begin
          if (acknowledge_sync) begin
            core_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // take the read data once the acknowledge is synchronized
  always_ff @(posedge cfg_clk) begin
    if (state == TAKEN && held_addr == 8'h00) begin
      reg_rdata <= identity;
    end else if (state == CORE && acknowledge_sync) begin
      reg_rdata <= core_read_data;
    end
  end

  bit_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  // core side: one access for each rising request
  bit_sync u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      core_access <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      core_access <= request_sync & ~core_acknowledge & ~core_access;
      if (core_access) begin
        core_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // The held access is stable while the synchronized request is high.
  always_ff @(posedge clk) begin
    if (request_sync && !core_acknowledge && !core_access) begin
      core_write <= held_write;
      core_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      core_read_data <= core_rdata;
    end
  end

endmodule
