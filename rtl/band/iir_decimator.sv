// Parallel-allpass lowpass by 3 at 450 Msps, I and Q sharing one datapath on alternate clocks.
module iir_decimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              output_enable,
  input  logic signed [9:0] combed,
  output logic signed [9:0] iir_sample,
  output logic              iir_saturated
);

  // Internal words carry two fraction bits, and their widths follow the L1 norms of the nodes.

  // INPUT DELAYS
  // One sample back is two clocks back, because I and Q alternate.

  logic signed [9:0] input_d1;
  logic signed [9:0] input_d2;
  logic signed [9:0] input_d3;
  logic signed [9:0] input_d4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_d1 <= '0;
      input_d2 <= '0;
      input_d3 <= '0;
      input_d4 <= '0;
    end else begin
      input_d1 <= combed;
      input_d2 <= input_d1;
      input_d3 <= input_d2;
      input_d4 <= input_d3;
    end
  end

  // FEEDFORWARD TERMS

  logic signed [12:0] top_forward;     // x[n-1] - x[n]/4
  logic signed [12:0] bottom_mixed;    // x[n]/2 - 3 x[n-1]/4
  logic signed [9:0]  bottom_oldest;   // x[n-2]
  logic signed [13:0] bottom_forward;  // sum of the three

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_forward <= '0;
      bottom_mixed <= '0;
      bottom_oldest <= '0;
      bottom_forward <= '0;
    end else begin
      top_forward <= (input_d2 <<< 2) - combed;
      bottom_mixed <= (combed <<< 1) - (input_d2 <<< 1) - input_d2;
      bottom_oldest <= input_d4;
      bottom_forward <= bottom_mixed + (bottom_oldest <<< 2);
    end
  end

  // TOP BRANCH
  // y0[n] = forward + round(y0[n-1] / 4), closing in two clocks.

  logic signed [12:0] top_state;
  logic signed [12:0] top_delayed;
  logic signed [12:0] top_aligned;
  logic signed [1:0]  top_round;

  assign top_round = {1'b0, top_delayed[1] & (top_delayed[0] | top_delayed[2])};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_state <= '0;
      top_delayed <= '0;
      top_aligned <= '0;
    end else begin
      top_state <= top_forward + (top_delayed >>> 2) + top_round;
      top_delayed <= top_state;
      top_aligned <= top_delayed;
    end
  end

  // BOTTOM BRANCH
  // y1[n] = forward - round(y1[n-2] / 2) + y1[n-1] - round(y1[n-1] / 4).
  // The one-sample term is formed in one clock and added in the next, so
  // the recursion closes in two clocks. The two-sample term has four.

  logic signed [13:0] bottom_state;
  logic signed [13:0] bottom_d1;
  logic signed [13:0] bottom_d2;
  logic signed [13:0] bottom_partial;
  logic signed [13:0] bottom_feedback;
  logic signed [1:0]  half_round;
  logic signed [1:0]  quarter_round;

  assign half_round = {1'b0, bottom_d2[0] & bottom_d2[1]};
  assign quarter_round = {1'b0, bottom_state[1] & (bottom_state[0] | bottom_state[2])};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bottom_state <= '0;
      bottom_d1 <= '0;
      bottom_d2 <= '0;
      bottom_partial <= '0;
      bottom_feedback <= '0;
    end else begin
      bottom_partial <= bottom_forward - (bottom_d2 >>> 1) - half_round;
      bottom_feedback <= bottom_state - (bottom_state >>> 2) - quarter_round;
      bottom_state <= bottom_partial + bottom_feedback;
      bottom_d1 <= bottom_state;
      bottom_d2 <= bottom_d1;
    end
  end

  // BRANCH SUM

  logic signed [13:0] branch_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_sum <= '0;
    end else begin
      branch_sum <= top_aligned + bottom_state;
    end
  end

  // OUTPUT
  // Half the sum, rounded to an integer and saturated, on the clocks of
  // samples 3i + 2 only.

  logic               output_clock;
  logic signed [1:0]  output_round;
  logic signed [13:0] rounded;
  logic               above;
  logic               below;

  assign output_round = {1'b0, branch_sum[2] & (branch_sum[1] | branch_sum[0] | branch_sum[3])};
  assign rounded = (branch_sum >>> 3) + output_round;
  assign above = rounded > 14'sd511;
  assign below = rounded < -14'sd512;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      iir_sample <= '0;
      iir_saturated <= 1'b0;
    end else begin
      iir_sample <= above ? 10'sd511 : (below ? -10'sd512 : rounded[9:0]);
      iir_saturated <= above || below;
    end
  end

endmodule
