// Round-robin arbiter that grants one code memory access a cycle.
module code_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       request_valid,
  input  logic [3:0][17:0] request_address,
  input  logic             firmware_request,   // held until firmware_grant
  input  logic             firmware_write,
  input  logic [10:0]      firmware_word,
  input  logic             latency_clear,
  output logic             access_valid,
  output logic             access_write,
  output logic [3:0]       access_partition,
  output logic [10:0]      access_word,
  output logic [7:0]       access_row_next,
  output logic [6:0]       access_offset,
  output logic             firmware_grant,
  output logic [3:0]       latency_worst
);

  // REQUEST INPUT REGISTERS

  // A partition has one request outstanding at most, so its input register also
  // holds the request while it waits for a grant.
  logic [3:0]       pending;
  logic [3:0][17:0] pending_address;
  logic [3:0][2:0]  waited;
  logic [3:0]       grant;

  for (genvar p = 0; p < 4; p++) begin : gen_request
    logic        address_clk;
    logic [17:0] address;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (!rst_n || request_valid[p]),
      .test_enable (1'b0),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= request_address[p];
    end

    assign pending_address[p] = address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      waited  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (request_valid[p]) begin
          pending[p] <= 1'b1;
          waited[p]  <= '0;
        end else if (grant[p]) begin
          pending[p] <= 1'b0;
        end else if (pending[p] && waited[p] != 3'd7) begin
          waited[p] <= waited[p] + 3'd1;
        end
      end
    end
  end

  // ROUND ROBIN

  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic [1:0] candidate;
  logic       partition_grant;

  always_comb begin
    grant       = '0;
    grant_index = last_grant;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (pending[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
      end
    end
  end

  assign partition_grant = pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (partition_grant) begin
      last_grant <= grant_index;
    end
  end

  // ACCESS SELECT

  // The row after each pending address is formed beside the grant logic, which keeps
  // the incrementer off the path from the grant to the SRAM address pins.
  logic [3:0][7:0] row_next;
  logic [17:0]     granted_address;
  logic [7:0]      granted_row_next;

  always_comb begin
    granted_address  = '0;
    granted_row_next = '0;
    for (int p = 0; p < 4; p++) begin
      row_next[p] = 8'(pending_address[p] >> 10) + 8'd1;
      if (grant[p]) begin
        granted_address  = granted_address | pending_address[p];
        granted_row_next = granted_row_next | row_next[p];
      end
    end
  end

  assign firmware_grant   = firmware_request && !partition_grant;
  assign access_valid     = partition_grant || firmware_request;
  assign access_write     = firmware_grant && firmware_write;
  assign access_partition = grant;
  assign access_word      = partition_grant ? granted_address[17:7] : firmware_word;
  assign access_offset    = partition_grant ? granted_address[6:0] : 7'd0;
  assign access_row_next  = partition_grant ? granted_row_next : firmware_word[10:3];

  // ROUND TRIP MONITOR

  // Four registers lie on the round trip of a request that is granted on arrival.
  logic [3:0] granted_latency;

  assign granted_latency = 4'd4 + {1'b0, waited[grant_index]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_worst <= '0;
    end else if (latency_clear) begin
      latency_worst <= partition_grant ? granted_latency : 4'd0;
    end else if (partition_grant && granted_latency > latency_worst) begin
      latency_worst <= granted_latency;
    end
  end

endmodule
