// Core-side partition registers, with channel field accesses passed to the sequencer.
module band_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  band_id,

  // CORE BUS
  input  logic        core_request,
  input  logic        core_write,
  input  logic [14:0] core_address,     // field address
  input  logic [31:0] core_write_data,
  output logic        core_done,
  output logic [31:0] core_read_data,

  // SETTINGS AND STATUS
  output logic [31:0] freq,
  output logic [2:0]  gain_shift,
  output logic [3:0]  slot_offset,
  output logic [19:0] epoch_length,
  output logic [47:0] channel_enable,
  input  logic [15:0] saturation_last,
  input  logic [23:0] chunk_number,

  // CHANNEL FIELDS
  output logic        access_request,
  output logic        access_write,
  output logic [14:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam logic [14:0] FREQ_FIELD = 15'h0008;
  localparam logic [14:0] CONTROL_FIELD = 15'h0009;
  localparam logic [14:0] EPOCH_LENGTH_FIELD = 15'h000a;
  localparam logic [14:0] SATURATION_FIELD = 15'h000b;
  localparam logic [14:0] CHUNK_FIELD = 15'h000c;
  localparam logic [14:0] ENABLE_LOW_FIELD = 15'h000d;
  localparam logic [14:0] ENABLE_HIGH_FIELD = 15'h000e;
  localparam logic [14:0] CHANNEL_SPACE = 15'h0800;
  localparam logic [19:0] EPOCH_LENGTH_RESET = 20'd75000;

  logic channel_space;
  logic local_request;
  logic local_write;

  assign channel_space = (core_address >= CHANNEL_SPACE);
  assign local_request = core_request && !channel_space;
  assign local_write = local_request && core_write;

  // CHANNEL FIELDS
  assign access_request = core_request && channel_space;
  assign access_write = core_write;
  assign access_address = core_address;
  assign access_write_data = core_write_data;

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq <= 32'd0;
      gain_shift <= 3'd0;
      slot_offset <= {band_id, 2'b00};
      epoch_length <= EPOCH_LENGTH_RESET;
      channel_enable <= 48'd0;
    end else if (local_write) begin
      case (core_address)
        FREQ_FIELD: begin
          freq <= core_write_data;
        end
        CONTROL_FIELD: begin
          gain_shift <= core_write_data[2:0];
          slot_offset <= core_write_data[7:4];
        end
        EPOCH_LENGTH_FIELD: begin
          epoch_length <= core_write_data[19:0];
        end
        ENABLE_LOW_FIELD: begin
          channel_enable[31:0] <= core_write_data;
        end
        ENABLE_HIGH_FIELD: begin
          channel_enable[47:32] <= core_write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // READS
  logic [31:0] local_read_data;

  always_comb begin
    case (core_address)
      FREQ_FIELD:         local_read_data = freq;
      CONTROL_FIELD:      local_read_data = {24'd0, slot_offset, 1'b0, gain_shift};
      EPOCH_LENGTH_FIELD: local_read_data = {12'd0, epoch_length};
      SATURATION_FIELD:   local_read_data = {16'd0, saturation_last};
      CHUNK_FIELD:        local_read_data = {8'd0, chunk_number};
      ENABLE_LOW_FIELD:   local_read_data = channel_enable[31:0];
      ENABLE_HIGH_FIELD:  local_read_data = {16'd0, channel_enable[47:32]};
      default:            local_read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_read_data <= 32'd0;
    end else if (access_done) begin
      core_done <= 1'b1;
      core_read_data <= access_read_data;
    end else if (local_request) begin
      core_done <= 1'b1;
      core_read_data <= local_read_data;
    end else begin
      core_done <= 1'b0;
    end
  end

endmodule
