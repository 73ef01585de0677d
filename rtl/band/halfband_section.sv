// First-order allpass section of the half-band, y[m] = u[m-1] + a (u[m] - y[m-1]), I and Q in turn.
module halfband_section #(
  parameter int INPUT_WIDTH      = 12,
  parameter int DIFFERENCE_WIDTH = 14,
  parameter int OUTPUT_WIDTH     = 14,
  parameter int HIGH_SHIFT       = 3,   // a x 64 = 2^HIGH +/- 2^MIDDLE + 2^LOW
  parameter int MIDDLE_SHIFT     = 0,
  parameter int MIDDLE_SIGN      = 0,
  parameter int LOW_SHIFT        = 0,
  parameter int LOW_SIGN         = 0
) (
  input  logic                           difference_clock,
  input  logic                           product_clock,
  input  logic                           total_clock,
  input  logic                           round_clock,
  input  logic                           rst_n,
  input  logic signed [INPUT_WIDTH-1:0]  section_input,
  output logic signed [OUTPUT_WIDTH-1:0] section_output
);

  localparam int TOTAL_WIDTH = DIFFERENCE_WIDTH + 7;

  // STATE
  // Each pair holds the last I and Q values, the newer entry being the
  // channel processed last.

  logic signed [INPUT_WIDTH-1:0]  input_newer;
  logic signed [INPUT_WIDTH-1:0]  input_older;
  logic signed [OUTPUT_WIDTH-1:0] output_newer;
  logic signed [OUTPUT_WIDTH-1:0] output_older;

  // DIFFERENCE
  // The input pair turns over on every difference clock, so its older entry
  // is always the channel now entering. The output pair does not, so a local
  // flag that toggles on the same clock picks Q on the second clock.

  logic signed [DIFFERENCE_WIDTH-1:0] difference;
  logic signed [INPUT_WIDTH-1:0]      previous_input;
  logic signed [OUTPUT_WIDTH-1:0]     previous_output;
  logic                               select_q;

  assign previous_output = select_q ? output_newer : output_older;

  always_ff @(posedge difference_clock) begin
    if (!rst_n) begin
      difference <= '0;
      previous_input <= '0;
      input_newer <= '0;
      input_older <= '0;
      select_q <= 1'b0;
    end else begin
      difference <= section_input - previous_output;
      previous_input <= input_older;
      input_newer <= section_input;
      input_older <= input_newer;
      select_q <= !select_q;
    end
  end

  // PRODUCT
  // The previous input joins the shift-add terms at weight 64, so the whole
  // section output is rounded once, as the model defines it.

  logic signed [TOTAL_WIDTH-1:0] difference_wide;
  logic signed [TOTAL_WIDTH-1:0] high_term;
  logic signed [TOTAL_WIDTH-1:0] middle_term;
  logic signed [TOTAL_WIDTH-1:0] low_term;
  logic signed [TOTAL_WIDTH-1:0] carried_input;
  logic signed [TOTAL_WIDTH-1:0] upper_part;
  logic signed [TOTAL_WIDTH-1:0] lower_part;

  assign difference_wide = difference;
  assign high_term = difference_wide <<< HIGH_SHIFT;
  assign middle_term = (MIDDLE_SIGN == 0) ? '0 : (difference_wide <<< MIDDLE_SHIFT);
  assign low_term = (LOW_SIGN == 0) ? '0 : (difference_wide <<< LOW_SHIFT);
  assign carried_input = TOTAL_WIDTH'(previous_input) <<< 6;

  always_ff @(posedge product_clock) begin
    if (!rst_n) begin
      upper_part <= '0;
      lower_part <= '0;
    end else begin
      upper_part <= (MIDDLE_SIGN < 0) ? (high_term - middle_term) : (high_term + middle_term);
      lower_part <= (LOW_SIGN < 0) ? (carried_input - low_term) : (carried_input + low_term);
    end
  end

  // TOTAL

  logic signed [TOTAL_WIDTH-1:0] total;

  always_ff @(posedge total_clock) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= upper_part + lower_part;
    end
  end

  // ROUNDING
  // Divide by 64 and round half to even.

  logic signed [1:0]              round_up;
  logic signed [TOTAL_WIDTH-7:0]  scaled;

  assign round_up = {1'b0, total[5] & ((|total[4:0]) | total[6])};
  assign scaled = total[TOTAL_WIDTH-1:6];

  always_ff @(posedge round_clock) begin
    if (!rst_n) begin
      output_newer <= '0;
      output_older <= '0;
    end else begin
      output_newer <= OUTPUT_WIDTH'(scaled + round_up);
      output_older <= output_newer;
    end
  end

  assign section_output = output_newer;

endmodule
