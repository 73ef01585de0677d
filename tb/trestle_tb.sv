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

  // With adc_held set, band 0 sees one constant code pair.
  bit adc_held = 1'b0;

  function automatic logic [5:0] adc_code(input int band);
    if (adc_held && band == 0) return 6'o07;
    return synth_step(band);
  endfunction

  always @(posedge clk_core) begin
    if (core_running) begin
      for (int band = 0; band < BANDS; band++) {adc_q[band], adc_i[band]} <= adc_code(band);
      core_count++;
    end else if (core_release_count >= 0) begin
      core_release_count++;
      if (core_release_count == CORE_RELEASE_EDGES - 1) begin
        for (int band = 0; band < BANDS; band++) begin
          synth_restart(band);
          {adc_q[band], adc_i[band]} <= adc_code(band);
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
          sort_record({axis_beats[3], axis_beats[2], axis_beats[1], axis_beats[0]});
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

  // DIRECTED CODE MEMORY CASES

  // After the contention script, a core reset starts a fixed set-up. Channels
  // 10 to 13 of band 0 run memory codes whose first windows sit on chosen
  // addresses, and channel 14 runs reserved code type 8, whose chips are all
  // zero. Band 0's ADC input is held constant, so every job sees one wiped
  // sample, each sum of channel 14 is 64 times it, and each sum of the others
  // is that sample times the sum of the tap's replica over the job. Every
  // other channel of every partition asks for a window in its slot, with the
  // same slot offset everywhere, while firmware writes and reads code words.
  localparam int DIRECTED_BAND = 0;
  localparam int DIRECTED_FIRST = 10;
  localparam int DIRECTED_COUNT = 5;
  localparam int DIRECTED_JOBS = 4;
  localparam int REFERENCE = 4;
  localparam int STORED_BASE = 2944;                    // word 23
  localparam int STORED_LENGTH = 121;
  localparam logic [31:0] DIRECTED_FRACTION = 32'hF000_0000;
  localparam logic [31:0] DIRECTED_RATE = 32'h3300_0000;   // 12.75 chips a job
  localparam logic [15:0] FIELD_EPOCH_LENGTH = 16'h0014;
  localparam logic [15:0] FIELD_CONTROL = 16'h0012;
  localparam logic [15:0] FIELD_ENABLE_LOW = 16'h001A;
  localparam logic [15:0] FIELD_ENABLE_HIGH = 16'h001C;
  localparam logic [15:0] FIELD_CODE_LATENCY = 16'h0014;
  localparam logic [15:0] FIELD_CODE_DATA = 16'h0020;
  localparam logic [15:0] FIELD_CODE_WRITE = 16'h0028;
  localparam logic [15:0] FIELD_CODE_READ = 16'h002A;

  // Channels 10 and 11 start on both sides of the offset at which a window
  // reaches into word 8, channel 12 on the last chip of a stored code, and
  // channel 13 on the last chip of the memory.
  int         directed_base [DIRECTED_COUNT] = '{0, 0, STORED_BASE, 'h3FFFF, 0};
  int         directed_index [DIRECTED_COUNT] = '{1010, 1009, STORED_LENGTH - 1, 0, 0};
  int         directed_length [DIRECTED_COUNT] = '{4096, 4096, STORED_LENGTH, 4096, 'hFFFFF};
  logic [3:0] directed_type [DIRECTED_COUNT] = '{4'd7, 4'd7, 4'd7, 4'd7, 4'd8};

  bit           directed_active = 1'b0;
  logic [127:0] code_image [int];

  // Loop bounds set at run time, so that the loops are not unrolled
  int directed_limit = 0;
  int job_limit = 0;
  int sample_limit = 0;
  int window_limit = 0;
  int read_limit = 0;
  int band_limit = 0;
  int channel_limit = 0;
  logic [255:0] directed_records [$];

  function automatic logic [127:0] word_pattern(input int seed);
    logic [31:0]  x;
    logic [127:0] value;
    x = (32'h9E37_79B9 * 32'(seed + 1)) ^ 32'h27D4_EB2F;
    for (int k = 0; k < 4; k++) begin
      x = xorshift(x);
      value[32 * k +: 32] = x;
    end
    return value;
  endfunction

  function automatic logic image_chip(input int address);
    int word;
    word = (address >> 7) & 2047;
    if (!code_image.exists(word)) begin
      fail("directed_image", $sformatf("chip %0d lies in word %0d, which the bench did not write", address, word));
      return 1'b0;
    end
    return code_image[word][address & 127];
  endfunction

  function automatic void sort_record(input logic [255:0] record);
    int channel;
    channel = int'(record[149:144]);
    if (directed_active && int'(record[151:150]) == DIRECTED_BAND && channel >= DIRECTED_FIRST &&
        channel < DIRECTED_FIRST + DIRECTED_COUNT) begin
      if (record[255:240] <= 16'(DIRECTED_JOBS)) directed_records.push_back(record);
    end else begin
      check_record(record, -1);
    end
  endfunction

  task automatic burst_field(input int node, input logic [15:0] address, input logic [31:0] data);
    burst_joined.push_back(1'b0);
    burst_node.push_back(4'(node));
    burst_address.push_back(address);
    burst_data.push_back(data);
  endtask

  function automatic logic [15:0] nco_field(input int channel, input int field);
    return 16'(32'h1000 + 32'h40 * channel + 2 * field);
  endfunction

  function automatic logic [15:0] acc_field(input int channel, input int field);
    return 16'(32'h1020 + 32'h40 * channel + 2 * field);
  endfunction

  task automatic code_write(input int word, input logic [127:0] value);
    for (int k = 0; k < 4; k++) ring_write(4'd0, FIELD_CODE_DATA + 16'(2 * k), value[32 * k +: 32]);
    ring_write(4'd0, FIELD_CODE_WRITE, 32'(word));
    code_image[word] = value;
  endtask

  task automatic code_read_check(input int word);
    logic [31:0]  value;
    logic [127:0] word_read;
    ring_write(4'd0, FIELD_CODE_READ, 32'(word));
    for (int k = 0; k < 4; k++) begin
      ring_read(4'd0, FIELD_CODE_DATA + 16'(2 * k), value);
      word_read[32 * k +: 32] = value;
    end
    check_count++;
    if (!code_image.exists(word)) begin
      fail("directed_image", $sformatf("word %0d read back, but the bench did not write it", word));
    end else if (word_read !== code_image[word]) begin
      fail("code_read_back", $sformatf("word %0d read %h, written %h", word, word_read, code_image[word]));
    end
  endtask

  task automatic latency_check(input int lowest, input string what);
    logic [31:0] value;
    ring_write(4'd0, FIELD_CODE_LATENCY, 32'd0);
    repeat (2 * 768) @(posedge clk_core);
    ring_read(4'd0, FIELD_CODE_LATENCY, value);
    $display("CODE_LATENCY %0d with %s", value, what);
    check_count++;
    if (value < lowest || value > 7) begin
      fail("code_latency_directed", $sformatf("CODE_LATENCY reads %0d with %s, %0d to 7 expected", value, what,
           lowest));
    end
  endtask

  // Replica sums of one job
  function automatic void replica_sums(input int d, input int chip_index, input logic [31:0] fraction,
                                       input logic [15:0] window, output int sums [3]);
    longint position;
    longint tap;
    int     bit_index;
    int     value;
    for (int t = 0; t < 3; t++) sums[t] = 0;
    for (int s = 0; s < sample_limit; s++) begin
      position = (longint'(chip_index) <<< 32) + longint'(fraction) + longint'(s) * longint'(DIRECTED_RATE);
      for (int t = 0; t < 3; t++) begin
        tap = position + longint'(4 - 4 * t) * longint'(DIRECTED_RATE);
        bit_index = int'((tap >>> 32) - longint'(chip_index)) + 1;
        if (bit_index < 0 || bit_index > 15) begin
          fail("directed_tap", $sformatf("channel %0d tap outside the window", DIRECTED_FIRST + d));
          continue;
        end
        value = window[bit_index] ? -1 : 1;
        if (directed_type[d] == 4'd7 && tap[31]) value = -value;
        sums[t] += value;
      end
    end
  endfunction

  function automatic void check_directed();
    logic [255:0] reference [int];
    logic [255:0] found [DIRECTED_COUNT][DIRECTED_JOBS];
    bit           seen [DIRECTED_COUNT][DIRECTED_JOBS];
    logic [255:0] record;
    int           d;
    int           job;
    int           sample_i;
    int           sample_q;
    int           chip_index;
    logic [31:0]  fraction;
    longint       moved;
    int           advance;
    logic [15:0]  window;
    logic         previous;
    int           sums [3];
    int           received;
    int           expected;

    for (d = 0; d < directed_limit; d++) begin
      for (job = 0; job < job_limit; job++) seen[d][job] = 1'b0;
    end
    foreach (directed_records[r]) begin
      record = directed_records[r];
      d = int'(record[149:144]) - DIRECTED_FIRST;
      job = int'(record[255:240]) - 1;
      if (job < 0) continue;
      found[d][job] = record;
      seen[d][job] = 1'b1;
      if (d == REFERENCE) reference[int'(record[239:216])] = record;
    end

    $display("%0d directed records, %0d of them from the reference channel", directed_records.size(), reference.size());

    // Reference: all six sums are 64 times the wiped sample
    foreach (reference[tag]) begin
      record = reference[tag];
      check_count++;
      for (int t = 0; t < 6; t++) begin
        if ($signed(record[24 * t +: 24]) !== $signed(record[24 * (t % 2) +: 24]) || record[24 * t +: 6] != 6'd0) begin
          fail("directed_reference", $sformatf("chunk %0d: %s", tag, record_text(record)));
          break;
        end
      end
    end

    for (d = 0; d < directed_limit; d++) begin
      chip_index = directed_index[d];
      fraction = DIRECTED_FRACTION;
      previous = d < 3 ? image_chip(directed_base[d] + directed_index[d] - 1) : 1'b0;
      for (job = 0; job < job_limit; job++) begin
        check_count++;
        window[0] = previous;
        for (int i = 0; i < window_limit; i++) begin
          window[i + 1] = directed_type[d] == 4'd7 ? image_chip((directed_base[d] + chip_index + i) & 'h3FFFF) : 1'b0;
        end
        if (!seen[d][job]) begin
          fail("directed_missing", $sformatf("channel %0d job %0d sent no record", DIRECTED_FIRST + d, job));
        end else if (!reference.exists(int'(found[d][job][239:216]))) begin
          fail("directed_missing", $sformatf("no reference record for chunk %0d", found[d][job][239:216]));
        end else begin
          record = reference[int'(found[d][job][239:216])];
          sample_i = int'($signed(record[23:0])) / 64;
          sample_q = int'($signed(record[47:24])) / 64;
          replica_sums(d, chip_index, fraction, window, sums);
          if (ring_trace) begin
            $display("channel %0d job %0d address %0d window %b sample %0d,%0d sums %0d %0d %0d", DIRECTED_FIRST + d, job,
                     (directed_base[d] + chip_index) & 'h3FFFF, window, sample_i, sample_q, sums[0], sums[1], sums[2]);
          end
          record = found[d][job];
          for (int t = 0; t < 6; t++) begin
            received = int'($signed(record[24 * t +: 24]));
            expected = sums[t / 2] * (t % 2 == 0 ? sample_i : sample_q);
            if (received != expected) begin
              fail("directed_window", $sformatf("channel %0d job %0d at address %0d, window %b: sum %0d is %0d, expected %0d",
                   DIRECTED_FIRST + d, job, (directed_base[d] + chip_index) & 'h3FFFF, window, t, received, expected));
              break;
            end
          end
        end

        // Next job's state
        moved = longint'(fraction) + 64 * longint'(DIRECTED_RATE);
        advance = int'(moved >>> 32);
        fraction = moved[31:0];
        previous = window[advance];
        chip_index = (chip_index + advance) % directed_length[d];
      end
    end
  endfunction

  task automatic directed_cases();
    int          waited;
    logic [127:0] stored [2];
    logic [127:0] code;
    int          address;
    int          checked [6] = '{7, 8, 23, 24, 2047, 0};

    directed_limit = DIRECTED_COUNT;
    job_limit = DIRECTED_JOBS;
    sample_limit = 64;
    window_limit = 15;
    read_limit = 16;
    band_limit = BANDS;
    channel_limit = CHANNELS;

    // Records still due from the script arrive before the reset
    waited = 0;
    while (phase_outstanding(record_phase, 1'b0) > 0 && waited < 64) begin
      repeat (256) @(posedge clk_core);
      waited++;
    end
    tready_mode = 0;
    ring_half = 0.625ns;
    adc_held = 1'b1;
    directed_active = 1'b1;
    level_reset(24'h1, 32'd16, 32'd0, 32'd0);

    // Code words
    code = word_pattern(23);
    stored[0] = '0;
    stored[1] = '0;
    for (int i = 0; i < STORED_LENGTH + 128; i++) begin
      address = STORED_BASE + i - 23 * 128;
      stored[address >> 7][address & 127] = code[i < STORED_LENGTH ? i : i - STORED_LENGTH];
    end
    code_write(7, word_pattern(7));
    code_write(8, word_pattern(8));
    code_write(23, stored[0]);
    code_write(24, stored[1]);
    code_write(2047, word_pattern(2047));
    code_write(0, word_pattern(0));

    // Partition set-up
    burst_joined.delete();
    burst_node.delete();
    burst_address.delete();
    burst_data.delete();
    for (int band = 0; band < band_limit; band++) begin
      burst_field(band + 1, FIELD_EPOCH_LENGTH, 32'd64);
      burst_field(band + 1, FIELD_CONTROL, 32'd0);
    end
    for (int d = 0; d < directed_limit; d++) begin
      burst_field(1, nco_field(DIRECTED_FIRST + d, 0), 32'd0);
      burst_field(1, nco_field(DIRECTED_FIRST + d, 1), 32'd0);
      burst_field(1, nco_field(DIRECTED_FIRST + d, 2), DIRECTED_FRACTION);
      burst_field(1, nco_field(DIRECTED_FIRST + d, 3), DIRECTED_RATE);
      burst_field(1, nco_field(DIRECTED_FIRST + d, 4), 32'(directed_index[d]));
      burst_field(1, nco_field(DIRECTED_FIRST + d, 5), 32'd0);
      burst_field(1, nco_field(DIRECTED_FIRST + d, 6), 32'd0);
      burst_field(1, nco_field(DIRECTED_FIRST + d, 7), 32'(directed_length[d]));
      burst_field(1, nco_field(DIRECTED_FIRST + d, 8), 32'(directed_type[d]));
      burst_field(1, nco_field(DIRECTED_FIRST + d, 9), d < 3 ? 32'(image_chip(directed_base[d] + directed_index[d] - 1)) : 32'd0);
      burst_field(1, acc_field(DIRECTED_FIRST + d, 7), 32'd1);
      burst_field(1, acc_field(DIRECTED_FIRST + d, 9), 32'(directed_base[d]));
    end
    for (int channel = 0; channel < channel_limit; channel++) begin
      for (int band = 0; band < band_limit; band++) begin
        if (band == DIRECTED_BAND && channel >= DIRECTED_FIRST && channel < DIRECTED_FIRST + DIRECTED_COUNT) continue;
        burst_field(band + 1, nco_field(channel, 3), 32'd0);
        burst_field(band + 1, nco_field(channel, 4), 32'd0);
        burst_field(band + 1, nco_field(channel, 7), 32'hF_FFFF);
        burst_field(band + 1, nco_field(channel, 8), 32'd7);
        burst_field(band + 1, acc_field(channel, 7), 32'hF_FFFF);
      end
    end
    for (int band = 0; band < band_limit; band++) begin
      burst_field(band + 1, FIELD_ENABLE_LOW, 32'hFFFF_FFFF);
      burst_field(band + 1, FIELD_ENABLE_HIGH, 32'h0000_FFFF);
    end
    burst_window = 8;
    ring_write_burst(1'b0);

    // Firmware writes and reads whole words while every slot asks for a
    // window. Each read starts on another clock of the 16-clock slot.
    waited = 0;
    while (directed_records.size() == 0 && waited < 32) begin
      repeat (768) @(posedge clk_core);
      waited++;
    end
    for (int k = 0; k < read_limit; k++) begin
      if (k % 4 == 0) code_write(1500 + k / 4, word_pattern(1500 + k));
      while (core_count % 16 != k) @(posedge clk_core);
      code_read_check(k % 2 == 0 ? 1500 + k / 4 : checked[k / 2 % 6]);
    end

    // Four requests in one cycle, then one partition a clock later
    latency_check(7, "four requests in one cycle");
    ring_write(4'd4, FIELD_ENABLE_LOW, 32'd0);
    ring_write(4'd4, FIELD_ENABLE_HIGH, 32'd0);
    repeat (2 * 768) @(posedge clk_core);
    ring_write(4'd4, FIELD_CONTROL, 32'h10);
    repeat (768) @(posedge clk_core);
    ring_write(4'd4, FIELD_ENABLE_LOW, 32'hFFFF_FFFF);
    ring_write(4'd4, FIELD_ENABLE_HIGH, 32'h0000_FFFF);
    repeat (3 * 768) @(posedge clk_core);
    latency_check(6, "band 3 one clock behind");

    waited = 0;
    while (directed_records.size() < DIRECTED_COUNT * DIRECTED_JOBS && waited < 32) begin
      repeat (768) @(posedge clk_core);
      waited++;
    end
    check_directed();
    directed_active = 1'b0;
  endtask

  task automatic level_script_end();
    if (test_name == "contention") directed_cases();
  endtask

  // MAIN

  initial begin
    load_case("top");
    nav_half = 1.0ns;
    run_script();
  end

endmodule
