// Group delay correction of the code phase in every dump record.
module delay_correction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         table_write,
  input  logic [5:0]   table_index,
  input  logic [31:0]  table_data,
  input  logic [5:0]   table_read_index,
  output logic         table_read_ready,
  output logic [31:0]  table_read_data,
  input  logic         record_valid,
  input  logic [255:0] record,
  input  logic [5:0]   record_table_index,
  input  logic         record_in_table,
  output logic         corrected_valid,
  output logic [255:0] corrected_record
);

  localparam int ENTRIES = 38;
  localparam logic [1:0] GLONASS = 2'd3;

  // DELAY TABLES

  // Every gate opens in reset and the common write data is forced to zero, which
  // clears the whole table.
  logic [ENTRIES-1:0][31:0] delay_table;
  logic [31:0]              table_write_data;

  assign table_write_data = rst_n ? table_data : 32'd0;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] entry_value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (table_write && table_index == 6'(e))),
      .test_enable (1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= table_write_data;
    end

    assign delay_table[e] = entry_value;
  end

  // STAGE 1: TABLE LOOKUP

  // Register reads of the table share the lookup in cycles without a record.
  logic [15:0] carrier_rate;
  logic        glonass;
  logic [5:0]  lookup_index;
  logic [31:0] entry;

  assign carrier_rate = record[215:200];
  assign glonass      = record[153:152] == GLONASS;
  assign lookup_index = record_valid ? record_table_index : table_read_index;

  always_comb begin
    entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry | ({32{lookup_index == 6'(e)}} & delay_table[e]);
    end
    if (record_valid && !record_in_table) begin
      entry = '0;
    end
  end

  assign table_read_ready = !record_valid;
  assign table_read_data  = entry;

  logic               s1_clk;
  logic               s1_valid;
  logic [255:0]       s1_record;
  logic signed [15:0] s1_slope;
  logic signed [15:0] s1_offset;
  logic [15:0]        s1_multiplier;
  logic               s1_glonass;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (!rst_n || record_valid),
    .test_enable (1'b0),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_record     <= record;
    s1_slope      <= entry[31:16];
    s1_offset     <= entry[15:0];
    s1_multiplier <= glonass ? carrier_rate : {3'b000, carrier_rate[12:0]};
    s1_glonass    <= glonass;
  end

  // STAGE 2: SLOPE PRODUCT HALVES

  // Both halves take the multiplier bytes as unsigned. A negative GLONASS carrier rate
  // is corrected by taking slope x 2^16 off the offset term, which forms beside the
  // products and keeps a signed byte out of the multiplier.
  logic signed [33:0] offset_term;
  logic               s2_clk;
  logic               s2_valid;
  logic [255:0]       s2_record;
  logic signed [23:0] s2_product_low;
  logic signed [23:0] s2_product_high;
  logic signed [33:0] s2_offset_term;
  logic               s2_glonass;

  assign offset_term = (s1_glonass ? (34'(s1_offset) <<< 16) : (34'(s1_offset) <<< 13))
                     - (s1_multiplier[15] ? (34'(s1_slope) <<< 16) : 34'sd0);

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (!rst_n || s1_valid),
    .test_enable (1'b0),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_record       <= s1_record;
    s2_product_low  <= s1_slope * $signed({1'b0, s1_multiplier[7:0]});
    s2_product_high <= s1_slope * $signed({1'b0, s1_multiplier[15:8]});
    s2_offset_term  <= offset_term;
    s2_glonass      <= s1_glonass;
  end

  // STAGE 3: DELAY SUM AND SATURATION

  // The offset joins the sum shifted up, so one right shift gives offset plus the
  // floor of the slope term. The bits below the shift only carry into the sum, and
  // the sum itself always fits 33 bits.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [33:0] delay_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0]        delay_wide;
  logic [15:0]        delay_saturated;

  assign delay_sum  = (34'(s2_product_high) <<< 8) + 34'(s2_product_low) + s2_offset_term;
  assign delay_wide = s2_glonass ? delay_sum[32:16] : delay_sum[29:13];

  always_comb begin
    if (delay_wide[16] != delay_wide[15]) begin
      delay_saturated = {delay_wide[16], {15{!delay_wide[16]}}};
    end else begin
      delay_saturated = delay_wide[15:0];
    end
  end

  logic               s3_clk;
  logic               s3_valid;
  logic [255:0]       s3_record;
  logic signed [15:0] s3_delay;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (!rst_n || s2_valid),
    .test_enable (1'b0),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_record <= s2_record;
    s3_delay  <= delay_saturated;
  end

  // STAGE 4: RATE PRODUCT HALVES

  logic [15:0]        code_rate;
  logic               s4_clk;
  logic               s4_valid;
  logic [255:0]       s4_record;
  logic signed [23:0] s4_product_low;
  logic signed [23:0] s4_product_high;

  assign code_rate = s3_record[199:184];

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (!rst_n || s3_valid),
    .test_enable (1'b0),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_record       <= s3_record;
    s4_product_low  <= s3_delay * $signed({1'b0, code_rate[7:0]});
    s4_product_high <= s3_delay * $signed({1'b0, code_rate[15:8]});
  end

  // STAGE 5: PHASE SUM

  // The phase enters shifted up by ten, so bits 9:0 of the sum are the fraction of
  // the correction and bits 34:10 are the phase plus its floor.
  logic signed [23:0] phase;
  logic               s5_clk;
  logic               s5_valid;
  logic [231:0]       s5_record;        // record without its code phase
  logic               s5_phase_odd;
  logic signed [34:0] s5_sum;

  assign phase = s4_record[183:160];

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (!rst_n || s4_valid),
    .test_enable (1'b0),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_record    <= {s4_record[255:184], s4_record[159:0]};
    s5_phase_odd <= s4_record[160];
    s5_sum       <= (35'(s4_product_high) <<< 8) + 35'(s4_product_low) + (35'(phase) <<< 10);
  end

  // STAGE 6: ROUNDING AND SATURATION

  // Ties go to the even correction. Its lowest bit is sum bit 10 with the phase's own
  // lowest bit taken out again.
  logic        round_up;
  logic [24:0] phase_wide;
  logic [23:0] phase_saturated;
  logic        s6_clk;

  assign round_up   = s5_sum[9] && (s5_sum[8:0] != 9'd0 || (s5_sum[10] ^ s5_phase_odd));
  assign phase_wide = s5_sum[34:10] + {24'd0, round_up};

  always_comb begin
    if (phase_wide[24] != phase_wide[23]) begin
      phase_saturated = {phase_wide[24], {23{!phase_wide[24]}}};
    end else begin
      phase_saturated = phase_wide[23:0];
    end
  end

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (!rst_n || s5_valid),
    .test_enable (1'b0),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    corrected_record <= {s5_record[231:160], phase_saturated, s5_record[159:0]};
  end

  // PIPELINE VALID

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid        <= 1'b0;
      s2_valid        <= 1'b0;
      s3_valid        <= 1'b0;
      s4_valid        <= 1'b0;
      s5_valid        <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      s1_valid        <= record_valid;
      s2_valid        <= s1_valid;
      s3_valid        <= s2_valid;
      s4_valid        <= s3_valid;
      s5_valid        <= s4_valid;
      corrected_valid <= s5_valid;
    end
  end

endmodule
