// Delay table entry that applies to a dump record.
module delay_table_index (
  input  logic [1:0] constellation,
  input  logic [3:0] slot,
  input  logic [2:0] segment,        // carrier rate bits 15:13
  output logic [5:0] index,
  output logic       in_table
);

  // Entries 0 to 23 are the GPS, Galileo and BeiDou segments, 24 to 37 the GLONASS
  // slots -7 to +6. Slot +7 points past the table and reads zero, while slot -8 would
  // land on a BeiDou entry and is caught here.
  localparam logic [1:0] GLONASS = 2'd3;
  localparam logic [5:0] GLONASS_SLOT_ZERO = 6'd31;

  logic glonass;

  assign glonass  = constellation == GLONASS;
  assign index    = glonass ? GLONASS_SLOT_ZERO + {{2{slot[3]}}, slot} : {1'b0, constellation, segment};
  assign in_table = !glonass || slot != 4'b1000;

endmodule
