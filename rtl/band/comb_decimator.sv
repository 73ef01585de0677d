// Second-order comb by 2, with I and Q leaving on alternate clocks.
module comb_decimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              select_q,
  input  logic signed [7:0] mixed_i,
  input  logic signed [7:0] mixed_q,
  output logic signed [9:0] combed
);

  // DELAYS
  // Q is summed one clock after I, so it needs one delay more.

  logic signed [7:0] mixed_i_d1;
  logic signed [7:0] mixed_i_d2;
  logic signed [7:0] mixed_q_d1;
  logic signed [7:0] mixed_q_d2;
  logic signed [7:0] mixed_q_d3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mixed_i_d1 <= '0;
      mixed_i_d2 <= '0;
      mixed_q_d1 <= '0;
      mixed_q_d2 <= '0;
      mixed_q_d3 <= '0;
    end else begin
      mixed_i_d1 <= mixed_i;
      mixed_i_d2 <= mixed_i_d1;
      mixed_q_d1 <= mixed_q;
      mixed_q_d2 <= mixed_q_d1;
      mixed_q_d3 <= mixed_q_d2;
    end
  end

  // SUMS
  // I leaves on even clocks, summed from v[2j+1], v[2j] and v[2j-1], and Q
  // on the odd clock after. Both sums are formed every clock, so the select
  // acts on the results only.

  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;

  assign sum_i = mixed_i + (mixed_i_d1 <<< 1) + mixed_i_d2;
  assign sum_q = mixed_q_d1 + (mixed_q_d2 <<< 1) + mixed_q_d3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combed <= '0;
    end else begin
      combed <= select_q ? sum_q : sum_i;
    end
  end

endmodule
