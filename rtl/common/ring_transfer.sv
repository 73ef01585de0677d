// Ring side of the request and acknowledge handshake into clk_core.
module ring_transfer (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        queue_empty,
  input  logic        head_write,
  input  logic [14:0] head_address,
  input  logic [31:0] head_data,
  output logic        pop,
  output logic        transfer_request,
  output logic        transfer_write,
  output logic [14:0] transfer_address,
  output logic [31:0] transfer_data,
  input  logic        transfer_acknowledge,
  input  logic [31:0] transfer_read_data,
  input  logic        core_up,
  output logic        core_reset_seen,
  output logic        read_return,
  output logic [31:0] read_return_data
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_up_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .async_in (transfer_acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  // CORE RESET AS SEEN HERE
  // Set through a ring reset and until core_up has passed its synchronizer
  // again, so that no transfer starts before the acknowledge synchronizer
  // shows the core side's real level.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= !core_up_sync;
    end
  end

  // HANDSHAKE
  logic launch;
  logic complete;

  assign launch   = !transfer_request && !acknowledge_sync && !queue_empty && !core_reset_seen;
  assign complete = transfer_request && acknowledge_sync && !core_reset_seen;
  assign pop      = launch;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n || core_reset_seen) begin
      transfer_request <= 1'b0;
    end else if (launch) begin
      transfer_request <= 1'b1;
    end else if (complete) begin
      transfer_request <= 1'b0;
    end
  end

  // HELD ENTRY
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      transfer_write   <= head_write;
      transfer_address <= head_address;
      transfer_data    <= head_data;
    end
  end

  // READ RETURN
  assign read_return      = complete && !transfer_write;
  assign read_return_data = transfer_read_data;

endmodule
