// Slot counter aligned to the chunk boundary, with the channel start and stop rules.
module slot_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chunk_done,
  input  logic [23:0] chunk_number,
  input  logic        epoch_strobe,
  input  logic [3:0]  slot_offset,
  input  logic [47:0] channel_enable,
  output logic [3:0]  phase,             // clock within the slot
  output logic [15:0] slot_clock,        // phase, one-hot
  output logic        load_next,         // a state load starts in the next clock
  output logic [5:0]  load_channel,
  output logic        load_valid,
  output logic        load_first,
  output logic [23:0] frame_chunk,       // chunk that the loads of this frame serve
  output logic [47:0] channel_running
);

  localparam logic [9:0] LAST_CLOCK = 10'd767;
  localparam logic [9:0] FRAME_START_CLOCK = 10'd765;

  // A load at frame clock 0 starts the job of slot 0 twenty clocks later, one clock
  // after chunk_done plus the slot offset. So the clock after chunk_done is 20 - offset.
  localparam logic [9:0] ALIGN_CLOCK = 10'd20;

  // FRAME COUNTER
  logic [9:0] position;
  logic [9:0] position_next;
  logic       frame_start;

  always_comb begin
    if (chunk_done) begin
      position_next = ALIGN_CLOCK - {6'd0, slot_offset};
    end else if (position == LAST_CLOCK) begin
      position_next = 10'd0;
    end else begin
      position_next = position + 10'd1;
    end
  end

  // The phase is also kept one-hot, because each phase strobe enables a wide
  // group of stage registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 10'd0;
      slot_clock <= 16'd1;
    end else begin
      position <= position_next;
      slot_clock <= 16'd1 << position_next[3:0];
    end
  end

  assign phase = position[3:0];
  assign load_next = slot_clock[15];
  assign frame_start = (position == FRAME_START_CLOCK);

  // The next slot's channel is set at clock 13, and its enable and first-job flags
  // are taken at clock 14, two clocks ahead of its load.
  logic [47:0] active;
  logic [47:0] first;

  always_ff @(posedge clk) begin
    if (slot_clock[13]) begin
      if (position[9:4] == 6'd47) begin
        load_channel <= 6'd0;
      end else begin
        load_channel <= position[9:4] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
    end else if (slot_clock[14]) begin
      load_valid <= active[load_channel] && channel_enable[load_channel];
      load_first <= first[load_channel];
    end
  end

  // The chunk tag is counted up in two halves, the low one a clock ahead.
  logic [11:0] chunk_low;
  logic        chunk_carry;

  always_ff @(posedge clk) begin
    {chunk_carry, chunk_low} <= {1'b0, chunk_number[11:0]} + 13'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_chunk <= 24'd0;
    end else if (frame_start) begin
      frame_chunk <= {chunk_number[23:12] + {11'd0, chunk_carry}, chunk_low};
    end
  end

  // CHANNEL START AND STOP
  // An enable seen at an epoch strobe arms the channel. The chunk that holds the
  // strobe ends at the next chunk_done, and the channel runs from the frame after it.
  logic [47:0] armed;
  logic [47:0] starting;
  logic [47:0] waiting;
  logic [47:0] armed_next;
  logic [47:0] starting_next;
  logic [47:0] active_next;
  logic [47:0] first_next;
  logic [47:0] armed_strobe;

  assign waiting = channel_enable & ~active & ~starting;

  always_comb begin
    armed_strobe = armed;
    if (epoch_strobe) begin
      armed_strobe = armed | waiting;
    end

    armed_next = armed_strobe;
    starting_next = starting;
    active_next = active;
    first_next = first;

    if (frame_start) begin
      active_next = active | starting;
      first_next = first | starting;
      starting_next = 48'd0;
    end

    if (chunk_done) begin
      starting_next = starting_next | armed_strobe;
      armed_next = 48'd0;
    end

    if (load_next && load_valid) begin
      first_next[load_channel] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 48'd0;
      starting <= 48'd0;
      active <= 48'd0;
      first <= 48'd0;
    end else begin
      armed <= armed_next & channel_enable;
      starting <= starting_next & channel_enable;
      active <= active_next & channel_enable;
      first <= first_next & channel_enable;
    end
  end

  // A channel runs from its epoch strobe on: armed, starting or active.
  assign channel_running = (armed | active | starting) & channel_enable;

endmodule
