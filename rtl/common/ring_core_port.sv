// Core side of the ring handshake, presenting one access at a time on clk_core.
module ring_core_port (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        transfer_request,
  input  logic        transfer_write,
  input  logic [14:0] transfer_address,
  input  logic [31:0] transfer_data,
  output logic        transfer_acknowledge,
  output logic [31:0] transfer_read_data,
  output logic        core_up,
  input  logic        core_reset_seen,
  output logic        core_request,
  output logic        core_write,
  output logic [14:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  // SYNCHRONIZERS
  logic request_sync;
  logic reset_seen_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (transfer_request),
    .sync_out (request_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_reset_seen_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (core_reset_seen),
    .sync_out (reset_seen_sync)
  );

  // STATE
  typedef enum logic [2:0] {
    DOWN,
    IDLE,
    BUSY,
    DRAIN,
    ACKNOWLEDGE
  } port_state_t;

  port_state_t state;
  logic        capture;
  logic        leave_down;

  assign capture = (state == IDLE) && request_sync;

  // The port leaves DOWN only after the ring side has seen the reset and
  // dropped its request. Both synchronizers are cleared by the reset, so the
  // levels used here were sampled after the release, and an access queued
  // before a core reset, however short, is never performed after it.
  assign leave_down = reset_seen_sync && !request_sync;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= DOWN;
    end else begin
      case (state)
        DOWN: begin
          if (leave_down) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (core_done && request_sync) begin
            state <= ACKNOWLEDGE;
          end else if (core_done) begin
            state <= IDLE;
          end else if (!request_sync) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (core_done) begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= DOWN;
        end
      endcase
    end
  end

  // CROSSING FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_up              <= 1'b0;
      transfer_acknowledge <= 1'b0;
    end else begin
      core_up              <= (state != DOWN) || leave_down;
      transfer_acknowledge <= (state == BUSY && core_done && request_sync) ||
                              (state == ACKNOWLEDGE && request_sync);
    end
  end

  // CORE ACCESS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_request <= 1'b0;
    end else begin
      core_request <= capture;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      core_write      <= transfer_write;
      core_address    <= transfer_address;
      core_write_data <= transfer_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == BUSY && core_done) begin
      transfer_read_data <= core_read_data;
    end
  end

endmodule
