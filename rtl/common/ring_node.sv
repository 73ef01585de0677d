// Register ring node with its posted queue and the crossing into clk_core.
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [3:0]  node_id,
  input  logic [31:0] identity,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        core_request,
  output logic        core_write,
  output logic [14:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  // RING DOMAIN
  logic        core_in_reset;
  logic        queue_full;
  logic        queue_empty;
  logic        push;
  logic        push_write;
  logic [14:0] push_address;
  logic [31:0] push_data;
  logic        pop;
  logic [47:0] head_entry;
  logic        read_return;
  logic [31:0] read_return_data;

  ring_frame u_frame (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .node_id          (node_id),
    .identity         (identity),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_in_reset    (core_in_reset),
    .queue_full       (queue_full),
    .push             (push),
    .push_write       (push_write),
    .push_address     (push_address),
    .push_data        (push_data),
    .read_return      (read_return),
    .read_return_data (read_return_data)
  );

  ring_posted_queue #(
    .DEPTH (8),
    .WIDTH (48)
  ) u_queue (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .flush      (core_in_reset),
    .push       (push),
    .push_entry ({push_write, push_address, push_data}),
    .pop        (pop),
    .head_entry (head_entry),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  // CROSSING
  logic        transfer_request;
  logic        transfer_write;
  logic [14:0] transfer_address;
  logic [31:0] transfer_data;
  logic        transfer_acknowledge;
  logic [31:0] transfer_read_data;
  logic        core_up;

  ring_transfer u_transfer (
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .queue_empty          (queue_empty),
    .head_write           (head_entry[47]),
    .head_address         (head_entry[46:32]),
    .head_data            (head_entry[31:0]),
    .pop                  (pop),
    .transfer_request     (transfer_request),
    .transfer_write       (transfer_write),
    .transfer_address     (transfer_address),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_read_data   (transfer_read_data),
    .core_up              (core_up),
    .core_reset_seen      (core_in_reset),
    .read_return          (read_return),
    .read_return_data     (read_return_data)
  );

  // CORE DOMAIN
  ring_core_port u_core_port (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .transfer_request     (transfer_request),
    .transfer_write       (transfer_write),
    .transfer_address     (transfer_address),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .transfer_read_data   (transfer_read_data),
    .core_up              (core_up),
    .core_reset_seen      (core_in_reset),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_address         (core_address),
    .core_write_data      (core_write_data),
    .core_done            (core_done),
    .core_read_data       (core_read_data)
  );

endmodule
