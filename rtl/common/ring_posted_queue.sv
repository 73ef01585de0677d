// Posted queue of ring writes and read starts, in arrival order.
module ring_posted_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 48
) (
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head_entry,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign empty      = count == '0;
  assign full       = count == DEPTH[POINTER_BITS:0];
  assign head_entry = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
      case ({push && !full, pop && !empty})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // STORAGE
  always_ff @(posedge clk_ring) begin
    if (push && !full) begin
      entries[write_pointer] <= push_entry;
    end
  end

endmodule
