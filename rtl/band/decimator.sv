// ADC codes to 75 Msps complex samples: mixer, comb by 2, IIR by 3, half-band by 2 and gain shift.
module decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  adc_i,
  input  logic [2:0]  adc_q,
  input  logic [31:0] freq,
  input  logic [2:0]  gain_shift,
  output logic        sample_valid,
  output logic [5:0]  sample_i,
  output logic [5:0]  sample_q,
  output logic [2:0]  saturation_count
);

  // SAMPLE PERIOD
  // One-hot position in the 12-clock output period. Bit k is set on clocks
  // 12m + k after reset.

  logic [11:0] slot;
  logic        odd_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 12'b1000_0000_0000;
      odd_clock <= 1'b1;
    end else begin
      slot <= {slot[10:0], slot[11]};
      odd_clock <= !odd_clock;
    end
  end

  // STAGES

  logic signed [7:0] mixed_i;
  logic signed [7:0] mixed_q;
  logic signed [9:0] combed;
  logic signed [9:0] iir_sample;
  logic              iir_saturated;
  logic signed [9:0] halfband_sample;
  logic [1:0]        halfband_events;

  adc_mixer u_mixer (
    .clk     (clk),
    .rst_n   (rst_n),
    .adc_i   (adc_i),
    .adc_q   (adc_q),
    .freq    (freq),
    .mixed_i (mixed_i),
    .mixed_q (mixed_q)
  );

  comb_decimator u_comb (
    .clk      (clk),
    .rst_n    (rst_n),
    .select_q (odd_clock),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q),
    .combed   (combed)
  );

  iir_decimator u_iir (
    .clk           (clk),
    .rst_n         (rst_n),
    .output_enable (slot[2] | slot[3] | slot[8] | slot[9]),
    .combed        (combed),
    .iir_sample    (iir_sample),
    .iir_saturated (iir_saturated)
  );

  halfband_decimator u_halfband (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .iir_sample      (iir_sample),
    .iir_saturated   (iir_saturated),
    .halfband_sample (halfband_sample),
    .halfband_events (halfband_events)
  );

  output_scaler u_scaler (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .gain_shift       (gain_shift),
    .halfband_sample  (halfband_sample),
    .halfband_events  (halfband_events),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .saturation_count (saturation_count)
  );

endmodule
