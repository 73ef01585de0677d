// Dump buffer of 512 corrected records in two banks, read out into the record FIFO.
module dump_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [255:0] record,            // from a register, to both banks
  input  logic         dropped_clear,
  output logic [31:0]  dropped,
  output logic [9:0]   level,
  input  logic         fifo_full,
  output logic         fifo_write,
  output logic [255:0] fifo_data
);

  // POINTERS

  // Record i sits in bank i mod 2 at row i / 2.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       buffer_full;
  logic       accept;
  logic       drop;
  logic       read_start;

  assign buffer_full = level[9];
  assign accept      = record_valid && !buffer_full;
  assign drop        = record_valid && buffer_full;

  // A read waits for the FIFO write of the one before it, and it yields its bank to
  // a record being written, because the partitions are never stalled.
  assign read_start = level != 10'd0 && !fifo_full && !fifo_write
                    && !(accept && write_pointer[0] == read_pointer[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 9'd1;
      end
      level <= level + {9'd0, accept} - {9'd0, read_start};
    end
  end

  // BANKS

  logic [1:0][255:0] bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_row;

    assign bank_write = accept && write_pointer[0] == 1'(b);
    assign bank_read  = read_start && read_pointer[0] == 1'(b);
    assign bank_row   = bank_write ? write_pointer[8:1] : read_pointer[8:1];

    sram_256x256 u_bank (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_row),
      .write_data (record),
      .read_data  (bank_read_data[b])
    );
  end

  // FIFO TRANSFER

  logic read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= read_pointer[0];
    end
  end

  assign fifo_data = bank_read_data[read_bank];

  // DROP COUNT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_clear) begin
      dropped <= {31'd0, drop};
    end else if (drop && dropped != '1) begin
      dropped <= dropped + 32'd1;
    end
  end

endmodule
