// Sends each 256-bit record to the top as four beats, low beat first.
module dump_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [255:0] record,       // held for the three clocks after record_valid
  output logic         dump_valid,
  output logic [63:0]  dump_data
);

  logic       sending;
  logic [1:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      sending <= 1'b0;
      beat <= 2'd0;
    end else if (record_valid) begin
      dump_valid <= 1'b1;
      sending <= 1'b1;
      beat <= 2'd1;
    end else if (sending) begin
      dump_valid <= 1'b1;
      sending <= (beat != 2'd3);
      beat <= beat + 2'd1;
    end else begin
      dump_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      dump_data <= record[63:0];
    end else if (sending) begin
      dump_data <= record[64 * beat +: 64];
    end
  end

endmodule
