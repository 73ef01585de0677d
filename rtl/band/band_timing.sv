// Epoch and chunk counters of the output samples, and the saturation count of each epoch.
module band_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [2:0]  saturation_count,
  input  logic [19:0] epoch_length,
  output logic        epoch_strobe,
  output logic        chunk_done,
  output logic [23:0] chunk_number,
  output logic [15:0] saturation_last
);

  // EPOCH COUNTER
  // The end test is registered. Samples are 12 clocks apart, so it has
  // settled before the next one comes. A length of 0 acts as 1.

  logic [19:0] epoch_sample;  // position of the next sample in its epoch
  logic        epoch_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_sample <= '0;
    end else if (sample_valid) begin
      epoch_sample <= epoch_last ? 20'd0 : epoch_sample + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_last <= 1'b0;
    end else begin
      epoch_last <= {1'b0, epoch_sample} + 21'd1 >= {1'b0, epoch_length};
    end
  end

  assign epoch_strobe = sample_valid & epoch_last;

  // CHUNK COUNTER

  logic [5:0] chunk_sample;
  logic       chunk_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_sample <= '0;
    end else if (sample_valid) begin
      chunk_sample <= chunk_sample + 6'd1;
    end
  end

  assign chunk_done = sample_valid & (chunk_sample == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_number <= '0;
      chunk_seen <= 1'b0;
    end else if (chunk_done) begin
      chunk_number <= chunk_seen ? chunk_number + 24'd1 : 24'd0;
      chunk_seen <= 1'b1;
    end
  end

  // SATURATION COUNT
  // Events shown in the strobe clock still belong to the epoch that ends.

  logic [15:0] epoch_events;
  logic [16:0] events_sum;
  logic [15:0] events_capped;

  assign events_sum = {1'b0, epoch_events} + {14'b0, saturation_count};
  assign events_capped = events_sum[16] ? 16'hFFFF : events_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_events <= '0;
      saturation_last <= '0;
    end else if (epoch_strobe) begin
      epoch_events <= '0;
      saturation_last <= events_capped;
    end else begin
      epoch_events <= events_capped;
    end
  end

endmodule
