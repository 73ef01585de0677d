// Read of one register field from a channel state or accumulator word.
module state_field_select (
  input  logic         accumulator,     // acc_ram layout, else nco_ram
  input  logic [3:0]   field,
  input  logic [255:0] word,
  output logic [31:0]  data
);

  // Bits 255:241 hold no field in either layout.
  logic unused_bits;

  assign unused_bits = ^word[255:241];

  always_comb begin
    data = 32'd0;
    if (accumulator) begin
      case (field)
        4'd0:    data[23:0] = word[23:0];
        4'd1:    data[23:0] = word[47:24];
        4'd2:    data[23:0] = word[71:48];
        4'd3:    data[23:0] = word[95:72];
        4'd4:    data[23:0] = word[119:96];
        4'd5:    data[23:0] = word[143:120];
        4'd6:    data[19:0] = word[163:144];
        4'd7:    data[19:0] = word[183:164];
        4'd8:    data[15:0] = word[199:184];
        4'd9:    data[17:0] = word[217:200];
        default: data = 32'd0;
      endcase
    end else begin
      case (field)
        4'd0:    data = word[31:0];
        4'd1:    data = word[63:32];
        4'd2:    data = word[95:64];
        4'd3:    data = word[127:96];
        4'd4:    data[19:0] = word[147:128];
        4'd5:    data[27:0] = word[175:148];
        4'd6:    data[27:0] = word[203:176];
        4'd7:    data[19:0] = word[223:204];
        4'd8:    data[15:0] = word[239:224];
        4'd9:    data[0] = word[240];
        default: data = 32'd0;
      endcase
    end
  end

endmodule
