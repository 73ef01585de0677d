// Ping-pong buffer of two 64-sample chunks, written one sample at a time and read LANES samples a clock.
module chunk_buffer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [5:0]         sample_i,
  input  logic [5:0]         sample_q,
  input  logic               read_enable,
  input  logic               read_bank,
  input  logic [5:0]         read_group,
  output logic [LANES*6-1:0] read_i,
  output logic [LANES*6-1:0] read_q
);

  localparam int ENTRIES = 128;

  // WRITE ADDRESS
  // Bit 6 is the bank, the chunk number's bit 0.

  logic [6:0] write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (sample_valid) begin
      write_address <= write_address + 7'd1;
    end
  end

  // STORAGE
  // Each 12-bit entry has its own clock gate, so a write pulses one gated
  // clock instead of driving an enable multiplexer on every bit. Reset opens
  // every gate and so clears the buffer from the reset samples.

  wire [11:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clock;
    logic [11:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((sample_valid && write_address == 7'(e)) || !rst_n),
      .test_enable (1'b0),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {sample_q, sample_i};
    end

    assign entry[e] = stored;
  end

  // READ
  // Lane l of group g is sample g x LANES + l, and 0 past sample 63.

  logic               read_clock;
  logic [LANES*6-1:0] lane_i;
  logic [LANES*6-1:0] lane_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [8:0]  index;
      logic [11:0] value;
      index = 9'(read_group) * 9'(LANES) + 9'(l);
      value = (index < 9'd64) ? entry[{read_bank, index[5:0]}] : 12'd0;
      lane_i[l*6 +: 6] = value[5:0];
      lane_q[l*6 +: 6] = value[11:6];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_i <= '0;
      read_q <= '0;
    end else begin
      read_i <= lane_i;
      read_q <= lane_q;
    end
  end

endmodule
