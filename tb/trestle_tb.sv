// Self-checking testbench of the trestle top, driven by the case files of tests/cases.
module trestle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANDS = 4;

  // The partitions see their first ADC sample on this clk_core edge after
  // rst_core_n rises at the top: two reset synchronizer stages, the register
  // that drives the partitions' rst_core_n, and the partition's first edge.
  localparam int CORE_RELEASE_EDGES = 4;

  // Two registers in each ring node: the top's and the four partitions'.
  localparam int RING_STAGES = 10;

  `include "bench_common.svh"

  // DEVICE UNDER TEST

  realtime      nav_half = 1.0ns;
  logic         clk_nav = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_nav_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [2:0]   adc_i [BANDS];
  logic [2:0]   adc_q [BANDS];
  logic [63:0]  axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic         axis_tready = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  initial begin
    #(0.071ns);
    forever begin
      #(nav_half) clk_nav = ~clk_nav;
    end
  end

  trestle dut (
    .clk_core       (clk_core),
    .clk_nav        (clk_nav),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_nav_n      (rst_nav_n),
    .rst_ring_n     (rst_ring_n),
    .adc0_i         (adc_i[0]),
    .adc0_q         (adc_q[0]),
    .adc1_i         (adc_i[1]),
    .adc1_q         (adc_q[1]),
    .adc2_i         (adc_i[2]),
    .adc2_q         (adc_q[2]),
    .adc3_i         (adc_i[3]),
    .adc3_q         (adc_q[3]),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tready    (axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CORE RESET AND ADC STIMULUS

  bit core_running = 1'b0;
  int core_release_count = -1;

  initial begin
    for (int band = 0; band < BANDS; band++) begin
      adc_i[band] = 3'd3;
      adc_q[band] = 3'd4;
    end
  end

  always @(posedge clk_core) begin
    if (core_running) begin
      for (int band = 0; band < BANDS; band++) {adc_q[band], adc_i[band]} <= synth_step(band);
      core_count++;
    end else if (core_release_count >= 0) begin
      core_release_count++;
      if (core_release_count == CORE_RELEASE_EDGES - 1) begin
        for (int band = 0; band < BANDS; band++) begin
          synth_restart(band);
          {adc_q[band], adc_i[band]} <= synth_step(band);
        end
        core_running = 1'b1;
        core_count = -1;
        core_release_count = -1;
      end
    end
  end

  // RING RESET

  // The top's resets are asynchronous, so they are driven between edges by
  // level_reset and not from the frame process.
  task automatic level_ring_assert();
  endtask

  task automatic level_ring_release();
  endtask

  // AXI4-STREAM SINK

  int          tready_mode = 0;
  int          tready_probability = 256;
  int          axis_beat = 0;
  logic [63:0] axis_beats [4];
  bit          axis_stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;
  int          nav_reset_edges = -1;
  int          beat_target = -1;

  always @(posedge clk_nav) begin
    if (nav_reset_edges >= 0) begin
      nav_reset_edges++;
      if (nav_reset_edges >= 2 && axis_tvalid !== 1'b0) begin
        fail("axis_reset", "axis_tvalid high in nav reset or in the first cycle after it");
      end
      axis_beat = 0;
      axis_stalled = 1'b0;
    end else begin
      if (axis_stalled && (axis_tvalid !== 1'b1 || axis_tdata !== stalled_data || axis_tlast !== stalled_last)) begin
        fail("axis_hold", $sformatf("beat %0d changed while axis_tready was low", axis_beat));
      end
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        axis_beats[axis_beat] = axis_tdata;
        if (axis_tlast !== (axis_beat == 3)) begin
          fail("axis_last", $sformatf("axis_tlast %b on beat %0d", axis_tlast, axis_beat));
        end
        if (axis_beat == beat_target) begin
          tready_mode = 2;
          beat_target = -1;
        end
        axis_beat++;
        if (axis_beat == 4) begin
          check_record({axis_beats[3], axis_beats[2], axis_beats[1], axis_beats[0]}, -1);
          axis_beat = 0;
        end
      end
      axis_stalled = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
      stalled_data = axis_tdata;
      stalled_last = axis_tlast;
    end
    case (tready_mode)
      0: axis_tready <= 1'b1;
      1: axis_tready <= int'($urandom_range(255, 0)) < tready_probability;
      default: axis_tready <= 1'b0;
    endcase
  end

  // LEVEL OPERATIONS

  // Reset mask: bit 0 core, bit 1 ring, bit 2 nav. Resets are asserted and
  // released between clock edges. With bit 9 set, axis_tready rises in the
  // first clk_nav cycle after a core release. With c[31] set, a read of word
  // c[15:0] of node c[19:16] goes out in the first ring cycle after the
  // release, and its status must be one that d[3:0] accepts.
  task automatic level_reset(input logic [23:0] mask, input logic [31:0] hold, input logic [31:0] access,
                             input logic [31:0] accepted);
    logic [5:0] tag;
    int status;
    logic [15:0] data;
    while (ring_tx_queue.size() > 0 || ring_tx_step != 0) @(posedge clk_ring);
    if (mask[2]) begin
      @(negedge clk_nav);
      rst_nav_n = 1'b0;
      nav_reset_edges = 0;
    end
    if (mask[1]) begin
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      ring_port_in_reset = 1'b1;
      for (int t = 0; t < tag_limit; t++) ring_tag_busy[t] = 1'b0;
    end
    if (mask[0]) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_running = 1'b0;
      core_release_count = -1;
      core_count = -1000000;
    end
    if (mask[0]) begin
      repeat (hold) @(posedge clk_core);
    end else if (mask[1]) begin
      repeat (hold) @(posedge clk_ring);
    end else begin
      repeat (hold) @(posedge clk_nav);
    end
    if (mask[0]) begin
      @(negedge clk_core);
      rst_core_n = 1'b1;
      core_release_count = 0;
      if (mask[9]) tready_mode = 0;
    end
    if (mask[2]) begin
      @(negedge clk_nav);
      rst_nav_n = 1'b1;
      nav_reset_edges = 1;
      @(posedge clk_nav);
      @(negedge clk_nav);
      nav_reset_edges = -1;
    end
    if (mask[1]) begin
      // The first release waits until the ring has been idle in reset for
      // RING_STAGES cycles, which a hold counted in core clocks need not cover
      // at a slow ring clock.
      while (ring_flush_edges < RING_STAGES) @(posedge clk_ring);
      @(negedge clk_ring);
      rst_ring_n = 1'b1;
      ring_port_in_reset = 1'b0;
    end
    if (access[31]) begin
      tag = ring_take_tag();
      ring_send(tag, 4'h1, access[19:16], access[15:0], 16'd0);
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
    nav_half = real'(picoseconds) * 0.0005ns;
  endtask

  task automatic level_operation(input logic [7:0] op, input logic [23:0] a, input logic [31:0] b,
                                 input logic [31:0] c, input logic [31:0] d);
    logic [31:0] value;
    int missing;
    case (op)
      OP_RESET: level_reset(a, b, c, d);
      OP_TREADY: begin
        tready_mode = int'(a);
        tready_probability = int'(b);
      end
      OP_WAIT_BEAT: begin
        beat_target = int'(a);
        while (beat_target >= 0) @(posedge clk_nav);
      end
      OP_CODE_LATENCY: begin
        ring_read(4'd0, 16'h0014, value);
        $display("FIGURE code_latency %0d", value[3:0]);
        check_count++;
        if (value[31:4] != 0 || value[3:0] > 4'd7 || (a[0] && value[3:0] < 4'd4) || (a[1] && value[3:0] != 4'd7)) begin
          fail("code_latency", $sformatf("CODE_LATENCY reads %h", value));
        end
        ring_write(4'd0, 16'h0014, 32'd0);
      end
      OP_DROPPED: begin
        ring_read(4'd0, 16'h0010, value);
        check_count++;
        missing = phase_unreceived(record_phase);
        $display("%0d records dropped at the dump buffer, %0d expected records not received", value, missing);
        if (int'(value) != missing) begin
          fail("dropped", $sformatf("DROPPED reads %0d, %0d records were missing", value, missing));
        end
      end
      OP_WAIT_LEVEL: begin
        do begin
          repeat (16) @(posedge clk_ring);
          ring_read(4'd0, 16'h0012, value);
        end while (b == 0 ? value != 0 : int'(value) < int'(b));
      end
      default: fail("script", $sformatf("operation %h is not for this bench", op));
    endcase
  endtask

  // MAIN

  initial begin
    load_case("top");
    nav_half = 1.0ns;
    run_script();
  end

endmodule
