// One correlator lane, wiping carrier and code off one sample a clock.
module correlator_lane (
  input  logic                clk,
  input  logic                load,
  input  logic [31:0]         phase_base,
  input  logic [31:0]         phase_offset,
  input  logic [31:0]         phase_remainder,
  input  logic [31:0]         phase_step,
  input  logic [35:0]         code_base,
  input  logic [35:0]         code_offset,
  input  logic [35:0]         code_remainder,
  input  logic [35:0]         code_step,
  input  logic [31:0]         spacing,
  input  logic [15:0]         window,
  input  logic                invert_second_half,
  input  logic                zero_second_half,
  input  logic                zero_first_half,
  input  logic signed [5:0]   sample_i,
  input  logic signed [5:0]   sample_q,
  output logic [5:0][9:0]     terms,       // early I, early Q, prompt I, prompt Q, late I, late Q
  output logic [5:0]          carries
);

  // PHASE AND PROMPT POSITION

  // A load sends the lane's start value through the step adder as the base plus two
  // shifted rates, so that no multiplier sits ahead of the adder.
  logic [31:0] phase;
  logic [35:0] prompt;

  always_ff @(posedge clk) begin
    phase  <= (load ? phase_base : phase) + (load ? phase_offset : phase_step)
            + (load ? phase_remainder : '0);
    prompt <= (load ? code_base : prompt) + (load ? code_offset : code_step)
            + (load ? code_remainder : '0);
  end

  // EARLY AND LATE TAPS

  // The spacing is below one chip, so a tap lies in the prompt's window bit or the
  // one next to it. Only the carry and bit 31 of the low sum are needed, and the
  // comparisons give them without a full adder.
  logic [3:0]  index;
  logic        early_carry;
  logic        late_borrow;
  logic [15:0] window_above;
  logic [15:0] window_below;

  // Positions count from chip I0 - 1, so bits 35:32 are the window bit.
  assign index        = prompt[35:32];
  assign early_carry  = prompt[31:0] > ~spacing;
  assign late_borrow  = prompt[31:0] < spacing;
  assign window_above = window >> 1;
  assign window_below = window << 1;

  logic [2:0] chip;
  logic [2:0] half;

  assign chip[0] = early_carry ? window_above[index] : window[index];
  assign chip[1] = window[index];
  assign chip[2] = late_borrow ? window_below[index] : window[index];
  assign half[0] = prompt[31] ^ spacing[31] ^ (prompt[30:0] > ~spacing[30:0]);
  assign half[1] = prompt[31];
  assign half[2] = prompt[31] ^ spacing[31] ^ (prompt[30:0] < spacing[30:0]);

  logic [2:0] replica_negative;
  logic [2:0] replica_zero;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      replica_negative[t] = chip[t] ^ (invert_second_half & half[t]);
      replica_zero[t]     = half[t] ? zero_second_half : zero_first_half;
    end
  end

  // CARRIER TABLE

  logic signed [3:0] cosine;
  logic signed [3:0] sine;

  carrier_table u_carrier_table (
    .index  (phase[31:28]),
    .cosine (cosine),
    .sine   (sine)
  );

  // Each table value is split into a high part of 0, 4 or 8 and a low part of 0, 1
  // or 2, each with a sign, so the wipe-off adds four shifted samples and no product.
  typedef struct packed {
    logic eight;
    logic four;
    logic high_negative;
    logic two;
    logic one;
    logic low_negative;
  } recoded_t;

  function automatic recoded_t recode(input logic signed [3:0] value);
    logic negative;
    negative = value[3];
    recode   = '0;
    case (negative ? -value : value)
      4'sd7: begin
        recode.eight         = 1'b1;
        recode.high_negative = negative;
        recode.one           = 1'b1;
        recode.low_negative  = ~negative;
      end
      4'sd6: begin
        recode.four          = 1'b1;
        recode.high_negative = negative;
        recode.two           = 1'b1;
        recode.low_negative  = negative;
      end
      4'sd4: begin
        recode.four          = 1'b1;
        recode.high_negative = negative;
      end
      default: begin
        recode.one           = 1'b1;
        recode.low_negative  = negative;
      end
    endcase
  endfunction

  recoded_t   table_cosine;
  recoded_t   table_sine;
  logic [2:0] table_negative;
  logic [2:0] table_zero;

  always_ff @(posedge clk) begin
    table_cosine   <= recode(cosine);
    table_sine     <= recode(sine);
    table_negative <= replica_negative;
    table_zero     <= replica_zero;
  end

  // CARRIER WIPE-OFF

  // Negative parts enter as one's complements, and the sign bits add the missing ones.
  function automatic logic [9:0] scale(input logic signed [5:0] sample, input recoded_t factor);
    logic [9:0] high;
    logic [9:0] low;
    high  = factor.eight ? {sample[5], sample, 3'b000} :
            factor.four  ? {{2{sample[5]}}, sample, 2'b00} : '0;
    low   = factor.two ? {{3{sample[5]}}, sample, 1'b0} :
            factor.one ? {{4{sample[5]}}, sample} : '0;
    scale = (high ^ {10{factor.high_negative}}) + (low ^ {10{factor.low_negative}})
          + 10'(factor.high_negative) + 10'(factor.low_negative);
  endfunction

  function automatic recoded_t negate(input recoded_t factor);
    negate               = factor;
    negate.high_negative = (factor.eight | factor.four) & ~factor.high_negative;
    negate.low_negative  = (factor.two | factor.one) & ~factor.low_negative;
  endfunction

  logic [9:0] rotated_i;
  logic [9:0] rotated_q;

  assign rotated_i = scale(sample_i, table_cosine) + scale(sample_q, table_sine);
  assign rotated_q = scale(sample_q, table_cosine) + scale(sample_i, negate(table_sine));

  logic signed [9:0] wiped_i;
  logic signed [9:0] wiped_q;
  logic [2:0]        wiped_negative;
  logic [2:0]        wiped_zero;

  always_ff @(posedge clk) begin
    wiped_i        <= rotated_i;
    wiped_q        <= rotated_q;
    wiped_negative <= table_negative;
    wiped_zero     <= table_zero;
  end

  // TAP TERMS

  // A negative replica gives the one's complement here, and its carry adds the
  // missing one in the adder tree, to keep the increment off this path.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      terms[2 * t]       = wiped_zero[t] ? '0 : wiped_i ^ {10{wiped_negative[t]}};
      terms[2 * t + 1]   = wiped_zero[t] ? '0 : wiped_q ^ {10{wiped_negative[t]}};
      carries[2 * t]     = wiped_negative[t] & ~wiped_zero[t];
      carries[2 * t + 1] = wiped_negative[t] & ~wiped_zero[t];
    end
  end

endmodule
