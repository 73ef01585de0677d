// Four-state bench that looks for unknown control outputs of band or trestle after reset.
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP = 1'b0;             // trestle when set, else band
  parameter real CORE_PERIOD = 1.111;
  parameter real NAV_PERIOD = 2.0;
  parameter real RING_PERIOD = 20.0;
  parameter int HOLD_CYCLES = 16;       // clk_ring cycles of the first reset
  parameter int RECORD_CYCLES = 4000;   // clk_core cycles allowed for the records after the last write
  parameter int RESET_CYCLES = 200;     // clk_core cycles after each reset alone
  parameter logic [1:0] BAND_ID = 2'd1;

  // CLOCKS
  // The three clocks start out of phase, so that no edges meet by accident.
  logic clk_core = 1'b0;
  logic clk_nav = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(NAV_PERIOD / 2.0) clk_nav = ~clk_nav;
  end

  initial begin
    #0.71;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // INPUTS
  logic        rst_core_n = 1'b0;
  logic        rst_nav_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [2:0]  adc_i = 3'd0;
  logic [2:0]  adc_q = 3'd7;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  logic        axis_tready = 1'b1;
  logic        code_rsp_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = 10'd0;

  // The self-test holds the ring input unknown.
  bit   unknown_ring_in_valid;
  logic ring_in_valid_pin;

  initial begin
    unknown_ring_in_valid = $test$plusargs("unknown_ring_in_valid");
  end

  assign ring_in_valid_pin = unknown_ring_in_valid ? 1'bx : ring_in_valid;

  // ADC codes change on every clock, so the datapath is not idle.
  always @(posedge clk_core) begin
    adc_i <= adc_i + 3'd3;
    adc_q <= adc_q - 3'd1;
  end

  // OUTPUTS
  logic        code_req_valid;
  logic [17:0] code_req_addr;
  logic        dump_valid;
  logic [63:0] dump_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [9:0]  scan_out;
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;

  // DEVICE UNDER TEST
  if (TOP) begin : top_level
    trestle dut (
      .clk_core       (clk_core),
      .clk_nav        (clk_nav),
      .clk_ring       (clk_ring),
      .rst_core_n     (rst_core_n),
      .rst_nav_n      (rst_nav_n),
      .rst_ring_n     (rst_ring_n),
      .adc0_i         (adc_i),
      .adc0_q         (adc_q),
      .adc1_i         (adc_q),
      .adc1_q         (adc_i),
      .adc2_i         (~adc_i),
      .adc2_q         (adc_q),
      .adc3_i         (adc_i),
      .adc3_q         (~adc_q),
      .axis_tdata     (axis_tdata),
      .axis_tvalid    (axis_tvalid),
      .axis_tlast     (axis_tlast),
      .axis_tready    (axis_tready),
      .ring_in_valid  (ring_in_valid_pin),
      .ring_in_data   (ring_in_data),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );

    assign code_req_valid = 1'b0;
    assign code_req_addr = '0;
    assign dump_valid = 1'b0;
    assign dump_data = '0;
  end else begin : band_level
    band dut (
      .clk_core       (clk_core),
      .clk_ring       (clk_ring),
      .rst_core_n     (rst_core_n),
      .rst_ring_n     (rst_ring_n),
      .band_id        (BAND_ID),
      .adc_i          (adc_i),
      .adc_q          (adc_q),
      .code_req_valid (code_req_valid),
      .code_req_addr  (code_req_addr),
      .code_rsp_valid (code_rsp_valid),
      .code_rsp_chips (15'h25C3),
      .dump_valid     (dump_valid),
      .dump_data      (dump_data),
      .ring_in_valid  (ring_in_valid_pin),
      .ring_in_data   (ring_in_data),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_en        (scan_en),
      .scan_in        (scan_in[8:0]),
      .scan_out       (scan_out[8:0])
    );

    assign scan_out[9] = 1'b0;
    assign axis_tdata = '0;
    assign axis_tvalid = 1'b0;
    assign axis_tlast = 1'b0;
  end

  // CODE WINDOW ANSWER
  // A request of the partition alone is answered four clocks later.
  logic [3:0] code_pending = 4'd0;

  always @(posedge clk_core) begin
    code_pending <= {code_pending[2:0], code_req_valid === 1'b1};
    code_rsp_valid <= code_pending[3];
  end

  // CHECKS
  localparam int CODE_REQ_VALID = 0;
  localparam int DUMP_VALID = 1;
  localparam int RING_OUT_VALID = 2;
  localparam int SCAN_OUT = 3;
  localparam int AXIS_TVALID = 4;
  localparam int AXIS_TLAST = 5;
  localparam int CODE_REQ_ADDR = 6;
  localparam int DUMP_DATA = 7;
  localparam int RING_OUT_DATA = 8;
  localparam int AXIS_TDATA = 9;
  localparam int OUTPUTS = 10;

  bit     checking = 1'b0;
  int     unknown_count = 0;
  int     unknown_by_output [OUTPUTS];
  longint control_samples = 0;
  int     code_beats = 0;
  int     dump_beats = 0;
  int     ring_beats = 0;
  int     axis_beats = 0;

  function automatic string output_name(input int which);
    case (which)
      CODE_REQ_VALID: return "code_req_valid";
      DUMP_VALID: return "dump_valid";
      RING_OUT_VALID: return "ring_out_valid";
      SCAN_OUT: return "scan_out";
      AXIS_TVALID: return "axis_tvalid";
      AXIS_TLAST: return "axis_tlast";
      CODE_REQ_ADDR: return "code_req_addr";
      DUMP_DATA: return "dump_data";
      RING_OUT_DATA: return "ring_out_data";
      default: return "axis_tdata";
    endcase
  endfunction

  function automatic void report_unknown(input int which, input logic [63:0] value);
    unknown_count++;
    unknown_by_output[which]++;
    if (unknown_by_output[which] <= 5) begin
      $display("UNKNOWN %s = %h at %0.3f ns", output_name(which), value, $realtime);
    end
  endfunction

  task automatic check_control();
    control_samples++;
    if (!TOP) begin
      if ($isunknown(code_req_valid)) report_unknown(CODE_REQ_VALID, 64'(code_req_valid));
      if ($isunknown(dump_valid)) report_unknown(DUMP_VALID, 64'(dump_valid));
      if ($isunknown(scan_out[8:0])) report_unknown(SCAN_OUT, 64'(scan_out[8:0]));
    end else begin
      if ($isunknown(axis_tvalid)) report_unknown(AXIS_TVALID, 64'(axis_tvalid));
      if ($isunknown(axis_tlast)) report_unknown(AXIS_TLAST, 64'(axis_tlast));
      if ($isunknown(scan_out)) report_unknown(SCAN_OUT, 64'(scan_out));
    end
    if ($isunknown(ring_out_valid)) report_unknown(RING_OUT_VALID, 64'(ring_out_valid));
  endtask

  // Control outputs are sampled on both clk_core edges and on the edges of
  // the slower clocks. Data outputs are sampled on the falling edge of their
  // clock, half a period after they were launched.
  always @(posedge clk_core or negedge clk_core or posedge clk_nav or posedge clk_ring) begin
    if (checking) begin
      check_control();
    end
  end

  always @(negedge clk_core) begin
    if (checking && code_req_valid === 1'b1) begin
      code_beats++;
      if ($isunknown(code_req_addr)) report_unknown(CODE_REQ_ADDR, 64'(code_req_addr));
    end
    if (checking && dump_valid === 1'b1) begin
      dump_beats++;
      if ($isunknown(dump_data)) report_unknown(DUMP_DATA, dump_data);
    end
  end

  always @(negedge clk_ring) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_beats++;
      if ($isunknown(ring_out_data)) report_unknown(RING_OUT_DATA, 64'(ring_out_data));
    end
  end

  always @(negedge clk_nav) begin
    if (checking && axis_tvalid === 1'b1) begin
      axis_beats++;
      if ($isunknown(axis_tdata)) report_unknown(AXIS_TDATA, axis_tdata);
    end
  end

  // RING TRAFFIC
  logic [5:0] tag = 6'd0;

  task automatic ring_frame(input logic [3:0] kind, input logic [3:0] node, input logic [15:0] address,
                            input logic [15:0] data);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {kind, node, 2'b00, tag};
    @(posedge clk_ring);
    ring_in_data <= address;
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'h0000;
    tag = tag + 6'd1;
  endtask

  int writes = 0;

  task automatic ring_write(input logic [3:0] node, input logic [15:0] address, input logic [31:0] value);
    ring_frame(4'h2, node, address, value[15:0]);
    ring_frame(4'h2, node, address | 16'h0001, value[31:16]);
    writes += 2;
  endtask

  // ANSWERS
  // Writes are sent without waiting for their answers, which are counted as
  // they leave the ring. A write that was not taken leaves the run short of
  // the traffic that it needs.
  logic [1:0] answer_position = 2'd0;
  int         answers = 0;
  int         refused = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid !== 1'b1) begin
      answer_position <= 2'd0;
    end else begin
      if (answer_position == 2'd0 && ring_out_data[15:12] == 4'h6) begin
        answers++;
        if (ring_out_data[7:6] != 2'd0) begin
          refused++;
          $display("write with tag %0d answered with status %0d", ring_out_data[5:0], ring_out_data[7:6]);
        end
      end
      if (answer_position != 2'd3) begin
        answer_position <= answer_position + 2'd1;
      end
    end
  end

  // Each node gets an identity read, a committed write of one core field,
  // and reads of that field before and after its value has come back.
  task automatic node_traffic(input logic [3:0] node, input logic [15:0] field);
    ring_frame(4'h1, node, 16'h0000, 16'h0000);
    ring_write(node, field, 32'h0123_5A3C);
    ring_frame(4'h1, node, field, 16'h0000);
    repeat (12) @(posedge clk_ring);
    ring_frame(4'h1, node, field, 16'h0000);
    ring_frame(4'h1, node, field | 16'h0001, 16'h0000);
  endtask

  // CHANNEL
  // Channel 0 of one partition tracks a memory code at 1/8 chip a sample with
  // an integration of four chips, so that every job ends with a record. Every
  // state field that a job reads is written first, because the state memories
  // start unknown.
  function automatic logic [15:0] state_field(input bit accumulator, input int field);
    return (accumulator ? 16'h1020 : 16'h1000) + 16'(2 * field);
  endfunction

  task automatic channel_traffic(input logic [3:0] node);
    ring_write(node, state_field(0, 0), 32'h1234_5678);
    ring_write(node, state_field(0, 1), 32'h0300_0000);
    ring_write(node, state_field(0, 2), 32'h4000_0000);
    ring_write(node, state_field(0, 3), 32'h2000_0000);
    ring_write(node, state_field(0, 4), 32'd0);
    ring_write(node, state_field(0, 5), 32'd0);
    ring_write(node, state_field(0, 6), 32'd0);
    ring_write(node, state_field(0, 7), 32'd4092);
    ring_write(node, state_field(0, 8), 32'h0000_0017);
    ring_write(node, state_field(0, 9), 32'd0);
    ring_write(node, state_field(1, 7), 32'd4);
    ring_write(node, state_field(1, 9), 32'd0);
    ring_write(node, 16'h0014, 32'd2);
    ring_write(node, 16'h001A, 32'd1);
  endtask

  // The top's code words 0 and 1 hold the windows of the first jobs.
  task automatic code_words();
    for (int word = 0; word < 2; word++) begin
      for (int part = 0; part < 4; part++) begin
        ring_write(4'd0, 16'h0020 + 16'(2 * part), 32'h9E37_79B9 * (4 * word + part + 1));
      end
      ring_write(4'd0, 16'h0028, 32'(word));
    end
  endtask

  task automatic traffic();
    if (TOP) begin
      node_traffic(4'd0, 16'h0100);
      node_traffic(4'd1, 16'h0010);
      node_traffic(4'd4, 16'h0010);
      code_words();
      channel_traffic(4'd1);
    end else begin
      node_traffic({2'b00, BAND_ID} + 4'd1, 16'h0010);
      channel_traffic({2'b00, BAND_ID} + 4'd1);
    end
  endtask

  // Two whole records must leave, within a bound.
  task automatic wait_records();
    for (int cycle = 0; cycle < RECORD_CYCLES; cycle++) begin
      @(posedge clk_core);
      if ((TOP ? axis_beats : dump_beats) >= 8) begin
        break;
      end
    end
  endtask

  // RESETS
  // The partition's resets arrive already synchronized, so they change just
  // after an edge of their own clock. The top's are asynchronous and change
  // between edges.
  task automatic set_reset(input int which, input logic value);
    if (!TOP) begin
      if (which == 0) begin
        @(posedge clk_core);
        rst_core_n <= value;
      end else begin
        @(posedge clk_ring);
        rst_ring_n <= value;
      end
    end else begin
      #0.29;
      case (which)
        0: rst_core_n = value;
        1: rst_ring_n = value;
        default: rst_nav_n = value;
      endcase
    end
  endtask

  function automatic string reset_name(input int which);
    case (which)
      0: return "rst_core_n";
      1: return "rst_ring_n";
      default: return "rst_nav_n";
    endcase
  endfunction

  // SEQUENCE
  initial begin
    int resets;

    // The ring path has no reset and is cleared only by idle words, so the
    // first reset lasts longer than the ten cycles of the top's ring.
    resets = TOP ? 3 : 2;
    repeat (HOLD_CYCLES) @(posedge clk_ring);
    for (int r = 0; r < resets; r++) begin
      set_reset(r, 1'b1);
    end

    // Every reset has been released here, so every output is judged from
    // now on, through the later resets of one domain too.
    @(posedge clk_core);
    checking = 1'b1;
    traffic();
    wait_records();

    for (int r = 0; r < resets; r++) begin
      $display("reset %s alone at %0.3f ns", reset_name(r), $realtime);
      set_reset(r, 1'b0);
      repeat (4) @(posedge clk_ring);
      set_reset(r, 1'b1);
      repeat (RESET_CYCLES) @(posedge clk_core);
    end

    $display("four_state: %0d control samples, beats with valid high: code_req %0d, dump %0d, ring_out %0d, axis %0d",
             control_samples, code_beats, dump_beats, ring_beats, axis_beats);
    $display("four_state: %0d writes, %0d answers, %0d not taken", writes, answers, refused);
    for (int which = 0; which < OUTPUTS; which++) begin
      if (unknown_by_output[which] > 0) begin
        $display("four_state: %0d unknown values on %s", unknown_by_output[which], output_name(which));
      end
    end
    $display("four_state: %0d unknown values", unknown_count);
    $finish;
  end

endmodule
