// Complex mixer that moves the band to zero frequency at the ADC rate.
module adc_mixer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        adc_i,
  input  logic [2:0]        adc_q,
  input  logic [31:0]       freq,
  output logic signed [7:0] mixed_i,
  output logic signed [7:0] mixed_q
);

  // QUARTER-WAVE TABLE
  // round(13 cos(2 pi (k + 0.5) / 32)) for k = 0 to 7. The other entries of
  // the 32-entry cosine and sine follow by symmetry.

  function automatic logic signed [4:0] quarter_wave(input logic [2:0] offset);
    case (offset)
      3'd0: quarter_wave = 5'sd13;
      3'd1: quarter_wave = 5'sd12;
      3'd2: quarter_wave = 5'sd11;
      3'd3: quarter_wave = 5'sd10;
      3'd4: quarter_wave = 5'sd8;
      3'd5: quarter_wave = 5'sd6;
      3'd6: quarter_wave = 5'sd4;
      default: quarter_wave = 5'sd1;
    endcase
  endfunction

  // INPUT REGISTERS

  logic [2:0]  code_i;
  logic [2:0]  code_q;
  logic [31:0] step;
  logic        running;

  always_ff @(posedge clk) begin
    code_i <= adc_i;
    code_q <= adc_q;
    step <= freq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // PHASE ACCUMULATOR
  // The high half adds the low half's carry one clock later and starts one
  // clock later, so it always holds the phase of the code now registered.

  logic [15:0] phase_low;
  logic        low_carry;
  logic [15:0] step_high;
  logic [15:0] phase_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_low <= '0;
      low_carry <= 1'b0;
    end else begin
      {low_carry, phase_low} <= {1'b0, phase_low} + {1'b0, step[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    step_high <= step[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (running) begin
      phase_high <= phase_high + step_high + {15'b0, low_carry};
    end
  end

  // LEVELS AND TABLE
  // Code c stands for 2c - 7, which is {~c[2], c[1:0], 1} in two's complement.
  // The code registered during reset is not a sample, so its level is forced to 0.

  logic signed [3:0] level_i;
  logic signed [3:0] level_q;
  logic signed [4:0] cos_value;
  logic signed [4:0] sin_value;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      level_i <= '0;
      level_q <= '0;
    end else begin
      level_i <= {~code_i[2], code_i[1:0], 1'b1};
      level_q <= {~code_q[2], code_q[1:0], 1'b1};
    end
  end

  logic [1:0]        quadrant;
  logic [2:0]        offset;
  logic signed [4:0] cos_magnitude;
  logic signed [4:0] sin_magnitude;

  assign quadrant = phase_high[15:14];
  assign offset = phase_high[13:11];
  assign cos_magnitude = quarter_wave(quadrant[0] ? ~offset : offset);
  assign sin_magnitude = quarter_wave(quadrant[0] ? offset : ~offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cos_value <= '0;
      sin_value <= '0;
    end else begin
      cos_value <= (quadrant[0] ^ quadrant[1]) ? -cos_magnitude : cos_magnitude;
      sin_value <= quadrant[1] ? -sin_magnitude : sin_magnitude;
    end
  end

  // PRODUCTS

  logic signed [7:0] product_ic;
  logic signed [7:0] product_qs;
  logic signed [7:0] product_qc;
  logic signed [7:0] product_is;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= level_i * cos_value;
      product_qs <= level_q * sin_value;
      product_qc <= level_q * cos_value;
      product_is <= level_i * sin_value;
    end
  end

  // SUMS
  // At most 7 x 18 = 126 in magnitude, so 8 bits never overflow.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= product_ic + product_qs;
      mixed_q <= product_qc - product_is;
    end
  end

endmodule
