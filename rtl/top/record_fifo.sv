// Asynchronous FIFO of two whole records from clk_core to clk_nav.
module record_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,   // nav reset, released on write_clk
  input  logic         write_enable,
  input  logic [255:0] write_data,
  output logic         full,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_enable,
  output logic [255:0] read_data,
  output logic         empty
);

  logic [1:0][255:0] entries;
  logic [1:0]        write_binary;
  logic [1:0]        write_gray;
  logic [1:0]        read_binary;
  logic [1:0]        read_gray;
  logic [1:0]        read_gray_synced;
  logic [1:0]        write_gray_synced;

  // WRITE SIDE

  // Both pointers belong to the nav reset. A core reset leaves the queued records,
  // and the write side reports full while its own reset is asserted. Two entries
  // keep the AXI side busy at the record rates of the partitions.
  logic [1:0] write_binary_next;
  logic       push;

  assign full              = !write_rst_n || write_gray == ~read_gray_synced;
  assign push              = write_enable && !full;
  assign write_binary_next = write_binary + 2'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic         entry_clk;
    logic [255:0] entry_record;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (!write_rst_n || (push && write_binary[0] == 1'(e))),
      .test_enable (1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= write_data;
    end

    assign entries[e] = entry_record;
  end

  sync_2ff #(.WIDTH(2)) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // READ SIDE

  logic [1:0] read_binary_next;
  logic       pop;

  assign empty            = !read_rst_n || read_gray == write_gray_synced;
  assign pop              = read_enable && !empty;
  assign read_binary_next = read_binary + 2'd1;
  assign read_data        = entries[read_binary[0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(2)) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

endmodule
