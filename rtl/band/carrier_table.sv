// Carrier cosine and sine, indexed by the top four bits of the phase.
module carrier_table (
  input  logic [3:0]        index,
  output logic signed [3:0] cosine,
  output logic signed [3:0] sine
);

  // The entries are built from gates rather than read from a constant table, because
  // synthesis turns such a table into a ROM and pulls the register behind it into the
  // phase adder's cycle. The cosine is even about index 0 and odd about index 4, so
  // two folded index bits pick one of the magnitudes 7, 6, 4 and 1.
  function automatic logic signed [3:0] entry(input logic [3:0] position);
    logic [2:0] half_index;
    logic [1:0] quarter_index;
    logic [3:0] magnitude;
    half_index    = position[3] ? ~position[2:0] : position[2:0];
    quarter_index = half_index[2] ? ~half_index[1:0] : half_index[1:0];
    magnitude     = {1'b0, ~&quarter_index, ~quarter_index[1], ~^quarter_index};
    entry         = half_index[2] ? -magnitude : magnitude;
  endfunction

  // Sine lags cosine by a quarter cycle, four entries.
  logic [3:0] sine_index;

  assign sine_index = index - 4'd4;
  assign cosine     = entry(index);
  assign sine       = entry(sine_index);

endmodule
