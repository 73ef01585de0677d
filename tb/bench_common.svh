// CASE FILES

localparam int SCRIPT_LINES = 16384;
localparam int SIGNAL_WORDS = 1536;
localparam int CHIP_WORDS = 65536;
localparam int RECORD_LINES = 32768;
localparam int INDEX_LINES = 1024;
localparam int PHASES = 4;
localparam int CHANNELS = 48;
localparam int SATELLITES = 24;
localparam int TRUTH_BASE = 800;
localparam int TRUTH_LINES = 64;

logic [127:0] script [SCRIPT_LINES];
logic [31:0]  signal_table [SIGNAL_WORDS];
logic [63:0]  chip_table [CHIP_WORDS];
logic [255:0] expected [RECORD_LINES];
logic [127:0] index_table [INDEX_LINES];

string test_name;
string case_prefix;

// Loop bounds are set at run time, so that the simulator keeps the loops
// instead of unrolling them.
int key_limit = 0;
int tag_limit = 0;
int table_limit = 0;
int truth_limit = 0;
int satellite_limit = 0;

// Script operations, one 128-bit line each: op, a[23:0], b, c, d
localparam logic [7:0] OP_END          = 8'h00;
localparam logic [7:0] OP_SETUP        = 8'h01;
localparam logic [7:0] OP_RESET        = 8'h02;
localparam logic [7:0] OP_WAIT_CORE    = 8'h03;
localparam logic [7:0] OP_WAIT_RING    = 8'h04;
localparam logic [7:0] OP_WRITE        = 8'h05;
localparam logic [7:0] OP_READ         = 8'h06;
localparam logic [7:0] OP_BURST_BEGIN  = 8'h07;
localparam logic [7:0] OP_BURST_ITEM   = 8'h08;
localparam logic [7:0] OP_BURST_END    = 8'h09;
localparam logic [7:0] OP_HALF_WRITE   = 8'h0A;
localparam logic [7:0] OP_HALF_READ    = 8'h0B;
localparam logic [7:0] OP_RAW_FRAME    = 8'h0C;
localparam logic [7:0] OP_TREADY       = 8'h0E;
localparam logic [7:0] OP_WAIT_BEAT    = 8'h0F;
localparam logic [7:0] OP_PHASE        = 8'h10;
localparam logic [7:0] OP_WAIT_RECORDS = 8'h11;
localparam logic [7:0] OP_CODE_LATENCY = 8'h12;
localparam logic [7:0] OP_FIGURE       = 8'h13;
localparam logic [7:0] OP_DROPPED      = 8'h14;
localparam logic [7:0] OP_WAIT_CLOCKS  = 8'h15;
localparam logic [7:0] OP_WAIT_LEVEL   = 8'h17;
localparam logic [7:0] OP_CLOCKS       = 8'h18;

// Ring answer status, with LOST for a frame that never came back
localparam int STATUS_DONE = 0;
localparam int STATUS_BUSY = 1;
localparam int STATUS_IN_RESET = 2;
localparam int STATUS_LOST = 3;

// CHECK BOOKKEEPING

int error_count = 0;
int check_count = 0;

function automatic void fail(input string check, input string detail);
  error_count++;
  if (error_count <= 40) begin
    $display("CHECK FAIL %s: %s (time %0t)", check, detail, $time);
  end
endfunction

// CLOCKS

realtime core_half = 0.5555ns;
realtime ring_half = 10ns;
logic clk_core = 1'b0;
logic clk_ring = 1'b0;

initial begin
  real period_ns;
  if ($value$plusargs("period_ns=%f", period_ns)) begin
    core_half = period_ns * 0.5ns;
  end
  forever begin
    #(core_half) clk_core = ~clk_core;
  end
end

initial begin
  #(0.137ns);
  forever begin
    #(ring_half) clk_ring = ~clk_ring;
  end
end

// ADC SIGNAL SYNTHESIS

// Each band's ADC input is a sum of code-modulated carriers with noise, quantized
// to the 3-bit codes. The generator repeats the same integer arithmetic, so the
// sample sequence is known exactly from the case file.
int          cos_table [256];
int          sin_table [256];
int          satellite_count [BANDS];
logic [31:0] noise_state [BANDS];
int          noise_gain [BANDS];
int          quantizer_shift [BANDS];
logic [31:0] carrier_phase [BANDS][SATELLITES];
logic [63:0] code_position [BANDS][SATELLITES];

function automatic int signal_base(input int band, input int satellite);
  return 512 + band * 256 + 8 + satellite * 8;
endfunction

