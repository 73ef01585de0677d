// Correlator lanes with their adder trees and the per-job sums.
module correlator #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    job_start,
  input  logic [31:0]             carrier_phase,
  input  logic [31:0]             carrier_rate,
  input  logic [31:0]             code_fraction,
  input  logic [31:0]             code_rate,
  input  logic [15:0]             window,
  input  logic [3:0]              code_type,
  input  logic                    narrow,
  input  logic                    sample_valid,
  input  logic [LANES*6-1:0]      sample_i,
  input  logic [LANES*6-1:0]      sample_q,
  output logic                    result_valid,
  output logic signed [15:0]      early_i,
  output logic signed [15:0]      early_q,
  output logic signed [15:0]      prompt_i,
  output logic signed [15:0]      prompt_q,
  output logic signed [15:0]      late_i,
  output logic signed [15:0]      late_q
);

  localparam int GROUPS     = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int TERM       = 10;
  localparam int TREE       = 12;
  localparam int POSITION   = 36;

  // JOB CAPTURE

  logic [31:0] job_phase;
  logic [31:0] job_carrier_rate;
  logic [31:0] job_fraction;
  logic [31:0] job_code_rate;
  logic [15:0] job_window;
  logic [3:0]  job_code_type;
  logic        job_narrow;

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_phase        <= carrier_phase;
      job_carrier_rate <= carrier_rate;
      job_fraction     <= code_fraction;
      job_code_rate    <= code_rate;
      job_window       <= window;
      job_code_type    <= code_type;
      job_narrow       <= narrow;
    end
  end

  // LANE START

  // The lanes load in the cycle after the capture and use the captured rates until
  // the job's last group. At 4 lanes the step is a shift, and another lane count
  // would put an adder ahead of the step adders.
  logic start_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_load <= 1'b0;
    end else begin
      start_load <= job_start;
    end
  end

  logic [31:0]         phase_step;
  logic [POSITION-1:0] code_step;
  logic [POSITION-1:0] code_base;

  assign phase_step = job_carrier_rate * 32'(LANES);
  assign code_step  = POSITION'(job_code_rate) * POSITION'(LANES);

  // Positions start one chip before I0, so the late tap of sample 0 stays positive.
  assign code_base = {4'd1, job_fraction};

  // The taps and replicas are formed a cycle after the positions, so their job
  // settings are held past the next capture.
  logic [31:0] spacing;                 // 4 x rate fits, the rate being below 0.2 chip
  logic [15:0] lane_window;
  logic        invert_second_half;
  logic        zero_second_half;
  logic        zero_first_half;

  always_ff @(posedge clk) begin
    if (start_load) begin
      spacing            <= job_narrow ? job_code_rate << 1 : job_code_rate << 2;
      lane_window        <= job_window;
      invert_second_half <= job_code_type == 4'd7;
      zero_second_half   <= job_code_type == 4'd1;
      zero_first_half    <= job_code_type == 4'd2;
    end
  end

  // SAMPLE INPUT

  logic [LANES*6-1:0] input_i;
  logic [LANES*6-1:0] input_q;
  logic [LANES*6-1:0] aligned_i;
  logic [LANES*6-1:0] aligned_q;

  always_ff @(posedge clk) begin
    input_i   <= sample_i;
    input_q   <= sample_q;
    aligned_i <= input_i;
    aligned_q <= input_q;
  end

  // GROUP CONTROL

  logic [GROUP_BITS-1:0] group;
  logic                  group_first;
  logic                  group_last;

  assign group_first = sample_valid & start_load;
  assign group_last  = sample_valid & ~group_first & (group == GROUP_BITS'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else if (sample_valid) begin
      group <= group_first ? GROUP_BITS'(1) : group + 1'b1;
    end
  end

  // First and last flags from the sample input to the accumulators.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0] first_pipe;
  logic [DEPTH-1:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      first_pipe <= {first_pipe[DEPTH-2:0], group_first};
      last_pipe  <= {last_pipe[DEPTH-2:0], group_last};
    end
  end

  // LANES

  logic [LANES-1:0][5:0][TERM-1:0] lane_terms;
  logic [LANES-1:0][5:0]           lane_carries;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    // Lane l starts l rates on, taken as the largest power of two up to l plus the rest.
    localparam int LEADING   = l == 0 ? 0 : 1 << ($clog2(l + 1) - 1);
    localparam int REMAINDER = l - LEADING;

    logic [31:0]         phase_offset;
    logic [31:0]         phase_remainder;
    logic [POSITION-1:0] code_offset;
    logic [POSITION-1:0] code_remainder;

    assign phase_offset    = job_carrier_rate * 32'(LEADING);
    assign phase_remainder = job_carrier_rate * 32'(REMAINDER);
    assign code_offset     = POSITION'(job_code_rate) * POSITION'(LEADING);
    assign code_remainder  = POSITION'(job_code_rate) * POSITION'(REMAINDER);

    correlator_lane u_lane (
      .clk                (clk),
      .load               (start_load),
      .phase_base         (job_phase),
      .phase_offset       (phase_offset),
      .phase_remainder    (phase_remainder),
      .phase_step         (phase_step),
      .code_base          (code_base),
      .code_offset        (code_offset),
      .code_remainder     (code_remainder),
      .code_step          (code_step),
      .spacing            (spacing),
      .window             (lane_window),
      .invert_second_half (invert_second_half),
      .zero_second_half   (zero_second_half),
      .zero_first_half    (zero_first_half),
      .sample_i           (aligned_i[6*l+:6]),
      .sample_q           (aligned_q[6*l+:6]),
      .terms              (lane_terms[l]),
      .carries            (lane_carries[l])
    );
  end

  // ADDER TREES

  logic [5:0][TREE-1:0] tree_sum;

  for (genvar n = 0; n < 6; n++) begin : trees
    logic [LANES-1:0][TERM-1:0] operands;
    logic [LANES-1:0]           carries;
    logic signed [TREE-1:0]     sum;

    for (genvar l = 0; l < LANES; l++) begin : gather
      assign operands[l] = lane_terms[l][n];
      assign carries[l]  = lane_carries[l][n];
    end

    adder_tree #(
      .COUNT     (LANES),
      .WIDTH     (TERM),
      .SUM_WIDTH (TREE)
    ) u_tree (
      .operands (operands),
      .carries  (carries),
      .sum      (sum)
    );

    always_ff @(posedge clk) begin
      tree_sum[n] <= sum;
    end
  end

  // ACCUMULATORS

  logic [5:0][15:0] accumulator;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 6; n++) begin
      if (first_pipe[DEPTH-1]) begin
        accumulator[n] <= 16'(signed'(tree_sum[n]));
      end else begin
        accumulator[n] <= accumulator[n] + 16'(signed'(tree_sum[n]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_pipe[DEPTH-1];
    end
  end

  assign early_i  = accumulator[0];
  assign early_q  = accumulator[1];
  assign prompt_i = accumulator[2];
  assign prompt_q = accumulator[3];
  assign late_i   = accumulator[4];
  assign late_q   = accumulator[5];

endmodule
