// Ring access to the channel state fields, merged at a load or done as read-modify-write.
module channel_access (
  input  logic         clk,
  input  logic         rst_n,

  // CORE BUS
  input  logic         request,
  input  logic         write,
  input  logic [14:0]  address,         // field address
  input  logic [31:0]  write_data,
  output logic         done,
  output logic [31:0]  read_data,

  // SEQUENCER
  input  logic [3:0]   phase,
  input  logic         channel_running,  // for channel below
  input  logic         channel_in_flight,
  input  logic         merge_taken,
  input  logic         merge_written,
  input  logic [255:0] nco_read_data,
  input  logic [255:0] acc_read_data,
  output logic [5:0]   channel,
  output logic         accumulator,
  output logic [3:0]   field,
  output logic [31:0]  data,
  output logic         merge_pending,
  output logic         modify_issue,
  output logic         ram_read_next,
  output logic         ram_write_next
);

  typedef enum logic [3:0] {
    IDLE,
    EMPTY,
    READ_WAIT,
    READ_ISSUE,
    READ_DONE,
    WRITE_WAIT,
    MODIFY_ISSUE,
    MODIFY_MERGE,
    MODIFY_WRITE,
    MERGE_WAIT,
    MERGED
  } access_state_t;

  access_state_t state;
  access_state_t state_next;

  // ADDRESS DECODE
  // Channel c has its nco_ram fields at field address 0x0800 + 0x20 c + f and its
  // acc_ram fields 0x10 above, so bits 10:5 give c and bit 4 the memory.
  logic [5:0] request_channel;
  logic       request_valid;

  assign request_channel = address[10:5];
  assign request_valid = (address[14:11] == 4'b0001)
                       && (address[10:5] < 6'd48)
                       && (address[3:0] < 4'd10);

  // Ring operations use clocks 1 to 12 of a slot for the read and the second clock
  // after it for the write, which keeps them off the slot's load and write-back.
  logic ram_window;

  assign ram_window = (phase <= 4'd11);

  always_ff @(posedge clk) begin
    if (request && state == IDLE) begin
      channel <= request_channel;
      accumulator <= address[4];
      field <= address[3:0];
      data <= write_data;
    end
  end

  // The running and in-flight lookups are registered, so they are one clock old
  // when used. A load is in flight from its decision, two clocks before its read,
  // so a read-modify-write decided on the old value still never overlaps a job.
  // The channel register takes a new access's channel on the clock that leaves
  // IDLE, so in the first clock of WRITE_WAIT the lookups still describe the
  // previous access's channel, and that clock decides nothing.
  logic running;
  logic in_flight;
  logic lookup_stale;

  always_ff @(posedge clk) begin
    running <= channel_running;
    in_flight <= channel_in_flight;
    lookup_stale <= (state == IDLE);
  end

  // ACCESS CONTROL
  // A write to a channel that runs, or starts at the coming frame, waits for its next
  // load and is answered when that slot writes back, so that a later read sees it.
  // Any other write is a read-modify-write once no slot of the channel is in flight.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request && !request_valid) begin
          state_next = EMPTY;
        end else if (request && write) begin
          state_next = WRITE_WAIT;
        end else if (request) begin
          state_next = READ_WAIT;
        end
      end
      EMPTY:        state_next = IDLE;
      READ_WAIT: begin
        if (ram_window) begin
          state_next = READ_ISSUE;
        end
      end
      READ_ISSUE:   state_next = READ_DONE;
      READ_DONE:    state_next = IDLE;
      WRITE_WAIT: begin
        if (lookup_stale) begin
          state_next = WRITE_WAIT;
        end else if (running) begin
          state_next = MERGE_WAIT;
        end else if (!in_flight && ram_window) begin
          state_next = MODIFY_ISSUE;
        end
      end
      MODIFY_ISSUE: state_next = MODIFY_MERGE;
      MODIFY_MERGE: state_next = MODIFY_WRITE;
      MODIFY_WRITE: state_next = IDLE;
      MERGE_WAIT: begin
        if (merge_taken) begin
          state_next = MERGED;
        end else if (!running) begin
          state_next = WRITE_WAIT;
        end
      end
      MERGED: begin
        if (merge_written) begin
          state_next = IDLE;
        end
      end
      default:      state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // OUTPUTS
  logic [31:0] nco_field;
  logic [31:0] acc_field;

  state_field_select u_select_nco (
    .accumulator (1'b0),
    .field       (field),
    .word        (nco_read_data),
    .data        (nco_field)
  );

  state_field_select u_select_acc (
    .accumulator (1'b1),
    .field       (field),
    .word        (acc_read_data),
    .data        (acc_field)
  );

  assign ram_read_next = (state_next == READ_ISSUE) || (state_next == MODIFY_ISSUE);
  assign ram_write_next = (state == MODIFY_MERGE);
  assign merge_pending = (state == MERGE_WAIT);
  assign modify_issue = (state == MODIFY_ISSUE);

  assign done = (state == EMPTY)
             || (state == READ_DONE)
             || (state == MODIFY_WRITE)
             || (state == MERGED && merge_written);

  always_comb begin
    if (state != READ_DONE) begin
      read_data = 32'd0;
    end else if (accumulator) begin
      read_data = acc_field;
    end else begin
      read_data = nco_field;
    end
  end

endmodule