function automatic void synth_restart(input int band);
  satellite_count[band] = int'(signal_table[512 + band * 256]);
  noise_state[band] = signal_table[512 + band * 256 + 1];
  noise_gain[band] = int'(signal_table[512 + band * 256 + 2]);
  quantizer_shift[band] = int'(signal_table[512 + band * 256 + 3]);
  for (int s = 0; s < satellite_limit; s++) begin
    carrier_phase[band][s] = signal_table[signal_base(band, s)];
    code_position[band][s] = {32'd0, signal_table[signal_base(band, s) + 2]};
  end
endfunction

function automatic logic [31:0] xorshift(input logic [31:0] x);
  logic [31:0] y;
  y = x ^ (x << 13);
  y = y ^ (y >> 17);
  y = y ^ (y << 5);
  return y;
endfunction

function automatic int byte_sum(input logic [31:0] x);
  return int'(x[7:0]) + int'(x[15:8]) + int'(x[23:16]) + int'(x[31:24]) - 510;
endfunction

function automatic logic [2:0] quantize(input int value, input int shift);
  int level;
  level = (value >>> shift) + 4;
  if (level < 0) level = 0;
  if (level > 7) level = 7;
  return 3'(level);
endfunction

// Returns {q, i} for the current sample and advances one ADC sample.
function automatic logic [5:0] synth_step(input int band);
  int sum_i;
  int sum_q;
  int amplitude;
  int base;
  logic [31:0] symbol_index;
  logic [63:0] word;
  logic [1:0] symbol;
  logic chip;
  logic [7:0] angle;
  sum_i = 0;
  sum_q = 0;
  for (int s = 0; s < satellite_count[band]; s++) begin
    base = signal_base(band, s);
    amplitude = int'(signal_table[base + 4]);
    symbol_index = signal_table[base + 5] + code_position[band][s][63:32];
    word = chip_table[symbol_index[20:5]];
    symbol = word[symbol_index[4:0] * 2 +: 2];
    chip = code_position[band][s][31] ? symbol[1] : symbol[0];
    angle = carrier_phase[band][s][31:24];
    if (chip) begin
      sum_i -= amplitude * cos_table[angle];
      sum_q -= amplitude * sin_table[angle];
    end else begin
      sum_i += amplitude * cos_table[angle];
      sum_q += amplitude * sin_table[angle];
    end
    carrier_phase[band][s] += signal_table[base + 1];
    code_position[band][s] += {32'd0, signal_table[base + 3]};
  end
  noise_state[band] = xorshift(noise_state[band]);
  sum_i += byte_sum(noise_state[band]) * noise_gain[band];
  noise_state[band] = xorshift(noise_state[band]);
  sum_q += byte_sum(noise_state[band]) * noise_gain[band];
  return {quantize(sum_q, quantizer_shift[band]), quantize(sum_i, quantizer_shift[band])};
endfunction

// RING DRIVER

logic        ring_in_valid = 1'b0;
logic [15:0] ring_in_data = 16'd0;
logic        ring_out_valid;
logic [15:0] ring_out_data;

logic [49:0] ring_tx_queue [$];
logic [47:0] ring_answer [64];
bit          ring_answer_valid [64];
bit          ring_tag_busy [64];
int          ring_broken_frames = 0;
int          ring_frames_out = 0;
bit          ring_port_in_reset = 1'b1;
logic [5:0]  ring_next_tag = 6'd0;

bit          ring_trace = 1'b0;
bit          ring_release_request = 1'b0;
bit          ring_assert_request = 1'b0;
int          ring_tx_step = 0;
logic [49:0] ring_tx_item;
int          ring_rx_count = 0;
logic [15:0] ring_rx_words [3];

// Frames leave one every four ring cycles: three words and one idle cycle.
// Ring resets are driven here too, so that a frame queued with a release
// starts in the first cycle after the reset.
always @(posedge clk_ring) begin
  if (ring_assert_request) begin
    level_ring_assert();
    ring_port_in_reset = 1'b1;
    ring_assert_request = 1'b0;
    ring_tx_step = 0;
  end else if (ring_release_request) begin
    level_ring_release();
    ring_port_in_reset = 1'b0;
    ring_release_request = 1'b0;
  end
  case (ring_tx_step)
    1: begin
      ring_in_data <= ring_tx_item[31:16];
      ring_tx_step = ring_tx_item[49:48] == 2'd3 ? 2 : 3;
    end
    2: begin
      ring_in_data <= ring_tx_item[15:0];
      ring_tx_step = 3;
    end
    3: begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'd0;
      ring_tx_step = 0;
    end
    default: begin
      if (ring_tx_queue.size() > 0 && !ring_port_in_reset) begin
        ring_tx_item = ring_tx_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_item[47:32];
        ring_tx_step = ring_tx_item[49:48] == 2'd1 ? 3 : 1;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'd0;
      end
    end
  endcase
end

// Answers are collected by tag. The ring's data path has no reset, so the
// words that it powers up with leave it in the first RING_STAGES cycles and
// are dropped here.
int ring_flush_edges = 0;

always @(posedge clk_ring) begin
  if (ring_flush_edges < RING_STAGES) begin
    ring_flush_edges++;
  end else if (ring_out_valid === 1'b1) begin
    if (ring_rx_count < 3) begin
      ring_rx_words[ring_rx_count] = ring_out_data;
    end
    ring_rx_count++;
  end else begin
    if (ring_rx_count == 3) begin
      ring_frames_out++;
      if (!ring_tag_busy[ring_rx_words[0][5:0]]) begin
        fail("ring_unexpected", $sformatf("frame %h %h %h with no request of that tag",
             ring_rx_words[0], ring_rx_words[1], ring_rx_words[2]));
      end else begin
        ring_answer[ring_rx_words[0][5:0]] = {ring_rx_words[0], ring_rx_words[1], ring_rx_words[2]};
        ring_answer_valid[ring_rx_words[0][5:0]] = 1'b1;
      end
    end else if (ring_rx_count > 3) begin
      fail("ring_frame_length", $sformatf("frame of %0d words", ring_rx_count));
    end else if (ring_rx_count != 0) begin
      ring_broken_frames++;
    end
    ring_rx_count = 0;
  end
end

function automatic logic [5:0] ring_take_tag();
  logic [5:0] tag;
  for (int i = 0; i < tag_limit; i++) begin
    tag = ring_next_tag;
    ring_next_tag++;
    if (!ring_tag_busy[tag]) begin
      ring_tag_busy[tag] = 1'b1;
      ring_answer_valid[tag] = 1'b0;
      return tag;
    end
  end
  fail("ring_tags", "no free tag");
  return 6'd0;
endfunction

function automatic void ring_send(input logic [5:0] tag, input logic [3:0] kind, input logic [3:0] node,
                                  input logic [15:0] address, input logic [15:0] data);
  ring_tx_queue.push_back({2'd3, kind, node, 2'd0, tag, address, data});
endfunction

// Waits for the answer of one tag and checks its form. Returns the status,
// or STATUS_LOST when nothing came back in time.
task automatic ring_collect(input logic [5:0] tag, input logic [3:0] kind, input logic [3:0] node,
                           input logic [15:0] address, input logic [15:0] data,
                           output int status, output logic [15:0] read_data);
  logic [47:0] answer;
  int waited;
  waited = 0;
  while (!ring_answer_valid[tag] && waited < 4 * ring_tx_queue.size() + 96) begin
    @(posedge clk_ring);
    waited++;
  end
  ring_tag_busy[tag] = 1'b0;
  read_data = 16'd0;
  if (!ring_answer_valid[tag]) begin
    status = STATUS_LOST;
    return;
  end
  answer = ring_answer[tag];
  status = int'(answer[39:38]);
  read_data = answer[15:0];
  if (ring_trace) begin
    $display("%t ring node %0d kind %h address %h data %h: status %0d data %h", $time, node, kind, address, data,
             status, read_data);
  end
  if (answer[47:44] != (kind | 4'h4) || answer[43:40] != node || answer[31:16] != address) begin
    fail("ring_answer_form", $sformatf("request %h node %0d address %h answered %h %h %h",
         kind, node, address, answer[47:32], answer[31:16], answer[15:0]));
  end
  if (status == 3) begin
    fail("ring_answer_status", $sformatf("status 3 for address %h", address));
    status = STATUS_BUSY;
  end
  if (kind == 4'h2 && answer[15:0] != data) begin
    fail("ring_write_answer", $sformatf("address %h data %h came back as %h", address, data, answer[15:0]));
  end
  if (kind == 4'h1 && status != STATUS_DONE && answer[15:0] != 16'd0) begin
    fail("ring_read_answer", $sformatf("address %h not done but data %h", address, answer[15:0]));
  end
endtask

task automatic ring_half_access(input logic [3:0] kind, input logic [3:0] node, input logic [15:0] address,
                                input logic [15:0] data, output int status, output logic [15:0] read_data);
  logic [5:0] tag;
  tag = ring_take_tag();
  ring_send(tag, kind, node, address, data);
  ring_collect(tag, kind, node, address, data, status, read_data);
endtask

task automatic ring_write(input logic [3:0] node, input logic [15:0] address, input logic [31:0] data);
  logic [5:0] tag_low;
  logic [5:0] tag_high;
  int status_low;
  int status_high;
  logic [15:0] unused;
  int tries;
  tries = 0;
  forever begin
    tag_low = ring_take_tag();
    tag_high = ring_take_tag();
    ring_send(tag_low, 4'h2, node, address, data[15:0]);
    ring_send(tag_high, 4'h2, node, address + 16'd1, data[31:16]);
    ring_collect(tag_low, 4'h2, node, address, data[15:0], status_low, unused);
    ring_collect(tag_high, 4'h2, node, address + 16'd1, data[31:16], status_high, unused);
    if (status_low == STATUS_DONE && status_high == STATUS_DONE) break;
    if (status_low == STATUS_LOST || status_high == STATUS_LOST) begin
      fail("ring_lost", $sformatf("write node %0d address %h lost", node, address));
    end
    tries++;
    repeat (tries < 8 ? 4 : 16) @(posedge clk_ring);
  end
endtask

task automatic ring_read(input logic [3:0] node, input logic [15:0] address, output logic [31:0] value);
  int status;
  logic [15:0] low;
  logic [15:0] high;
  int tries;
  tries = 0;
  forever begin
    ring_half_access(4'h1, node, address, 16'd0, status, low);
    if (status == STATUS_LOST) fail("ring_lost", $sformatf("read node %0d address %h lost", node, address));
    if (status == STATUS_DONE) begin
      ring_half_access(4'h1, node, address + 16'd1, 16'd0, status, high);
      if (status == STATUS_LOST) fail("ring_lost", $sformatf("read node %0d address %h lost", node, address + 1));
      if (status == STATUS_DONE) break;
    end
    tries++;
    repeat (tries < 8 ? 2 : 16) @(posedge clk_ring);
  end
  value = {high, low};
endtask

// Writes a list of fields at full ring rate with a few fields in flight. From
// the group of the first field that was not taken, the rest of the list is
// sent again in order. Fields after a refused one may have been taken, so a
// group such as CODE_DATA0 to CODE_DATA3 and CODE_WRITE starts again from its
// first field. Both halves go again, since a busy high half leaves the
// holding register to the next field's low half.
bit          burst_joined [$];
logic [3:0]  burst_node [$];
logic [15:0] burst_address [$];
logic [31:0] burst_data [$];
int          burst_busy = 0;
int          burst_window = 8;

task automatic ring_write_burst(input bit single_pass);
  int flight_item [$];
  logic [5:0] flight_low [$];
  logic [5:0] flight_high [$];
  int next;
  int item;
  int other;
  int status_low;
  int status_high;
  logic [15:0] unused;
  int failures;
  next = 0;
  failures = 0;
  while (next < burst_node.size() || flight_item.size() > 0) begin
    while (flight_item.size() < burst_window && next < burst_node.size()) begin
      flight_item.push_back(next);
      flight_low.push_back(ring_take_tag());
      flight_high.push_back(ring_take_tag());
      ring_send(flight_low[$], 4'h2, burst_node[next], burst_address[next], burst_data[next][15:0]);
      ring_send(flight_high[$], 4'h2, burst_node[next], burst_address[next] + 16'd1, burst_data[next][31:16]);
      next++;
    end
    item = flight_item.pop_front();
    ring_collect(flight_low.pop_front(), 4'h2, burst_node[item], burst_address[item], burst_data[item][15:0],
                 status_low, unused);
    ring_collect(flight_high.pop_front(), 4'h2, burst_node[item], burst_address[item] + 16'd1,
                 burst_data[item][31:16], status_high, unused);
    if (status_low == STATUS_LOST || status_high == STATUS_LOST) begin
      fail("ring_lost", $sformatf("burst write node %0d address %h lost", burst_node[item], burst_address[item]));
    end
    if (status_low == STATUS_BUSY || status_high == STATUS_BUSY) burst_busy++;
    if ((status_low != STATUS_DONE || status_high != STATUS_DONE) && !single_pass) begin
      while (flight_item.size() > 0) begin
        other = flight_item.pop_front();
        ring_collect(flight_low.pop_front(), 4'h2, burst_node[other], burst_address[other],
                     burst_data[other][15:0], status_low, unused);
        ring_collect(flight_high.pop_front(), 4'h2, burst_node[other], burst_address[other] + 16'd1,
                     burst_data[other][31:16], status_high, unused);
      end
      next = item;
      while (next > 0 && burst_joined[next]) next--;
      failures++;
      repeat (failures < 4 ? 16 : 64) @(posedge clk_ring);
    end else begin
      failures = 0;
    end
  end
  burst_joined.delete();
  burst_node.delete();
  burst_address.delete();
  burst_data.delete();
endtask

// RECORD CHECKING

int          record_phase = 0;
int          record_pointer [PHASES * 4 * CHANNELS];
int          record_missing [PHASES * 4 * CHANNELS];
int          records_received = 0;
int          records_missing_total = 0;
logic [47:0] last_job [PHASES * 4];
bit          last_job_valid [PHASES * 4];
int          figure_phase = -1;
int          figure_first = 0;
int          figure_last = 0;
int          figure_count [4];
real         power_early [PHASES * 4 * CHANNELS];
real         power_prompt [PHASES * 4 * CHANNELS];
real         power_late [PHASES * 4 * CHANNELS];
logic [23:0] early_phases [PHASES * 4 * CHANNELS][4];   // code phases of a channel's first records, as received
bit          early_seen [PHASES * 4 * CHANNELS][4];

function automatic int index_key(input int phase, input int band, input int channel);
  return (phase * 4 + band) * CHANNELS + channel;
endfunction

function automatic int phase_complete_tag(input int phase);
  return int'(index_table[768 + phase][23:0]);
endfunction

function automatic bit phase_gap(input int phase, input int tag);
  logic [127:0] line;
  line = index_table[768 + phase];
  return line[72] && tag >= int'(line[47:24]) && tag <= int'(line[71:48]);
endfunction

function automatic real field_power(input logic [255:0] record, input int pair);
  real i;
  real q;
  i = real'($signed(record[48 * pair +: 24]));
  q = real'($signed(record[48 * pair + 24 +: 24]));
  return i * i + q * q;
endfunction

function automatic string record_text(input logic [255:0] r);
  return $sformatf("band %0d channel %0d tag %0d epoch %0d phase %h code rate %h carrier rate %h flags %b E %0d,%0d P %0d,%0d L %0d,%0d",
                   r[151:150], r[149:144], r[239:216], r[255:240], r[183:160], r[199:184], r[215:200], r[159:158],
                   $signed(r[23:0]), $signed(r[47:24]), $signed(r[71:48]), $signed(r[95:72]),
                   $signed(r[119:96]), $signed(r[143:120]));
endfunction

function automatic void check_record(input logic [255:0] record, input int source_band);
  int band;
  int channel;
  int tag;
  int key;
  int start;
  int count;
  int pointer;
  int found;
  logic [127:0] line;
  logic [47:0] job;
  band = int'(record[151:150]);
  channel = int'(record[149:144]);
  tag = int'(record[239:216]);
  records_received++;
  if (source_band >= 0 && band != source_band) begin
    fail("record_band", $sformatf("record from band %0d names band %0d", source_band, band));
    return;
  end
  if (channel >= CHANNELS) begin
    fail("record_channel", record_text(record));
    return;
  end

  // Job order within a band
  job = {24'(tag), 24'(channel)};
  if (last_job_valid[record_phase * 4 + band] && job <= last_job[record_phase * 4 + band]) begin
    fail("record_order", $sformatf("band %0d job tag %0d channel %0d after tag %0d channel %0d", band, tag,
         channel, last_job[record_phase * 4 + band][47:24], last_job[record_phase * 4 + band][23:0]));
  end
  last_job[record_phase * 4 + band] = job;
  last_job_valid[record_phase * 4 + band] = 1'b1;

  if (record_phase == figure_phase && tag >= figure_first && tag <= figure_last) begin
    figure_count[band]++;
  end

  // Match against the channel's expected records in order
  key = index_key(record_phase, band, channel);
  line = index_table[key];
  if (tag > phase_complete_tag(record_phase)) return;
  if (line[49]) begin
    record_pointer[key]++;
    power_early[key] += field_power(record, 0);
    power_prompt[key] += field_power(record, 1);
    power_late[key] += field_power(record, 2);
    return;
  end
  start = int'(line[23:0]);
  count = int'(line[47:24]);
  pointer = record_pointer[key];
  check_count++;
  found = -1;
  for (int j = pointer; j < count; j++) begin
    if (expected[start + j] == record) begin
      found = j;
      break;
    end
    if (!phase_gap(record_phase, int'(expected[start + j][239:216]))) break;
  end
  if (found < 0) begin
    if (pointer < count) begin
      fail("record_compare", $sformatf("phase %0d band %0d channel %0d record %0d\n  expected %s\n  received %s",
           record_phase, band, channel, pointer, record_text(expected[start + pointer]), record_text(record)));
      record_pointer[key] = pointer + 1;
    end else begin
      fail("record_extra", $sformatf("phase %0d record beyond the %0d expected: %s", record_phase, count,
           record_text(record)));
    end
    return;
  end
  record_missing[key] += found - pointer;
  records_missing_total += found - pointer;
  record_pointer[key] = found + 1;
  if (found < 4) begin
    early_phases[key][found] = record[183:160];
    early_seen[key][found] = 1'b1;
  end
  power_early[key] += field_power(record, 0);
  power_prompt[key] += field_power(record, 1);
  power_late[key] += field_power(record, 2);
endfunction

// Every expected record up to the phase's complete tag must have arrived,
// apart from those in the phase's gap window.
function automatic int phase_outstanding(input int phase, input bit report);
  int outstanding;
  int key;
  int start;
  int count;
  int tag;
  logic [127:0] line;
  outstanding = 0;
  for (int offset = 0; offset < key_limit / PHASES; offset++) begin
    key = index_key(phase, 0, 0) + offset;
    line = index_table[key];
    start = int'(line[23:0]);
    count = int'(line[47:24]);
    if (line[49]) begin
      // Values not compared: an aligned channel still waits for its records' number
      if (line[48] && record_pointer[key] < count) begin
        outstanding += count - record_pointer[key];
        if (report && outstanding <= 4) begin
          fail("record_missing", $sformatf("phase %0d band %0d channel %0d: %0d of %0d records", phase,
               offset / CHANNELS, offset % CHANNELS, record_pointer[key], count));
        end
      end
      continue;
    end
    for (int j = record_pointer[key]; j < count; j++) begin
      tag = int'(expected[start + j][239:216]);
      if (tag <= phase_complete_tag(phase) && !phase_gap(phase, tag)) begin
        outstanding++;
        if (report && outstanding <= 4) begin
          fail("record_missing", $sformatf("phase %0d band %0d channel %0d record %0d of %0d: %s", phase,
               offset / CHANNELS, offset % CHANNELS, j, count, record_text(expected[start + j])));
        end
      end
    end
  end
  return outstanding;
endfunction

// Expected records of a phase, up to its complete tag, that did not arrive.
function automatic int phase_unreceived(input int phase);
  int unreceived;
  int key;
  int start;
  int count;
  logic [127:0] line;
  unreceived = 0;
  for (int offset = 0; offset < key_limit / PHASES; offset++) begin
    key = index_key(phase, 0, 0) + offset;
    line = index_table[key];
    if (line[49]) continue;
    start = int'(line[23:0]);
    count = int'(line[47:24]);
    unreceived += record_missing[key];
    for (int j = record_pointer[key]; j < count; j++) begin
      if (int'(expected[start + j][239:216]) <= phase_complete_tag(phase)) unreceived++;
    end
  end
  return unreceived;
endfunction

// Channels flagged as aligned must show the prompt peak with early and late balanced.
function automatic void check_peaks();
  logic [127:0] line;
  int key;
  real tolerance;
  for (key = 0; key < key_limit; key++) begin
    line = index_table[key];
    if (!line[48]) continue;
    tolerance = real'(line[63:56]) / 256.0;
    check_count++;
    if (record_pointer[key] == 0) begin
      fail("correlation_peak", $sformatf("phase %0d band %0d channel %0d: no record to judge", key / (4 * CHANNELS),
           key / CHANNELS % 4, key % CHANNELS));
      continue;
    end
    if (!(power_prompt[key] > power_early[key] && power_prompt[key] > power_late[key])) begin
      fail("correlation_peak", $sformatf("phase %0d band %0d channel %0d prompt power %e early %e late %e",
           key / (4 * CHANNELS), key / CHANNELS % 4, key % CHANNELS, power_prompt[key], power_early[key],
           power_late[key]));
    end
    if ((power_early[key] - power_late[key]) > tolerance * power_prompt[key] ||
        (power_late[key] - power_early[key]) > tolerance * power_prompt[key]) begin
      fail("early_late_balance", $sformatf("phase %0d band %0d channel %0d early %e late %e prompt %e",
           key / (4 * CHANNELS), key / CHANNELS % 4, key % CHANNELS, power_early[key], power_late[key],
           power_prompt[key]));
    end
  end
endfunction

// The corrected code phase of chosen records must match the phase at the ADC.
function automatic void check_truth();
  logic [127:0] line;
  int key;
  int offset;
  int difference;
  for (int t = 0; t < truth_limit; t++) begin
    line = index_table[TRUTH_BASE + t];
    if (!line[127]) continue;
    key = index_key(int'(line[121:120]), int'(line[119:118]), int'(line[117:112]));
    offset = int'(line[111:88]);
    check_count++;
    if (offset > 3 || !early_seen[key][offset]) begin
      fail("adc_phase", $sformatf("record %0d of band %0d channel %0d never arrived", offset, line[119:118],
           line[117:112]));
      continue;
    end
    difference = int'($signed(early_phases[key][offset])) - int'($signed(line[71:48]));
    if (difference > int'(line[23:0]) || -difference > int'(line[23:0])) begin
      fail("adc_phase", $sformatf("band %0d channel %0d record %0d code phase %0d, phase at the ADC %0d",
           line[119:118], line[117:112], offset, $signed(early_phases[key][offset]), $signed(line[71:48])));
    end
  end
endfunction

function automatic void print_chunk_figure();
  int bands_seen;
  real total;
  real clocks;
  if (figure_phase < 0) return;
  bands_seen = 0;
  total = 0.0;
  for (int band = 0; band < 4; band++) begin
    if (figure_count[band] == 0) continue;
    clocks = 768.0 * real'(figure_last - figure_first + 1) / real'(figure_count[band]);
    $display("band %0d: %0d jobs in chunks %0d to %0d, %0.2f clocks a job", band, figure_count[band],
             figure_first, figure_last, clocks);
    total += clocks;
    bands_seen++;
  end
  if (bands_seen == 0) begin
    fail("chunk_cycles", "no record in the measured window");
    return;
  end
  $display("FIGURE chunk_cycles %0.2f", total / real'(bands_seen));
endfunction

// SCRIPT

int core_count = -1000000;

function automatic bit status_accepted(input int status, input logic [7:0] mask);
  return mask[status];
endfunction

task automatic run_script();
  logic [127:0] line;
  logic [7:0] op;
  logic [23:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] value;
  logic [15:0] half;
  int status;
  int position;
  position = 1;
  forever begin
    line = script[position];
    op = line[127:120];
    a = line[119:96];
    b = line[95:64];
    c = line[63:32];
    d = line[31:0];
    if (op == OP_END || op === 8'hxx) break;
    case (op)
      OP_WAIT_CORE: begin
        if (ring_trace) $display("script waits from clock %0d until clock %0d", core_count, b);
        if (core_count > int'(b) + int'(c)) begin
          fail("script_timing", $sformatf("clock %0d reached at %0d, later than the %0d clocks that the case allows",
               b, core_count, c));
        end
        while (core_count < int'(b)) @(posedge clk_core);
      end
      OP_WAIT_CLOCKS: begin
        repeat (b) @(posedge clk_core);
      end
      OP_WAIT_RING: begin
        repeat (b) @(posedge clk_ring);
      end
      OP_WRITE: begin
        ring_write(a[3:0], b[15:0], c);
      end
      OP_READ: begin
        ring_read(a[3:0], b[15:0], value);
        check_count++;
        if ((value & d) != (c & d)) begin
          fail("register_read", $sformatf("node %0d address %h read %h, expected %h under mask %h", a[3:0],
               b[15:0], value, c, d));
        end
      end
      OP_BURST_BEGIN: begin
        burst_joined.delete();
        burst_node.delete();
        burst_address.delete();
        burst_data.delete();
      end
      OP_BURST_ITEM: begin
        burst_joined.push_back(a[8]);
        burst_node.push_back(a[3:0]);
        burst_address.push_back(b[15:0]);
        burst_data.push_back(c);
      end
      OP_BURST_END: begin
        burst_busy = 0;
        burst_window = c == 0 ? 8 : int'(c);
        ring_write_burst(a[0]);
        check_count++;
        if (burst_busy < int'(b)) begin
          fail("burst_busy", $sformatf("%0d busy answers, at least %0d expected", burst_busy, b));
        end
      end
      OP_HALF_WRITE: begin
        ring_half_access(4'h2, a[3:0], b[15:0], c[15:0], status, half);
        check_count++;
        if (!status_accepted(status, d[7:0])) begin
          fail("half_write_status", $sformatf("node %0d address %h status %0d, accepted %b", a[3:0], b[15:0],
               status, d[3:0]));
        end
      end
      OP_HALF_READ: begin
        ring_half_access(4'h1, a[3:0], b[15:0], 16'd0, status, half);
        check_count++;
        if (!status_accepted(status, d[7:0])) begin
          fail("half_read_status", $sformatf("node %0d address %h status %0d, accepted %b", a[3:0], b[15:0],
               status, d[3:0]));
        end else if (d[8] && status == STATUS_DONE && half != c[15:0]) begin
          fail("half_read_data", $sformatf("node %0d address %h read %h, expected %h", a[3:0], b[15:0], half,
               c[15:0]));
        end
      end
      OP_RAW_FRAME: begin
        raw_frame(a, b[15:0], c[15:0], d[15:0]);
      end
      OP_PHASE: begin
        record_phase = int'(a);
      end
      OP_WAIT_RECORDS: begin
        while (phase_outstanding(record_phase, 1'b0) > 0) repeat (256) @(posedge clk_core);
      end
      OP_CLOCKS: begin
        if (b != 0) ring_half = real'(b) * 0.0005ns;
        $display("FIGURE clocks_set_ns %0d", int'($realtime / 1ns));
        if (c != 0) level_nav_period(int'(c));
      end
      OP_FIGURE: begin
        figure_phase = int'(a);
        figure_first = int'(b);
        figure_last = int'(c);
      end
      default: begin
        level_operation(op, a, b, c, d);
      end
    endcase
    position++;
  end
  level_script_end();
  finish_bench();
endtask

// A frame of one to three words, for broken frames and requests that the
// node must pass on. With a[8] set the same three words must come back.
task automatic raw_frame(input logic [23:0] a, input logic [15:0] header, input logic [15:0] address,
                         input logic [15:0] data);
  logic [5:0] tag;
  logic [47:0] answer;
  int waited;
  tag = header[5:0];
  if (ring_tag_busy[tag]) fail("ring_tags", "raw frame tag in use");
  ring_tag_busy[tag] = a[8];
  ring_answer_valid[tag] = 1'b0;
  ring_tx_queue.push_back({a[1:0], header, address, data});
  if (!a[8]) begin
    repeat (8) @(posedge clk_ring);
    return;
  end
  waited = 0;
  while (!ring_answer_valid[tag] && waited < 4 * ring_tx_queue.size() + 96) begin
    @(posedge clk_ring);
    waited++;
  end
  ring_tag_busy[tag] = 1'b0;
  check_count++;
  answer = ring_answer[tag];
  if (!ring_answer_valid[tag]) begin
    fail("ring_pass", $sformatf("frame %h %h %h did not come back", header, address, data));
  end else if (answer != {header, address, data}) begin
    fail("ring_pass", $sformatf("frame %h %h %h came back as %h %h %h", header, address, data, answer[47:32],
         answer[31:16], answer[15:0]));
  end
endtask

initial begin
  logic [31:0] limit;
  #1ns;
  limit = script[0][63:32];
  #(real'(limit) * 1us);
  fail("watchdog", $sformatf("test did not finish in %0d us", limit));
  finish_bench();
end

// CASE LOADING

task automatic load_case(input string level);
  if (!$value$plusargs("test=%s", test_name)) begin
    $display("BENCH FAIL no +test=NAME given");
    $finish;
  end
  ring_trace = $test$plusargs("trace");
  key_limit = PHASES * 4 * CHANNELS;
  tag_limit = 64;
  table_limit = 256;
  truth_limit = TRUTH_LINES;
  satellite_limit = SATELLITES;
  for (int key = 0; key < key_limit; key++) begin
    record_pointer[key] = 0;
    record_missing[key] = 0;
    for (int k = 0; k < 4; k++) early_seen[key][k] = 1'b0;
    power_early[key] = 0.0;
    power_prompt[key] = 0.0;
    power_late[key] = 0.0;
  end
  for (int k = 0; k < PHASES * 4; k++) begin
    last_job[k] = '0;
    last_job_valid[k] = 1'b0;
  end
  for (int band = 0; band < 4; band++) figure_count[band] = 0;
  for (int t = 0; t < tag_limit; t++) begin
    ring_answer_valid[t] = 1'b0;
    ring_tag_busy[t] = 1'b0;
  end
  case_prefix = {"tests/cases/", level, "_", test_name};
  $readmemh({case_prefix, "_script.hex"}, script);
  $readmemh({case_prefix, "_signal.hex"}, signal_table);
  $readmemh({case_prefix, "_chips.hex"}, chip_table);
  $readmemh({case_prefix, "_records.hex"}, expected);
  for (int line = 0; line < INDEX_LINES; line++) index_table[line] = '0;
  $readmemh({case_prefix, "_index.hex"}, index_table);
  for (int i = 0; i < table_limit; i++) begin
    cos_table[i] = int'(signal_table[i]);
    sin_table[i] = int'(signal_table[256 + i]);
  end
  for (int band = 0; band < BANDS; band++) synth_restart(band);
  ring_half = real'(script[0][95:64]) * 0.0005ns;
  $display("test %s: ring period %0d ps, watchdog %0d us", test_name, script[0][95:64], script[0][63:32]);
endtask

task automatic finish_bench();
  for (int phase = 0; phase < key_limit / (4 * CHANNELS); phase++) begin
    if (index_table[768 + phase][73]) void'(phase_outstanding(phase, 1'b1));
  end
  check_peaks();
  check_truth();
  print_chunk_figure();
  $display("%0d records received, %0d expected records skipped, %0d ring frames answered, %0d broken frames",
           records_received, records_missing_total, ring_frames_out, ring_broken_frames);
  $display("%0d checks, %0d errors", check_count, error_count);
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
endtask
