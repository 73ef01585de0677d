// Gain shift with round half to even and saturation to the 6-bit output samples.
module output_scaler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       slot,
  input  logic [2:0]        gain_shift,
  input  logic signed [9:0] halfband_sample,
  input  logic [1:0]        halfband_events,
  output logic              sample_valid,
  output logic [5:0]        sample_i,
  output logic [5:0]        sample_q,
  output logic [2:0]        saturation_count
);

  // CLOCK GATES
  // The shift loads I and Q on clocks 8 and 9, the output pair on 9 and 10.

  logic shift_clock;
  logic output_clock;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (slot[7] || slot[8] || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (shift_clock)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (slot[8] || slot[9] || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (output_clock)
  );

  // SHIFT

  logic [2:0] gain;

  always_ff @(posedge clk) begin
    gain <= gain_shift;
  end

  logic              half_bit;
  logic              sticky_bits;
  logic signed [9:0] shifted;
  logic              round_up;
  logic [1:0]        shift_events;

  always_comb begin
    half_bit = 1'b0;
    sticky_bits = 1'b0;
    for (int b = 0; b < 7; b++) begin
      if (b + 1 == int'(gain)) begin
        half_bit = halfband_sample[b];
      end
      if (b + 1 < int'(gain)) begin
        sticky_bits = sticky_bits | halfband_sample[b];
      end
    end
  end

  always_ff @(posedge shift_clock) begin
    if (!rst_n) begin
      shifted <= '0;
      round_up <= 1'b0;
      shift_events <= '0;
    end else begin
      shifted <= halfband_sample >>> gain;
      round_up <= half_bit & (sticky_bits | halfband_sample[gain]);
      shift_events <= halfband_events;
    end
  end

  // SATURATION
  // The output pair turns over on I and Q, so after the Q clock the older
  // entry is I.

  logic signed [10:0] rounded;
  logic               above;
  logic               below;
  logic signed [5:0]  newest;
  logic signed [5:0]  older;

  assign rounded = shifted + signed'({1'b0, round_up});
  assign above = rounded > 11'sd31;
  assign below = rounded < -11'sd32;

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      newest <= '0;
      older <= '0;
    end else begin
      newest <= above ? 6'sd31 : (below ? -6'sd32 : rounded[5:0]);
      older <= newest;
    end
  end

  assign sample_i = older;
  assign sample_q = newest;

  // VALID AND EVENTS
  // The first two output clocks after reset carry no sample yet.

  logic [1:0] warm_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_up <= '0;
    end else if (slot[9] && warm_up != 2'd2) begin
      warm_up <= warm_up + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      saturation_count <= '0;
    end else begin
      sample_valid <= slot[9] && warm_up == 2'd2;
      saturation_count <= (slot[8] || slot[9]) ? ({1'b0, shift_events} + {2'b0, above || below}) : 3'd0;
    end
  end

endmodule
