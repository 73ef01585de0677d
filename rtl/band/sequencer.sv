// Channel sequencer: state load, code window, job, accumulation, write-back and record.
module sequencer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           band_id,

  // BAND TIMING
  input  logic                 chunk_done,
  input  logic [23:0]          chunk_number,
  input  logic                 epoch_strobe,

  // REGISTERS
  input  logic [3:0]           slot_offset,
  input  logic [47:0]          channel_enable,
  input  logic                 access_request,
  input  logic                 access_write,
  input  logic [14:0]          access_address,
  input  logic [31:0]          access_write_data,
  output logic                 access_done,
  output logic [31:0]          access_read_data,

  // CODE GENERATOR
  output logic                 generator_start,
  output logic [3:0]           generator_code_type,
  output logic [27:0]          generator_state,
  output logic [27:0]          generator_start_state,
  output logic [19:0]          generator_chip_index,
  output logic [19:0]          generator_code_length,
  output logic [3:0]           generator_advance,
  input  logic                 generator_done,
  input  logic [14:0]          generator_chips,
  input  logic [27:0]          generator_next_state,

  // CODE MEMORY
  output logic                 code_req_valid,
  output logic [17:0]          code_req_addr,
  input  logic                 code_rsp_valid,
  input  logic [14:0]          code_rsp_chips,

  // CHUNK BUFFER
  output logic                 buffer_read_enable,
  output logic                 buffer_read_bank,
  output logic [5:0]           buffer_read_group,

  // CORRELATOR
  output logic                 job_start,
  output logic [31:0]          job_carrier_phase,
  output logic [31:0]          job_carrier_rate,
  output logic [31:0]          job_code_fraction,
  output logic [31:0]          job_code_rate,
  output logic [15:0]          job_window,
  output logic [3:0]           job_code_type,
  output logic                 job_narrow,
  output logic                 job_sample_valid,
  output logic                 correlator_busy,
  input  logic                 result_valid,
  input  logic [15:0]          result_early_i,
  input  logic [15:0]          result_early_q,
  input  logic [15:0]          result_prompt_i,
  input  logic [15:0]          result_prompt_q,
  input  logic [15:0]          result_late_i,
  input  logic [15:0]          result_late_q,

  // DUMP
  output logic                 record_valid,
  output logic [255:0]         record
);

  localparam logic [3:0] MEMORY_CODE = 4'd7;
  localparam logic [5:0] LAST_GROUP = 6'(64 / LANES - 1);

  // SLOT SCHEDULE
  logic [3:0]  phase;
  logic [15:0] slot_clock;
  logic        load_next;
  logic [5:0]  load_channel;
  logic        load_valid;
  logic        load_first;
  logic [23:0] frame_chunk;
  logic [47:0] channel_running;

  slot_schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .chunk_done      (chunk_done),
    .chunk_number    (chunk_number),
    .epoch_strobe    (epoch_strobe),
    .slot_offset     (slot_offset),
    .channel_enable  (channel_enable),
    .phase           (phase),
    .slot_clock      (slot_clock),
    .load_next       (load_next),
    .load_channel    (load_channel),
    .load_valid      (load_valid),
    .load_first      (load_first),
    .frame_chunk     (frame_chunk),
    .channel_running (channel_running)
  );

  // Stage registers move at clock 1 of every slot. A slot loads at clock 0, merges at
  // clock 1, prepares until clock 1 of the next slot, runs its job from clock 4 of the
  // next slot and is written back at clock 15 of the slot after that.
  logic shift;
  logic unused_clocks;

  assign shift = slot_clock[1];
  assign unused_clocks = ^{slot_clock[13:12], slot_clock[0]};

  // The stage registers take a new slot once in 16 clocks, so they sit behind a
  // clock gate instead of an enable. The gate is open in reset.
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (shift || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (stage_clock)
  );

  // LOAD TAGS
  logic        tag_load_valid;
  logic [5:0]  tag_load_channel;
  logic        tag_load_first;
  logic [23:0] tag_load_chunk;
  logic        merge_valid;
  logic [5:0]  merge_channel;
  logic [23:0] merge_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_load_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      tag_load_valid <= load_next && load_valid;
      merge_valid <= tag_load_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_load_channel <= load_channel;
    tag_load_first <= load_first;
    tag_load_chunk <= frame_chunk;
    merge_channel <= tag_load_channel;
    merge_chunk <= tag_load_chunk;
  end

  // CHANNEL ACCESS
  logic [5:0]   access_channel;
  logic         access_accumulator;
  logic [3:0]   access_field;
  logic [31:0]  access_data;
  logic         access_merge_pending;
  logic         access_modify_issue;
  logic         access_read_next;
  logic         access_write_next;
  logic         access_in_flight;
  logic         merge_hit;
  logic         merge_written;
  logic [255:0] nco_read_data;
  logic [255:0] acc_read_data;

  channel_access u_access (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (access_request),
    .write             (access_write),
    .address           (access_address),
    .write_data        (access_write_data),
    .done              (access_done),
    .read_data         (access_read_data),
    .phase             (phase),
    .channel_running   (channel_running[access_channel]),
    .channel_in_flight (access_in_flight),
    .merge_taken       (merge_hit),
    .merge_written     (merge_written),
    .nco_read_data     (nco_read_data),
    .acc_read_data     (acc_read_data),
    .channel           (access_channel),
    .accumulator       (access_accumulator),
    .field             (access_field),
    .data              (access_data),
    .merge_pending     (access_merge_pending),
    .modify_issue      (access_modify_issue),
    .ram_read_next     (access_read_next),
    .ram_write_next    (access_write_next)
  );

  // STATE MEMORIES
  logic         nco_enable;
  logic         nco_write;
  logic [5:0]   nco_address;
  logic [255:0] nco_write_data;
  logic         acc_enable;
  logic         acc_write;
  logic [5:0]   acc_address;
  logic [255:0] acc_write_data;
  logic         finish_valid;
  logic [5:0]   finish_channel;
  logic [255:0] finish_nco_word;
  logic [255:0] finish_acc_word;
  logic [255:0] merged_nco;
  logic [255:0] merged_acc;
  logic         write_back_next;

  // The write-back strobe is registered because it selects 512 data bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_next <= 1'b0;
    end else begin
      write_back_next <= slot_clock[13] && finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_enable <= 1'b0;
      nco_write <= 1'b0;
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
    end else if (load_next) begin
      nco_enable <= load_valid;
      nco_write <= 1'b0;
      acc_enable <= load_valid;
      acc_write <= 1'b0;
    end else if (write_back_next) begin
      nco_enable <= 1'b1;
      nco_write <= 1'b1;
      acc_enable <= 1'b1;
      acc_write <= 1'b1;
    end else begin
      nco_enable <= (access_read_next || access_write_next) && !access_accumulator;
      nco_write <= access_write_next;
      acc_enable <= (access_read_next || access_write_next) && access_accumulator;
      acc_write <= access_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      nco_address <= load_channel;
      acc_address <= load_channel;
    end else if (write_back_next) begin
      nco_address <= finish_channel;
      acc_address <= finish_channel;
    end else begin
      nco_address <= access_channel;
      acc_address <= access_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back_next) begin
      nco_write_data <= finish_nco_word;
      acc_write_data <= finish_acc_word;
    end else if (access_write_next) begin
      nco_write_data <= merged_nco;
      acc_write_data <= merged_acc;
    end
  end

  sram_64x256 u_nco_ram (
    .clk        (clk),
    .enable     (nco_enable),
    .write      (nco_write),
    .address    (nco_address),
    .write_data (nco_write_data),
    .read_data  (nco_read_data)
  );

  sram_64x256 u_acc_ram (
    .clk        (clk),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_write_data),
    .read_data  (acc_read_data)
  );

  // FIELD MERGE
  // The memories hold their read data until the next access, and the schedule puts
  // no access between a read and its use. One pair of merge units serves the pending
  // ring write at a slot's load (clock 1) and the read-modify-write of a stopped
  // channel (clocks 2 to 13). Their field selects and the clear of a first job are
  // decided a clock ahead, because each drives a few hundred multiplexers.
  logic [9:0]   field_onehot;
  logic [9:0]   nco_merge_fields;
  logic [9:0]   acc_merge_fields;
  logic         merge_next;
  logic         clear_accumulators;
  logic [255:0] acc_loaded;

  assign field_onehot = 10'd1 << access_field;
  assign merge_next = (tag_load_valid
                       && access_merge_pending
                       && (access_channel == tag_load_channel))
                   || access_modify_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_hit <= 1'b0;
      clear_accumulators <= 1'b0;
      nco_merge_fields <= 10'd0;
      acc_merge_fields <= 10'd0;
    end else begin
      merge_hit <= tag_load_valid && access_merge_pending && (access_channel == tag_load_channel);
      clear_accumulators <= tag_load_valid && tag_load_first;
      nco_merge_fields <= (merge_next && !access_accumulator) ? field_onehot : 10'd0;
      acc_merge_fields <= (merge_next && access_accumulator) ? field_onehot : 10'd0;
    end
  end

  always_comb begin
    acc_loaded = acc_read_data;
    if (clear_accumulators) begin
      acc_loaded[143:0] = 144'd0;
      acc_loaded[163:144] = 20'd0;
      acc_loaded[199:184] = 16'd0;
    end
  end

  state_field_merge #(
    .ACCUMULATOR (1'b0)
  ) u_merge_nco (
    .field_enable (nco_merge_fields),
    .data         (access_data),
    .word_in      (nco_read_data),
    .word_out     (merged_nco)
  );

  state_field_merge #(
    .ACCUMULATOR (1'b1)
  ) u_merge_acc (
    .field_enable (acc_merge_fields),
    .data         (access_data),
    .word_in      (acc_loaded),
    .word_out     (merged_acc)
  );

  // PREPARE
  logic         prep_valid;
  logic [5:0]   prep_channel;
  logic [23:0]  prep_chunk;
  logic         prep_merge;
  logic [31:0]  prep_carrier_phase;
  logic [31:0]  prep_carrier_rate;
  logic [31:0]  prep_code_fraction;
  logic [31:0]  prep_code_rate;
  logic [19:0]  prep_chip_index;
  logic [27:0]  prep_state;
  logic [27:0]  prep_start_state;
  logic [19:0]  prep_code_length;
  logic [15:0]  prep_config;
  logic         prep_previous_chip;
  logic [143:0] prep_sums;
  logic [19:0]  prep_count;
  logic [19:0]  prep_length;
  logic [15:0]  prep_epoch;
  logic [17:0]  prep_code_base;
  logic [3:0]   prep_advance;
  logic [31:0]  prep_phase_next;
  logic [31:0]  prep_fraction_next;
  logic [20:0]  prep_chip_next;
  logic [19:0]  prep_count_sum;
  logic [20:0]  prep_count_over;
  logic         prep_dump;
  logic [19:0]  prep_count_next;
  logic [15:0]  prep_epoch_next;
  logic [23:0]  prep_code_phase;
  logic         fraction_carry;
  logic         phase_carry;
  logic         address_carry;
  logic [8:0]   address_low;
  logic [11:0]  chip_low;
  logic         chip_borrow;
  logic         chip_short;
  logic [11:0]  count_low;
  logic         count_borrow;
  logic         count_again;

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= merge_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    prep_channel <= merge_channel;
    prep_chunk <= merge_chunk;
    prep_merge <= merge_hit;
    prep_carrier_phase <= merged_nco[31:0];
    prep_carrier_rate <= merged_nco[63:32];
    prep_code_fraction <= merged_nco[95:64];
    prep_code_rate <= merged_nco[127:96];
    prep_chip_index <= merged_nco[147:128];
    prep_state <= merged_nco[175:148];
    prep_start_state <= merged_nco[203:176];
    prep_code_length <= merged_nco[223:204];
    prep_config <= merged_nco[239:224];
    prep_previous_chip <= merged_nco[240];
    prep_sums <= merged_acc[143:0];
    prep_count <= merged_acc[163:144];
    prep_length <= merged_acc[183:164];
    prep_epoch <= merged_acc[199:184];
    prep_code_base <= merged_acc[217:200];
  end

  // ARITHMETIC
  // Every sum is cut into pieces, one piece a clock, because a carry across more
  // than about 16 bits does not fit one clock at the slow corner and the slot has
  // clocks to spare. The code rate is below 0.2 chip a sample, so its top two bits
  // are zero and the chips passed in a job fit in four bits.
  logic        chip_carry;
  logic        count_carry;
  logic [12:0] chip_difference_low;
  logic [9:0]  chip_difference_high;
  logic [12:0] count_difference_low;
  logic [9:0]  count_difference_high;

  assign chip_difference_low = {1'b0, prep_chip_next[11:0]} - {1'b0, prep_code_length[11:0]};
  assign chip_difference_high = {1'b0, prep_chip_next[20:12]} - {2'b00, prep_code_length[19:12]} - {9'd0, chip_borrow};
  assign count_difference_low = {1'b0, prep_count_over[11:0]} - {1'b0, prep_length[11:0]};
  assign count_difference_high = {1'b0, prep_count_over[20:12]} - {2'b00, prep_length[19:12]} - {9'd0, count_borrow};

  // Code position, carrier phase and window address
  always_ff @(posedge clk) begin
    if (slot_clock[2]) begin
      {fraction_carry, prep_fraction_next[21:0]} <= {1'b0, prep_code_fraction[21:0]} + {1'b0, prep_code_rate[15:0], 6'd0};
      {phase_carry, prep_phase_next[15:0]} <= {1'b0, prep_carrier_phase[15:0]} + {1'b0, prep_carrier_rate[9:0], 6'd0};
      {address_carry, address_low} <= {1'b0, prep_code_base[8:0]} + {1'b0, prep_chip_index[8:0]};
    end

    if (slot_clock[3]) begin
      {prep_advance, prep_fraction_next[31:22]} <= {4'd0, prep_code_fraction[31:22]} + prep_code_rate[29:16] + {13'd0, fraction_carry};
      {phase_carry, prep_phase_next[23:16]} <= {1'b0, prep_carrier_phase[23:16]} + {1'b0, prep_carrier_rate[17:10]} + {8'd0, phase_carry};
    end

    if (slot_clock[4]) begin
      prep_phase_next[31:24] <= prep_carrier_phase[31:24] + prep_carrier_rate[25:18] + {7'd0, phase_carry};
    end
  end

  // Chip index modulo the code length. One subtraction is enough unless the length
  // is below 32, and then the index is below 32 and the rest of the slot subtracts
  // five-bit values.
  always_ff @(posedge clk) begin
    if (slot_clock[4]) begin
      {chip_carry, prep_chip_next[9:0]} <= {1'b0, prep_chip_index[9:0]} + {7'd0, prep_advance};
      chip_short <= (prep_code_length[19:5] == 15'd0);
    end else if (slot_clock[5]) begin
      prep_chip_next[20:10] <= {1'b0, prep_chip_index[19:10]} + {10'd0, chip_carry};
    end else if (slot_clock[6]) begin
      chip_low <= chip_difference_low[11:0];
      chip_borrow <= chip_difference_low[12];
    end else if (slot_clock[7]) begin
      if (!chip_difference_high[9]) begin
        prep_chip_next <= {chip_difference_high[8:0], chip_low};
      end
    end else if (chip_short && (prep_chip_next[4:0] >= prep_code_length[4:0])) begin
      prep_chip_next[4:0] <= prep_chip_next[4:0] - prep_code_length[4:0];
    end
  end

  // Integration count and dump decision
  always_ff @(posedge clk) begin
    if (slot_clock[4]) begin
      prep_count_sum[9:0] <= prep_count[9:0] + {6'd0, prep_advance};
      {count_carry, prep_count_over[9:0]} <= {1'b0, prep_count[9:0]} + {7'd0, prep_advance};
    end else if (slot_clock[5]) begin
      prep_count_sum[19:10] <= prep_count[19:10] + {9'd0, count_carry};
      prep_count_over[20:10] <= {1'b0, prep_count[19:10]} + {10'd0, count_carry};
    end else if (slot_clock[6] || slot_clock[8]) begin
      count_low <= count_difference_low[11:0];
      count_borrow <= count_difference_low[12];
    end else if (slot_clock[7]) begin
      prep_dump <= !count_difference_high[9];
      prep_count_over <= {count_difference_high[8:0], count_low};
    end else if (slot_clock[9]) begin
      count_again <= !count_difference_high[9];
    end

    if (slot_clock[10]) begin
      if (!prep_dump) begin
        prep_count_next <= prep_count_sum;
      end else if (count_again) begin
        prep_count_next <= 20'd0;
      end else begin
        prep_count_next <= prep_count_over[19:0];
      end
      prep_epoch_next <= prep_epoch + {15'd0, prep_dump};
    end

    if (slot_clock[11]) begin
      if (prep_count_next < 20'd128) begin
        prep_code_phase <= {1'b0, prep_count_next[6:0], prep_fraction_next[31:16]};
      end else begin
        prep_code_phase <= 24'h7f_ffff;
      end
    end
  end

  // CODE WINDOW
  // LFSR codes come from the generator, memory codes from the top. Each slot uses
  // exactly one of them, so one window register takes whichever answers.
  logic [14:0] window_chips;
  logic [27:0] window_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_start <= 1'b0;
      code_req_valid <= 1'b0;
    end else begin
      generator_start <= slot_clock[3] && prep_valid && (prep_config[3:0] != MEMORY_CODE);
      code_req_valid <= slot_clock[3] && prep_valid && (prep_config[3:0] == MEMORY_CODE);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_clock[3]) begin
      code_req_addr <= {prep_code_base[17:9] + prep_chip_index[17:9] + {8'd0, address_carry}, address_low};
    end
  end

  assign generator_code_type = prep_config[3:0];
  assign generator_state = prep_state;
  assign generator_start_state = prep_start_state;
  assign generator_chip_index = prep_chip_index;
  assign generator_code_length = prep_code_length;
  assign generator_advance = prep_advance;

  always_ff @(posedge clk) begin
    if (generator_done) begin
      window_chips <= generator_chips;
      window_state <= generator_next_state;
    end else if (code_rsp_valid) begin
      window_chips <= code_rsp_chips;
    end
  end

  // JOB
  logic         job_valid;
  logic [5:0]   job_channel;
  logic [23:0]  job_chunk;
  logic         job_merge;
  logic [31:0]  job_phase;
  logic [31:0]  job_rate;
  logic [31:0]  job_fraction;
  logic [31:0]  job_code_speed;
  logic [27:0]  job_state;
  logic [27:0]  job_start_state;
  logic [19:0]  job_code_length;
  logic [15:0]  job_config;
  logic         job_previous_chip;
  logic [143:0] job_sums;
  logic [19:0]  job_length;
  logic [17:0]  job_code_base;
  logic [3:0]   job_advance;
  logic [31:0]  job_phase_next;
  logic [31:0]  job_fraction_next;
  logic [19:0]  job_chip_next;
  logic         job_dump;
  logic [19:0]  job_count_next;
  logic [15:0]  job_epoch_next;
  logic [23:0]  job_code_phase;
  logic [27:0]  job_state_next;
  logic         job_previous_next;
  logic [15:0]  window;

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= prep_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    job_channel <= prep_channel;
    job_chunk <= prep_chunk;
    job_merge <= prep_merge;
    job_phase <= prep_carrier_phase;
    job_rate <= prep_carrier_rate;
    job_fraction <= prep_code_fraction;
    job_code_speed <= prep_code_rate;
    job_state <= prep_state;
    job_start_state <= prep_start_state;
    job_code_length <= prep_code_length;
    job_config <= prep_config;
    job_previous_chip <= prep_previous_chip;
    job_sums <= prep_sums;
    job_length <= prep_length;
    job_code_base <= prep_code_base;
    job_advance <= prep_advance;
    job_phase_next <= prep_phase_next;
    job_fraction_next <= prep_fraction_next;
    job_chip_next <= prep_chip_next[19:0];
    job_dump <= prep_dump;
    job_count_next <= prep_count_next;
    job_epoch_next <= prep_epoch_next;
    job_code_phase <= prep_code_phase;
  end

  assign window = {window_chips, job_previous_chip};

  always_ff @(posedge clk) begin
    if (slot_clock[4]) begin
      job_previous_next <= window[job_advance];
      if (job_config[3:0] == MEMORY_CODE) begin
        job_state_next <= job_state;
      end else begin
        job_state_next <= window_state;
      end
    end
  end

  // Narrow spacing stays off in revision A. Configuration bit 15 is kept in nco_ram
  // so that the revision B change only has to connect it.
  assign job_carrier_phase = job_phase;
  assign job_carrier_rate = job_rate;
  assign job_code_fraction = job_fraction;
  assign job_code_rate = job_code_speed;
  assign job_window = window;
  assign job_code_type = job_config[3:0];
  assign job_narrow = 1'b0;

  // SAMPLE READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      buffer_read_enable <= 1'b0;
      job_sample_valid <= 1'b0;
    end else begin
      job_start <= slot_clock[3] && job_valid;
      job_sample_valid <= buffer_read_enable;
      if (slot_clock[3] && job_valid) begin
        buffer_read_enable <= 1'b1;
      end else if (buffer_read_group == LAST_GROUP) begin
        buffer_read_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_clock[3]) begin
      buffer_read_group <= 6'd0;
      buffer_read_bank <= job_chunk[0];
    end else if (buffer_read_enable) begin
      buffer_read_group <= buffer_read_group + 6'd1;
    end
  end

  // FINISH
  logic [23:0]  finish_chunk;
  logic         finish_merge;
  logic [31:0]  finish_rate;
  logic [31:0]  finish_code_speed;
  logic [27:0]  finish_start_state;
  logic [19:0]  finish_code_length;
  logic [15:0]  finish_config;
  logic [24:0]  finish_total [6];
  logic [19:0]  finish_length;
  logic [17:0]  finish_code_base;
  logic [31:0]  finish_phase_next;
  logic [31:0]  finish_fraction_next;
  logic [19:0]  finish_chip_next;
  logic         finish_dump;
  logic [19:0]  finish_count_next;
  logic [15:0]  finish_epoch_next;
  logic [23:0]  finish_code_phase;
  logic [27:0]  finish_state_next;
  logic         finish_previous_next;
  logic [15:0]  result [6];

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= job_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    finish_channel <= job_channel;
    finish_chunk <= job_chunk;
    finish_merge <= job_merge;
    finish_rate <= job_rate;
    finish_code_speed <= job_code_speed;
    finish_start_state <= job_start_state;
    finish_code_length <= job_code_length;
    finish_config <= job_config;
    finish_length <= job_length;
    finish_code_base <= job_code_base;
    finish_phase_next <= job_phase_next;
    finish_fraction_next <= job_fraction_next;
    finish_chip_next <= job_chip_next;
    finish_dump <= job_dump;
    finish_count_next <= job_count_next;
    finish_epoch_next <= job_epoch_next;
    finish_code_phase <= job_code_phase;
    finish_state_next <= job_state_next;
    finish_previous_next <= job_previous_next;
  end

  assign result[0] = result_early_i;
  assign result[1] = result_early_q;
  assign result[2] = result_prompt_i;
  assign result[3] = result_prompt_q;
  assign result[4] = result_late_i;
  assign result[5] = result_late_q;

  // The sum is kept one bit wider and saturated once, when the words are composed.
  // A result is added in two clocks, the low 13 bits first.
  logic [5:0] total_carry;
  logic [2:0] result_top [6];
  logic       total_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_pending <= 1'b0;
    end else begin
      total_pending <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (shift) begin
        finish_total[i] <= {job_sums[24*i+23], job_sums[24*i +: 24]};
      end else if (result_valid) begin
        {total_carry[i], finish_total[i][12:0]} <= {1'b0, finish_total[i][12:0]} + {1'b0, result[i][12:0]};
        result_top[i] <= result[i][15:13];
      end else if (total_pending) begin
        finish_total[i][24:13] <= finish_total[i][24:13] + {{9{result_top[i][2]}}, result_top[i]} + {11'd0, total_carry[i]};
      end
    end
  end

  // WRITE-BACK AND RECORD
  logic [143:0] saturated;
  logic [143:0] sums_kept;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (finish_total[i][24] == finish_total[i][23]) begin
        saturated[24*i +: 24] = finish_total[i][23:0];
      end else if (finish_total[i][24]) begin
        saturated[24*i +: 24] = 24'h80_0000;
      end else begin
        saturated[24*i +: 24] = 24'h7f_ffff;
      end
    end
  end

  assign sums_kept = finish_dump ? 144'd0 : saturated;

  assign finish_nco_word = {15'd0,
                            finish_previous_next,
                            finish_config,
                            finish_code_length,
                            finish_start_state,
                            finish_state_next,
                            finish_chip_next,
                            finish_code_speed,
                            finish_fraction_next,
                            finish_rate,
                            finish_phase_next};

  assign finish_acc_word = {38'd0,
                            finish_code_base,
                            finish_epoch_next,
                            finish_length,
                            finish_count_next,
                            sums_kept};

  assign merge_written = slot_clock[15] && finish_valid && finish_merge;

  // The record leaves at clock 14, as soon as the last result can have been added.
  // The finish stage holds it for the four clocks of its beats.
  assign record_valid = slot_clock[14] && finish_valid && finish_dump;
  assign record = {finish_epoch_next,
                   finish_chunk,
                   finish_rate[31:16],
                   finish_code_speed[29:14],
                   finish_code_phase,
                   2'b00,
                   finish_config[9:4],
                   band_id,
                   finish_channel,
                   saturated};

  assign correlator_busy = job_valid || finish_valid;

  // In-flight check for the read-modify-write of a stopped channel, from the load
  // decision on
  assign access_in_flight = (load_valid && load_channel == access_channel)
                         || (tag_load_valid && tag_load_channel == access_channel)
                         || (merge_valid && merge_channel == access_channel)
                         || (prep_valid && prep_channel == access_channel)
                         || (job_valid && job_channel == access_channel)
                         || (finish_valid && finish_channel == access_channel);

endmodule
