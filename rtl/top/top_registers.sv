// Core-side registers of the top node behind the register ring.
module top_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_request,
  input  logic         core_write,
  input  logic [14:0]  core_address,     // field address, held until core_done
  input  logic [31:0]  core_write_data,
  output logic         core_done,
  output logic [31:0]  core_read_data,
  input  logic [31:0]  dropped,
  input  logic [9:0]   level,
  output logic         dropped_clear,
  input  logic [3:0]   code_latency,
  output logic         latency_clear,
  output logic         firmware_request,
  output logic         firmware_write,
  output logic [10:0]  firmware_word,
  input  logic         firmware_grant,
  input  logic         firmware_read_valid,
  input  logic [127:0] firmware_read_data,
  output logic [127:0] code_data,
  output logic         table_write,
  output logic [5:0]   table_index,
  output logic [31:0]  table_data,
  output logic [5:0]   table_read_index,
  input  logic         table_read_ready,
  input  logic [31:0]  table_read_data
);

  // FIELD ADDRESSES

  localparam logic [14:0] DROPPED      = 15'h0008;
  localparam logic [14:0] LEVEL        = 15'h0009;
  localparam logic [14:0] CODE_LATENCY = 15'h000A;
  localparam logic [14:0] CODE_DATA    = 15'h0010;   // to 0x0013
  localparam logic [14:0] CODE_WRITE   = 15'h0014;
  localparam logic [14:0] CODE_READ    = 15'h0015;
  localparam logic [14:0] DELAY_TABLE  = 15'h0080;   // 38 entries

  // DECODE

  logic       is_dropped;
  logic       is_level;
  logic       is_latency;
  logic [3:0] is_code_data;
  logic       is_code_write;
  logic       is_code_read;
  logic       is_table;

  assign is_dropped       = core_address == DROPPED;
  assign is_level         = core_address == LEVEL;
  assign is_latency       = core_address == CODE_LATENCY;
  assign is_code_write    = core_address == CODE_WRITE;
  assign is_code_read     = core_address == CODE_READ;
  assign is_table         = core_address[14:6] == DELAY_TABLE[14:6] && core_address[5:0] < 6'd38;
  assign table_read_index = core_address[5:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_code_data[i] = core_address == CODE_DATA + 15'(i);
    end
  end

  // ACCESS SEQUENCE

  // An access is decoded in the cycle after its request and answered in the next one.
  // A table read waits for a cycle in which no record takes the table lookup, and a
  // code memory access waits until the arbiter has served it.
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_READ,
    MEMORY_GRANT,
    MEMORY_DATA
  } access_state_t;

  access_state_t state;
  logic          decode;
  logic          read_load;

  assign decode    = state == DECODE;
  assign read_load = (decode && !core_write && !is_table) || (state == TABLE_READ && table_read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      core_done        <= 1'b0;
      dropped_clear    <= 1'b0;
      latency_clear    <= 1'b0;
      table_write      <= 1'b0;
      firmware_request <= 1'b0;
    end else begin
      core_done     <= 1'b0;
      dropped_clear <= 1'b0;
      latency_clear <= 1'b0;
      table_write   <= 1'b0;
      case (state)
        IDLE: begin
          if (core_request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (core_write && (is_code_write || is_code_read)) begin
            firmware_request <= 1'b1;
            state            <= MEMORY_GRANT;
          end else if (!core_write && is_table) begin
            state <= TABLE_READ;
          end else begin
            dropped_clear <= core_write && is_dropped;
            latency_clear <= core_write && is_latency;
            table_write   <= core_write && is_table;
            core_done     <= 1'b1;
            state         <= IDLE;
          end
        end
        TABLE_READ: begin
          if (table_read_ready) begin
            core_done <= 1'b1;
            state     <= IDLE;
          end
        end
        MEMORY_GRANT: begin
          if (firmware_grant) begin
            firmware_request <= 1'b0;
            if (firmware_write) begin
              core_done <= 1'b1;
              state     <= IDLE;
            end else begin
              state <= MEMORY_DATA;
            end
          end
        end
        MEMORY_DATA: begin
          if (firmware_read_valid) begin
            core_done <= 1'b1;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACCESS ARGUMENTS

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!rst_n || decode),
    .test_enable (1'b0),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    firmware_write <= is_code_write;
    firmware_word  <= core_write_data[10:0];
    table_index    <= core_address[5:0];
    table_data     <= core_write_data;
  end

  // CODE DATA

  logic memory_load;

  assign memory_load = state == MEMORY_DATA && firmware_read_valid;

  for (genvar i = 0; i < 4; i++) begin : gen_code_data
    logic        data_clk;
    logic [31:0] data_word;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (!rst_n || memory_load || (decode && core_write && is_code_data[i])),
      .test_enable (1'b0),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_word <= '0;
      end else if (memory_load) begin
        data_word <= firmware_read_data[32 * i +: 32];
      end else begin
        data_word <= core_write_data;
      end
    end

    assign code_data[32 * i +: 32] = data_word;
  end

  // READ DATA

  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_dropped) begin
      read_value = dropped;
    end
    if (is_level) begin
      read_value = {22'd0, level};
    end
    if (is_latency) begin
      read_value = {28'd0, code_latency};
    end
    for (int i = 0; i < 4; i++) begin
      if (is_code_data[i]) begin
        read_value = code_data[32 * i +: 32];
      end
    end
    if (is_table) begin
      read_value = table_read_data;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || read_load),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

endmodule
