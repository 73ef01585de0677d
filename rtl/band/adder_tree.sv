// Sum of signed lane terms and their carry-in bits.
module adder_tree #(
  parameter int COUNT     = 4,
  parameter int WIDTH     = 10,
  parameter int SUM_WIDTH = 12
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  input  logic [COUNT-1:0]            carries,
  output logic signed [SUM_WIDTH-1:0] sum
);

  always_comb begin
    sum = '0;
    for (int i = 0; i < COUNT; i++) begin
      sum = sum + SUM_WIDTH'(signed'(operands[i])) + SUM_WIDTH'(carries[i]);
    end
  end

endmodule
