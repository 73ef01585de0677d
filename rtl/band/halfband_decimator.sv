// Allpass half-band by 2 at its 75 Msps output rate, I and Q sharing each section.
module halfband_decimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       slot,
  input  logic signed [9:0] iir_sample,
  input  logic              iir_saturated,
  output logic signed [9:0] halfband_sample,
  output logic [1:0]        halfband_events
);

  // Stage k loads I on clock 10 + k and Q on clock 11 + k of the 12-clock
  // sample period, each stage behind its own clock gate.
  localparam int STAGES = 10;
  localparam int FIRST_SLOT = 9;

  // CLOCK GATES

  logic [STAGES-1:0] stage_clock;
  logic              pair_clock;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot[(FIRST_SLOT + k) % 12] || slot[(FIRST_SLOT + k + 1) % 12] || !rst_n),
      .test_enable (1'b0),
      .gated_clk   (stage_clock[k])
    );
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (slot[2] || slot[3] || slot[8] || slot[9] || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (pair_clock)
  );

  // INPUT PAIR
  // The IIR output advances on the same clocks, so two steps behind it sits
  // sample 2m while it holds sample 2m + 1.

  logic signed [9:0] even_first;
  logic signed [9:0] even_sample;
  logic              even_first_saturated;
  logic              even_saturated;

  always_ff @(posedge pair_clock) begin
    if (!rst_n) begin
      even_first <= '0;
      even_sample <= '0;
      even_first_saturated <= 1'b0;
      even_saturated <= 1'b0;
    end else begin
      even_first <= iir_sample;
      even_sample <= even_first;
      even_first_saturated <= iir_saturated;
      even_saturated <= even_first_saturated;
    end
  end

  // TOP BRANCH
  // Odd samples, coefficients 1/64 and 42/64.

  logic signed [12:0] top_first;
  logic signed [13:0] top_second;

  halfband_section #(
    .INPUT_WIDTH      (12),
    .DIFFERENCE_WIDTH (14),
    .OUTPUT_WIDTH     (13),
    .HIGH_SHIFT       (0)
  ) u_top_first (
    .difference_clock (stage_clock[0]),
    .product_clock    (stage_clock[1]),
    .total_clock      (stage_clock[2]),
    .round_clock      (stage_clock[3]),
    .rst_n            (rst_n),
    .section_input    ({iir_sample, 2'b00}),
    .section_output   (top_first)
  );

  halfband_section #(
    .INPUT_WIDTH      (13),
    .DIFFERENCE_WIDTH (14),
    .OUTPUT_WIDTH     (14),
    .HIGH_SHIFT       (5),
    .MIDDLE_SHIFT     (3),
    .MIDDLE_SIGN      (1),
    .LOW_SHIFT        (1),
    .LOW_SIGN         (1)
  ) u_top_second (
    .difference_clock (stage_clock[4]),
    .product_clock    (stage_clock[5]),
    .total_clock      (stage_clock[6]),
    .round_clock      (stage_clock[7]),
    .rst_n            (rst_n),
    .section_input    (top_first),
    .section_output   (top_second)
  );

  // BOTTOM BRANCH
  // Even samples, coefficients 17/64 and 58/64.

  logic signed [12:0] bottom_first;
  logic signed [13:0] bottom_second;

  halfband_section #(
    .INPUT_WIDTH      (12),
    .DIFFERENCE_WIDTH (14),
    .OUTPUT_WIDTH     (13),
    .HIGH_SHIFT       (4),
    .LOW_SHIFT        (0),
    .LOW_SIGN         (1)
  ) u_bottom_first (
    .difference_clock (stage_clock[0]),
    .product_clock    (stage_clock[1]),
    .total_clock      (stage_clock[2]),
    .round_clock      (stage_clock[3]),
    .rst_n            (rst_n),
    .section_input    ({even_sample, 2'b00}),
    .section_output   (bottom_first)
  );

  halfband_section #(
    .INPUT_WIDTH      (13),
    .DIFFERENCE_WIDTH (14),
    .OUTPUT_WIDTH     (14),
    .HIGH_SHIFT       (6),
    .MIDDLE_SHIFT     (3),
    .MIDDLE_SIGN      (-1),
    .LOW_SHIFT        (1),
    .LOW_SIGN         (1)
  ) u_bottom_second (
    .difference_clock (stage_clock[4]),
    .product_clock    (stage_clock[5]),
    .total_clock      (stage_clock[6]),
    .round_clock      (stage_clock[7]),
    .rst_n            (rst_n),
    .section_input    (bottom_first),
    .section_output   (bottom_second)
  );

  // EVENT COUNT
  // The IIR saturations of samples 2m and 2m + 1 travel with the data, so
  // they reach the output with sample m.

  logic [1:0] first_events;

  always_ff @(posedge stage_clock[0]) begin
    if (!rst_n) begin
      first_events <= '0;
    end else begin
      first_events <= {1'b0, iir_saturated} + {1'b0, even_saturated};
    end
  end

  for (genvar k = 1; k < 8; k++) begin : g_event_stage
    logic [1:0] events;
    logic [1:0] previous_events;

    if (k == 1) begin : g_first
      assign previous_events = first_events;
    end else begin : g_next
      assign previous_events = g_event_stage[k-1].events;
    end

    always_ff @(posedge stage_clock[k]) begin
      if (!rst_n) begin
        events <= '0;
      end else begin
        events <= previous_events;
      end
    end
  end

  // BRANCH SUM

  logic signed [14:0] branch_sum;
  logic [1:0]         sum_events;

  always_ff @(posedge stage_clock[8]) begin
    if (!rst_n) begin
      branch_sum <= '0;
      sum_events <= '0;
    end else begin
      branch_sum <= top_second + bottom_second;
      sum_events <= g_event_stage[7].events;
    end
  end

  // OUTPUT
  // Half the sum, rounded to an integer and saturated.

  logic signed [1:0]  output_round;
  logic signed [14:0] rounded;
  logic               above;
  logic               below;

  assign output_round = {1'b0, branch_sum[2] & (branch_sum[1] | branch_sum[0] | branch_sum[3])};
  assign rounded = (branch_sum >>> 3) + output_round;
  assign above = rounded > 15'sd511;
  assign below = rounded < -15'sd512;

  always_ff @(posedge stage_clock[9]) begin
    if (!rst_n) begin
      halfband_sample <= '0;
      halfband_events <= '0;
    end else begin
      halfband_sample <= above ? 10'sd511 : (below ? -10'sd512 : rounded[9:0]);
      halfband_events <= sum_events + {1'b0, above || below};
    end
  end

endmodule
