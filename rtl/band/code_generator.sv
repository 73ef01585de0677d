// LFSR code generator that steps two chips a clock to fill a job's code window.
module code_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  code_type,
  input  logic [27:0] state,
  input  logic [27:0] start_state,
  input  logic [19:0] chip_index,
  input  logic [19:0] code_length,
  input  logic [3:0]  advance,
  output logic        done,
  output logic [14:0] chips,
  output logic [27:0] next_state
);

  localparam logic [3:0] TYPE_CA      = 4'd0;
  localparam logic [3:0] TYPE_L2CM    = 4'd1;
  localparam logic [3:0] TYPE_L2CL    = 4'd2;
  localparam logic [3:0] TYPE_L5      = 4'd3;
  localparam logic [3:0] TYPE_E5A     = 4'd4;
  localparam logic [3:0] TYPE_B2A     = 4'd5;
  localparam logic [3:0] TYPE_GLONASS = 4'd6;

  // Feedback taps, stage 1 in the field's MSB
  localparam logic [9:0]  CA_G1_TAPS    = 10'h081;
  localparam logic [9:0]  CA_G2_TAPS    = 10'h197;
  localparam logic [12:0] L5_XA_TAPS    = 13'h001b;
  localparam logic [12:0] L5_XB_TAPS    = 13'h16e3;
  localparam logic [12:0] B2A_G1_TAPS   = 13'h1105;
  localparam logic [12:0] B2A_G2_TAPS   = 13'h0517;
  localparam logic [8:0]  GLONASS_TAPS  = 9'h011;
  localparam logic [26:0] L2C_FEEDBACK  = 27'h494953c;

  // Galileo taps, stage 1 in the field's LSB
  localparam logic [13:0] E5A_R1_TAPS   = 14'h20a1;
  localparam logic [13:0] E5A_R2_TAPS   = 14'h28d8;

  localparam logic [19:0] SHORT_CYCLE   = 20'd8190;
  localparam logic [2:0]  LAST_PAIR     = 3'd7;

  // REGISTER STEPS

  function automatic logic [9:0] shift10(input logic [9:0] value, input logic [9:0] taps);
    return {^(value & taps), value[9:1]};
  endfunction

  function automatic logic [12:0] shift13(input logic [12:0] value, input logic [12:0] taps);
    return {^(value & taps), value[12:1]};
  endfunction

  function automatic logic [8:0] shift9(input logic [8:0] value, input logic [8:0] taps);
    return {^(value & taps), value[8:1]};
  endfunction

  function automatic logic [13:0] shift14_left(input logic [13:0] value, input logic [13:0] taps);
    return {value[12:0], ^(value & taps)};
  endfunction

  function automatic logic [26:0] galois27(input logic [26:0] value);
    return {1'b0, value[26:1]} ^ (value[0] ? L2C_FEEDBACK : 27'd0);
  endfunction

  function automatic logic [27:0] step_state(input logic [3:0] kind, input logic [27:0] value);
    case (kind)
      TYPE_CA:
        return {4'd0, shift10(value[23:14], CA_G2_TAPS), 4'd0, shift10(value[9:0], CA_G1_TAPS)};
      TYPE_L2CM, TYPE_L2CL:
        return {1'b0, galois27(value[26:0])};
      TYPE_L5:
        return {1'b0, shift13(value[26:14], L5_XB_TAPS), 1'b0, shift13(value[12:0], L5_XA_TAPS)};
      TYPE_E5A:
        return {shift14_left(value[27:14], E5A_R2_TAPS), shift14_left(value[13:0], E5A_R1_TAPS)};
      TYPE_B2A:
        return {1'b0, shift13(value[26:14], B2A_G2_TAPS), 1'b0, shift13(value[12:0], B2A_G1_TAPS)};
      TYPE_GLONASS:
        return {19'd0, shift9(value[8:0], GLONASS_TAPS)};
      default:
        return value;
    endcase
  endfunction

  function automatic logic chip_of(input logic [3:0] kind, input logic [27:0] value);
    case (kind)
      TYPE_CA, TYPE_L5, TYPE_B2A:
        return value[0] ^ value[14];
      TYPE_L2CM, TYPE_L2CL:
        return value[0];
      TYPE_E5A:
        return value[13] ^ value[27];
      TYPE_GLONASS:
        return value[2];
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [27:0] restart_first(input logic [14:0] upper);
    return {upper, 13'h1fff};
  endfunction

  // JOB CAPTURE

  logic [3:0]  kind;
  logic [3:0]  advance_chips;
  logic [27:0] current;
  logic [27:0] reload;
  logic [19:0] index;
  logic [19:0] length;
  logic [19:0] last_index;
  logic [19:0] before_last;
  logic        setup;
  logic        running;
  logic [2:0]  pair;
  logic [15:0] window;

  always_ff @(posedge clk) begin
    if (start) begin
      kind <= code_type;
      advance_chips <= advance;
      reload <= start_state;
      length <= code_length;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      last_index <= length - 20'd1;
      before_last <= length - 20'd2;
    end
  end

  // TWO STEPS A CLOCK

  logic        short_type;
  logic        wrap_first;
  logic        wrap_second;
  logic        short_first;
  logic        short_second;
  logic [27:0] stepped_once;
  logic [27:0] stepped_twice;
  logic [27:0] shorted_once;
  logic [27:0] first_state;
  logic [27:0] second_state;
  logic [19:0] second_index;

  assign short_type = (kind == TYPE_L5) || (kind == TYPE_B2A);

  assign wrap_first = index == last_index;
  assign wrap_second = !wrap_first && index == before_last;
  assign short_first = short_type && !wrap_first && index == SHORT_CYCLE - 20'd1;
  assign short_second = short_type && !wrap_first && !wrap_second && index == SHORT_CYCLE - 20'd2;

  assign stepped_once = step_state(kind, current);
  assign stepped_twice = step_state(kind, stepped_once);
  assign shorted_once = restart_first(stepped_once[27:13]);

  always_comb begin
    if (wrap_first) begin
      first_state = reload;
    end else if (short_first) begin
      first_state = shorted_once;
    end else begin
      first_state = stepped_once;
    end
  end

  // The second step is taken from the registered state rather than from
  // first_state so that the wrap compare does not sit in series with it.
  always_comb begin
    if (wrap_second) begin
      second_state = reload;
    end else if (wrap_first) begin
      second_state = step_state(kind, reload);
    end else if (short_first) begin
      second_state = step_state(kind, shorted_once);
    end else if (short_second) begin
      second_state = restart_first(stepped_twice[27:13]);
    end else begin
      second_state = stepped_twice;
    end
  end

  always_comb begin
    if (wrap_first) begin
      second_index = 20'd1;
    end else if (wrap_second) begin
      second_index = 20'd0;
    end else begin
      second_index = index + 20'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current <= state;
      index <= chip_index;
    end else if (running) begin
      current <= second_state;
      index <= second_index;
    end
  end

  // WINDOW AND NEXT STATE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 16'd0;
    end else if (running) begin
      window <= {chip_of(kind, first_state), chip_of(kind, current), window[15:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= 28'd0;
    end else if (running && pair == advance_chips[3:1]) begin
      next_state <= advance_chips[0] ? first_state : current;
    end
  end

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      pair <= 3'd0;
    end else begin
      setup <= start;
      done <= running && !start && pair == LAST_PAIR;
      if (start) begin
        running <= 1'b0;
      end else if (setup) begin
        running <= 1'b1;
        pair <= 3'd0;
      end else if (running) begin
        running <= pair != LAST_PAIR;
        pair <= pair + 3'd1;
      end
    end
  end

  assign chips = window[14:0];

endmodule
