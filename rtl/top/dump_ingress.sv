// Ingress registers that gather each partition's record beats and pass one record a cycle on.
module dump_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       dump_valid,
  input  logic [3:0][63:0] dump_data,
  output logic             record_valid,
  output logic [255:0]     record,
  output logic [5:0]       record_table_index,
  output logic             record_in_table
);

  // RECORD ASSEMBLY

  // A finished record waits at most three cycles for its grant, while the next record
  // of the same partition needs four beats, so beats 0 to 2 gather apart from the
  // holding register. The gather registers are the top's input registers of the link.
  logic [3:0][1:0]   beat_count;
  logic [3:0]        holding_valid;
  logic [3:0]        grant;
  logic [3:0][255:0] holding;
  logic [3:0][5:0]   holding_index;
  logic [3:0]        holding_in_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count    <= '0;
      holding_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (dump_valid[b]) begin
          beat_count[b] <= beat_count[b] + 2'd1;
        end
        if (dump_valid[b] && beat_count[b] == 2'd3) begin
          holding_valid[b] <= 1'b1;
        end else if (grant[b]) begin
          holding_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_band
    logic [2:0][63:0] gathered;
    logic             holding_clk;
    logic [255:0]     holding_record;
    logic [5:0]       table_index;
    logic             in_table;
    logic [5:0]       holding_table_index;
    logic             holding_table_flag;

    for (genvar beat = 0; beat < 3; beat++) begin : gen_beat
      logic        beat_clk;
      logic [63:0] beat_word;

      clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (!rst_n || (dump_valid[b] && beat_count[b] == 2'(beat))),
        .test_enable (1'b0),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_word <= dump_data[b];
      end

      assign gathered[beat] = beat_word;
    end

    clock_gate u_holding_gate (
      .clk         (clk),
      .enable      (!rst_n || (dump_valid[b] && beat_count[b] == 2'd3)),
      .test_enable (1'b0),
      .gated_clk   (holding_clk)
    );

    // The delay table entry is found while the record completes, which keeps the
    // lookup short behind the round-robin select.
    delay_table_index u_table_index (
      .constellation (gathered[2][25:24]),
      .slot          (gathered[2][29:26]),
      .segment       (dump_data[b][23:21]),
      .index         (table_index),
      .in_table      (in_table)
    );

    always_ff @(posedge holding_clk) begin
      holding_record      <= {dump_data[b], gathered};
      holding_table_index <= table_index;
      holding_table_flag  <= in_table;
    end

    assign holding[b]          = holding_record;
    assign holding_index[b]    = holding_table_index;
    assign holding_in_table[b] = holding_table_flag;
  end

  // ROUND ROBIN

  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic [1:0] candidate;

  always_comb begin
    grant       = '0;
    grant_index = last_grant;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (holding_valid[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (record_valid) begin
      last_grant <= grant_index;
    end
  end

  always_comb begin
    record             = '0;
    record_table_index = '0;
    record_in_table    = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (grant[b]) begin
        record             = record | holding[b];
        record_table_index = record_table_index | holding_index[b];
        record_in_table    = record_in_table | holding_in_table[b];
      end
    end
  end

  assign record_valid = holding_valid != '0;

endmodule
