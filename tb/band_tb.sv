// Self-checking testbench of the band partition, driven by the case files of tests/cases.
module band_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANDS = 1;
  localparam int RING_STAGES = 2;

  `include "bench_common.svh"

  // DEVICE UNDER TEST

  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [1:0]   band_id = 2'd0;
  logic [2:0]   adc_i = 3'd3;
  logic [2:0]   adc_q = 3'd4;
  logic         code_req_valid;
  logic [17:0]  code_req_addr;
  logic         code_rsp_valid = 1'b0;
  logic [14:0]  code_rsp_chips = '0;
  logic         dump_valid;
  logic [63:0]  dump_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  band dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .band_id        (band_id),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .code_req_valid (code_req_valid),
    .code_req_addr  (code_req_addr),
    .code_rsp_valid (code_rsp_valid),
    .code_rsp_chips (code_rsp_chips),
    .dump_valid     (dump_valid),
    .dump_data      (dump_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CORE RESET AND ADC STIMULUS

  // Sample 0 is the pair captured on the first edge that sees rst_core_n high,
  // so the release and sample 0 are driven on the same edge.
  bit core_reset_request = 1'b0;
  bit core_release_request = 1'b0;
  bit core_running = 1'b0;
  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (core_reset_request) begin
      rst_core_n <= 1'b0;
      core_running = 1'b0;
      core_count = -1000000;
      core_reset_request = 1'b0;
      core_reset_edges = 0;
    end else if (core_release_request) begin
      rst_core_n <= 1'b1;
      synth_restart(0);
      {adc_q, adc_i} <= synth_step(0);
      core_running = 1'b1;
      core_count = -1;
      core_release_request = 1'b0;
    end else if (core_running) begin
      {adc_q, adc_i} <= synth_step(0);
      core_count++;
    end else begin
      core_reset_edges++;
    end
  end

  // Outputs are judged from the second edge of a reset until its release.
  always @(posedge clk_core) begin
    if (!core_running && core_reset_edges >= 2 && rst_core_n == 1'b0) begin
      if (dump_valid !== 1'b0 || code_req_valid !== 1'b0) begin
        fail("core_reset_outputs", $sformatf("dump_valid %b code_req_valid %b in reset", dump_valid,
             code_req_valid));
      end
    end
  end

  // RING RESET

  task automatic level_ring_assert();
    rst_ring_n <= 1'b0;
  endtask

  task automatic level_ring_release();
    rst_ring_n <= 1'b1;
  endtask

  // CODE WINDOW RESPONDER

  logic [127:0] code_memory [2048];
  int  code_latency_mode = 0;
  bit  code_pending = 1'b0;
  int  code_remaining = 0;
  logic [17:0] code_address;
  int  code_requests = 0;

  function automatic logic [14:0] code_window(input logic [17:0] address);
    logic [255:0] pair;
    logic [10:0] word;
    word = address[17:7];
    pair = {code_memory[word + 11'd1], code_memory[word]};
    return 15'(pair >> address[6:0]);
  endfunction

  always @(posedge clk_core) begin
    code_rsp_valid <= 1'b0;
    if (!core_running) begin
      code_pending = 1'b0;
    end else begin
      if (code_req_valid === 1'b1 && code_pending) begin
        fail("code_outstanding", $sformatf("request for %h while %h is outstanding", code_req_addr, code_address));
      end
      if (code_pending) begin
        code_remaining--;
        if (code_remaining == 0) begin
          code_rsp_valid <= 1'b1;
          code_rsp_chips <= code_window(code_address);
          code_pending = 1'b0;
        end
      end
      if (code_req_valid === 1'b1) begin
        code_pending = 1'b1;
        code_address = code_req_addr;
        code_requests++;
        code_remaining = (code_latency_mode == 0 ? $urandom_range(7, 4) : code_latency_mode) - 2;
      end
    end
  end

  // DUMP COLLECTION

  logic [63:0] beats [4];
  int beat_count = 0;

  always @(posedge clk_core) begin
    if (dump_valid === 1'b1 && core_running) begin
      beats[beat_count] = dump_data;
      beat_count++;
      if (beat_count == 4) begin
        check_record({beats[3], beats[2], beats[1], beats[0]}, int'(band_id));
        beat_count = 0;
      end
    end else begin
      if (beat_count != 0 && core_running) begin
        fail("dump_beats", $sformatf("record cut after %0d beats", beat_count));
      end
      beat_count = 0;
    end
  end

  // LEVEL OPERATIONS

  // Reset mask: bit 0 core, bit 1 ring. With bit 8 set, the ring reset cuts
  // a frame on the wire. With c[31] set, a read of word c[15:0] of node
  // c[19:16] goes out in the first ring cycle after the release, and its
  // status must be one that d[3:0] accepts.
  task automatic level_reset(input logic [23:0] mask, input logic [31:0] hold, input logic [31:0] access,
                             input logic [31:0] accepted);
    logic [5:0] tag;
    int status;
    logic [15:0] data;
    while (ring_tx_queue.size() > 0 || ring_tx_step != 0) @(posedge clk_ring);
    repeat (4) @(posedge clk_ring);
    if (mask[1] && mask[8]) begin
      tag = ring_take_tag();
      ring_send(tag, 4'h2, access[19:16], 16'h0010, 16'd0);
      while (ring_tx_step != 2) @(posedge clk_ring);
    end
    if (mask[1]) begin
      ring_assert_request = 1'b1;
      while (ring_assert_request) @(posedge clk_ring);
      for (int t = 0; t < tag_limit; t++) ring_tag_busy[t] = 1'b0;
    end
    if (mask[0]) begin
      core_reset_request = 1'b1;
      @(posedge clk_core);
    end
    if (mask[0]) begin
      repeat (hold) @(posedge clk_core);
      core_release_request = 1'b1;
      @(posedge clk_core);
    end else begin
      repeat (hold) @(posedge clk_ring);
    end
    if (access[31]) begin
      tag = ring_take_tag();
      ring_send(tag, 4'h1, access[19:16], access[15:0], 16'd0);
    end
    if (mask[1]) begin
      ring_release_request = 1'b1;
    end
    if (access[31]) begin
      ring_collect(tag, 4'h1, access[19:16], access[15:0], 16'd0, status, data);
      check_count++;
      $display("first access after reset mask %b: status %0d", mask[2:0], status);
      if (!status_accepted(status, accepted[7:0])) begin
        fail("first_access", $sformatf("read of node %0d address %h after reset: status %0d, accepted %b",
             access[19:16], access[15:0], status, accepted[3:0]));
      end
    end
  endtask

  task automatic level_nav_period(input int picoseconds);
  endtask

  task automatic level_script_end();
  endtask

  task automatic level_operation(input logic [7:0] op, input logic [23:0] a, input logic [31:0] b,
                                 input logic [31:0] c, input logic [31:0] d);
    case (op)
      OP_RESET: level_reset(a, b, c, d);
      OP_CODE_LATENCY: code_latency_mode = int'(a);
      default: fail("script", $sformatf("operation %h is not for this bench", op));
    endcase
  endtask

  // MAIN

  initial begin
    load_case("band");
    for (int word = 0; word < 2048; word++) code_memory[word] = '0;
    $readmemh({case_prefix, "_memory.hex"}, code_memory);
    band_id = script[0][97:96];
    run_script();
  end

endmodule
