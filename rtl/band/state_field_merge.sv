// Write of one register field into a channel state or accumulator word.
module state_field_merge #(
  parameter bit ACCUMULATOR = 1'b0       // acc_ram layout, else nco_ram
) (
  input  logic [9:0]   field_enable,     // one-hot field number
  input  logic [31:0]  data,
  input  logic [255:0] word_in,
  output logic [255:0] word_out
);

  always_comb begin
    word_out = word_in;
    if (ACCUMULATOR) begin
      for (int f = 0; f < 6; f++) begin
        if (field_enable[f]) begin
          word_out[24*f +: 24] = data[23:0];
        end
      end
      if (field_enable[6]) begin
        word_out[163:144] = data[19:0];
      end
      if (field_enable[7]) begin
        word_out[183:164] = data[19:0];
      end
      if (field_enable[8]) begin
        word_out[199:184] = data[15:0];
      end
      if (field_enable[9]) begin
        word_out[217:200] = data[17:0];
      end
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (field_enable[f]) begin
          word_out[32*f +: 32] = data;
        end
      end
      if (field_enable[4]) begin
        word_out[147:128] = data[19:0];
      end
      if (field_enable[5]) begin
        word_out[175:148] = data[27:0];
      end
      if (field_enable[6]) begin
        word_out[203:176] = data[27:0];
      end
      if (field_enable[7]) begin
        word_out[223:204] = data[19:0];
      end
      if (field_enable[8]) begin
        word_out[239:224] = data[15:0];
      end
      if (field_enable[9]) begin
        word_out[240] = data[0];
      end
    end
  end

endmodule
