// Tracking partition of one band: decimator, sequencer, correlator and register node.
module band (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic [1:0]   band_id,
  input  logic [2:0]   adc_i,
  input  logic [2:0]   adc_q,
  output logic         code_req_valid,
  output logic [17:0]  code_req_addr,
  input  logic         code_rsp_valid,
  input  logic [14:0]  code_rsp_chips,
  output logic         dump_valid,
  output logic [63:0]  dump_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LANES = 4;

  // INPUT REGISTERS
  // The core reset is registered once for each unit. The ADC codes pass one register
  // too, so that ADC sample 0 is still the pair present at the port on the first
  // clock that sees the release.
  logic       decimator_reset_n;
  logic       timing_reset_n;
  logic       sequencer_reset_n;
  logic       lanes_reset_n;
  logic       registers_reset_n;
  logic       node_core_reset_n;
  logic       node_ring_reset_n;
  logic [2:0] adc_i_held;
  logic [2:0] adc_q_held;

  always_ff @(posedge clk_core) begin
    decimator_reset_n <= rst_core_n;
    timing_reset_n <= rst_core_n;
    sequencer_reset_n <= rst_core_n;
    lanes_reset_n <= rst_core_n;
    registers_reset_n <= rst_core_n;
    node_core_reset_n <= rst_core_n;
    adc_i_held <= adc_i;
    adc_q_held <= adc_q;
  end

  always_ff @(posedge clk_ring) begin
    node_ring_reset_n <= rst_ring_n;
  end

  logic        code_rsp_held;
  logic [14:0] code_chips_held;

  always_ff @(posedge clk_core) begin
    if (!sequencer_reset_n) begin
      code_rsp_held <= 1'b0;
    end else begin
      code_rsp_held <= code_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    code_chips_held <= code_rsp_chips;
  end

  // REGISTER NODE
  logic        core_request;
  logic        core_write;
  logic [14:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;

  ring_node u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (node_ring_reset_n),
    .clk_core        (clk_core),
    .rst_core_n      (node_core_reset_n),
    .node_id         ({2'b00, band_id} + 4'd1),
    .identity        ({16'h0001, 14'd0, band_id}),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  // PARTITION REGISTERS
  logic [31:0] freq;
  logic [2:0]  gain_shift;
  logic [3:0]  slot_offset;
  logic [19:0] epoch_length;
  logic [47:0] channel_enable;
  logic [15:0] saturation_last;
  logic [23:0] chunk_number;
  logic        access_request;
  logic        access_write;
  logic [14:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  band_registers u_registers (
    .clk               (clk_core),
    .rst_n             (registers_reset_n),
    .band_id           (band_id),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_done         (core_done),
    .core_read_data    (core_read_data),
    .freq              (freq),
    .gain_shift        (gain_shift),
    .slot_offset       (slot_offset),
    .epoch_length      (epoch_length),
    .channel_enable    (channel_enable),
    .saturation_last   (saturation_last),
    .chunk_number      (chunk_number),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // DECIMATOR AND CHUNK BUFFER
  logic        sample_valid;
  logic [5:0]  sample_i;
  logic [5:0]  sample_q;
  logic [2:0]  saturation_count;
  logic        epoch_strobe;
  logic        chunk_done;

  decimator u_decimator (
    .clk              (clk_core),
    .rst_n            (decimator_reset_n),
    .adc_i            (adc_i_held),
    .adc_q            (adc_q_held),
    .freq             (freq),
    .gain_shift       (gain_shift),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .saturation_count (saturation_count)
  );

  band_timing u_timing (
    .clk              (clk_core),
    .rst_n            (timing_reset_n),
    .sample_valid     (sample_valid),
    .saturation_count (saturation_count),
    .epoch_length     (epoch_length),
    .epoch_strobe     (epoch_strobe),
    .chunk_done       (chunk_done),
    .chunk_number     (chunk_number),
    .saturation_last  (saturation_last)
  );

  logic                   buffer_read_enable;
  logic                   buffer_read_bank;
  logic [5:0]             buffer_read_group;
  logic [LANES*6-1:0]     lane_i;
  logic [LANES*6-1:0]     lane_q;

  chunk_buffer #(
    .LANES (LANES)
  ) u_chunk_buffer (
    .clk          (clk_core),
    .rst_n        (lanes_reset_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .read_enable  (buffer_read_enable),
    .read_bank    (buffer_read_bank),
    .read_group   (buffer_read_group),
    .read_i       (lane_i),
    .read_q       (lane_q)
  );

  // SEQUENCER
  logic        generator_start;
  logic [3:0]  generator_code_type;
  logic [27:0] generator_state;
  logic [27:0] generator_start_state;
  logic [19:0] generator_chip_index;
  logic [19:0] generator_code_length;
  logic [3:0]  generator_advance;
  logic        generator_done;
  logic [14:0] generator_chips;
  logic [27:0] generator_next_state;
  logic        job_start;
  logic [31:0] job_carrier_phase;
  logic [31:0] job_carrier_rate;
  logic [31:0] job_code_fraction;
  logic [31:0] job_code_rate;
  logic [15:0] job_window;
  logic [3:0]  job_code_type;
  logic        job_narrow;
  logic        job_sample_valid;
  logic        correlator_busy;
  logic        result_valid;
  logic [15:0] result_early_i;
  logic [15:0] result_early_q;
  logic [15:0] result_prompt_i;
  logic [15:0] result_prompt_q;
  logic [15:0] result_late_i;
  logic [15:0] result_late_q;
  logic        record_valid;
  logic [255:0] record;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk_core),
    .rst_n                 (sequencer_reset_n),
    .band_id               (band_id),
    .chunk_done            (chunk_done),
    .chunk_number          (chunk_number),
    .epoch_strobe          (epoch_strobe),
    .slot_offset           (slot_offset),
    .channel_enable        (channel_enable),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
    .generator_start       (generator_start),
    .generator_code_type   (generator_code_type),
    .generator_state       (generator_state),
    .generator_start_state (generator_start_state),
    .generator_chip_index  (generator_chip_index),
    .generator_code_length (generator_code_length),
    .generator_advance     (generator_advance),
    .generator_done        (generator_done),
    .generator_chips       (generator_chips),
    .generator_next_state  (generator_next_state),
    .code_req_valid        (code_req_valid),
    .code_req_addr         (code_req_addr),
    .code_rsp_valid        (code_rsp_held),
    .code_rsp_chips        (code_chips_held),
    .buffer_read_enable    (buffer_read_enable),
    .buffer_read_bank      (buffer_read_bank),
    .buffer_read_group     (buffer_read_group),
    .job_start             (job_start),
    .job_carrier_phase     (job_carrier_phase),
    .job_carrier_rate      (job_carrier_rate),
    .job_code_fraction     (job_code_fraction),
    .job_code_rate         (job_code_rate),
    .job_window            (job_window),
    .job_code_type         (job_code_type),
    .job_narrow            (job_narrow),
    .job_sample_valid      (job_sample_valid),
    .correlator_busy       (correlator_busy),
    .result_valid          (result_valid),
    .result_early_i        (result_early_i),
    .result_early_q        (result_early_q),
    .result_prompt_i       (result_prompt_i),
    .result_prompt_q       (result_prompt_q),
    .result_late_i         (result_late_i),
    .result_late_q         (result_late_q),
    .record_valid          (record_valid),
    .record                (record)
  );

  // CODE GENERATOR
  code_generator u_code_generator (
    .clk         (clk_core),
    .rst_n       (lanes_reset_n),
    .start       (generator_start),
    .code_type   (generator_code_type),
    .state       (generator_state),
    .start_state (generator_start_state),
    .chip_index  (generator_chip_index),
    .code_length (generator_code_length),
    .advance     (generator_advance),
    .done        (generator_done),
    .chips       (generator_chips),
    .next_state  (generator_next_state)
  );

  // CORRELATOR
  // The lanes idle in slots of stopped channels, so their clock is gated. The gate
  // is held open in reset and from job load until the result is taken.
  logic correlator_clock;

  clock_gate u_correlator_gate (
    .clk         (clk_core),
    .enable      (correlator_busy || !lanes_reset_n),
    .test_enable (1'b0),
    .gated_clk   (correlator_clock)
  );

  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (correlator_clock),
    .rst_n         (lanes_reset_n),
    .job_start     (job_start),
    .carrier_phase (job_carrier_phase),
    .carrier_rate  (job_carrier_rate),
    .code_fraction (job_code_fraction),
    .code_rate     (job_code_rate),
    .window        (job_window),
    .code_type     (job_code_type),
    .narrow        (job_narrow),
    .sample_valid  (job_sample_valid),
    .sample_i      (lane_i),
    .sample_q      (lane_q),
    .result_valid  (result_valid),
    .early_i       (result_early_i),
    .early_q       (result_early_q),
    .prompt_i      (result_prompt_i),
    .prompt_q      (result_prompt_q),
    .late_i        (result_late_i),
    .late_q        (result_late_q)
  );

  // DUMP
  dump_serializer u_dump (
    .clk          (clk_core),
    .rst_n        (sequencer_reset_n),
    .record_valid (record_valid),
    .record       (record),
    .dump_valid   (dump_valid),
    .dump_data    (dump_data)
  );

  // SCAN
  // Chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 9'd0;

endmodule
