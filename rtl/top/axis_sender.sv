// AXI4-Stream sender of one four-beat packet for each record.
module axis_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_ready,
  input  logic [255:0] record,
  output logic         record_taken,
  output logic [63:0]  axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  input  logic         axis_tready
);

  // The record leaves the FIFO when its last beat enters the output register, which
  // then holds that beat until the sink takes it.
  logic [1:0] beat;
  logic       load;

  assign load         = (!axis_tvalid || axis_tready) && record_ready;
  assign record_taken = load && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
      beat        <= '0;
    end else if (!axis_tvalid || axis_tready) begin
      axis_tvalid <= record_ready;
      if (record_ready) begin
        axis_tlast <= beat == 2'd3;
        beat       <= beat + 2'd1;
      end
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (!rst_n || load),
    .test_enable (1'b0),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    axis_tdata <= record[64 * beat +: 64];
  end

endmodule
