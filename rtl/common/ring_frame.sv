// Ring path of a node with frame decode, answer rewrite, holding register and read buffer.
module ring_frame (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [3:0]  node_id,
  input  logic [31:0] identity,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_in_reset,
  input  logic        queue_full,
  output logic        push,
  output logic        push_write,
  output logic [14:0] push_address,
  output logic [31:0] push_data,
  input  logic        read_return,
  input  logic [31:0] read_return_data
);

  localparam logic [3:0] TYPE_READ  = 4'h1;
  localparam logic [3:0] TYPE_WRITE = 4'h2;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_BUSY     = 2'd1;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;

  // WORD POSITION
  // The ring path and its decode carry no reset, so that requests are still
  // answered in reset while rst_ring_n is asserted.
  logic [1:0] word_count;  // valid words since the last idle cycle, saturating

  always_ff @(posedge clk_ring) begin
    if (!ring_in_valid) begin
      word_count <= 2'd0;
    end else if (word_count != 2'd3) begin
      word_count <= word_count + 2'd1;
    end
  end

  logic address_present;
  logic data_present;

  assign address_present = ring_in_valid && (word_count == 2'd1);
  assign data_present    = ring_in_valid && (word_count == 2'd2);

  // FIRST STAGE
  logic        stage_valid;
  logic [15:0] stage_data;
  logic        stage_header;
  logic        replace_data;  // data word of a read answer
  logic [15:0] answer_data;

  always_ff @(posedge clk_ring) begin
    stage_valid  <= ring_in_valid;
    stage_header <= ring_in_valid && (word_count == 2'd0);
    if (replace_data && data_present) begin
      stage_data <= answer_data;
    end else begin
      stage_data <= ring_in_data;
    end
  end

  // HEADER DECODE
  logic [3:0]  header_type;
  logic [3:0]  header_node;
  logic        request_read;
  logic        request_write;
  logic        answer_now;

  assign header_type   = stage_data[15:12];
  assign header_node   = stage_data[11:8];
  assign request_read  = header_type == TYPE_READ;
  assign request_write = header_type == TYPE_WRITE;

  // A header is rewritten only once its address word has arrived, because the
  // status depends on the field. A header alone passes unchanged.
  assign answer_now = stage_valid && stage_header && (header_node == node_id) &&
                      (request_read || request_write) && address_present;

  // READ BUFFER STATE
  logic        read_waiting;
  logic        read_full;
  logic        read_discard;
  logic [14:0] read_field;
  logic [31:0] read_value;

  // STATUS
  logic [14:0] field;
  logic        high_half;
  logic        identity_field;
  logic        buffer_hit;
  logic [1:0]  status;

  assign field          = ring_in_data[15:1];
  assign high_half      = ring_in_data[0];
  assign identity_field = field == 15'd0;
  assign buffer_hit     = read_full && (read_field == field);

  always_comb begin
    if (!rst_ring_n) begin
      status = STATUS_IN_RESET;
    end else if (identity_field) begin
      status = STATUS_DONE;
    end else if (request_write && !high_half) begin
      status = STATUS_DONE;
    end else if (core_in_reset) begin
      status = STATUS_IN_RESET;
    end else if (request_write) begin
      status = queue_full ? STATUS_BUSY : STATUS_DONE;
    end else if (buffer_hit) begin
      status = STATUS_DONE;
    end else begin
      status = STATUS_BUSY;
    end
  end

  // ACTIONS FOR THE DATA WORD
  logic pending_hold;
  logic pending_commit;
  logic pending_clear;
  logic pending_start;
  logic pending_pop;

  always_ff @(posedge clk_ring) begin
    replace_data   <= answer_now && request_read;
    pending_hold   <= answer_now && request_write && rst_ring_n && !high_half;
    pending_commit <= answer_now && request_write && high_half && (status == STATUS_DONE) && !identity_field;
    pending_clear  <= answer_now && request_write && high_half && (status == STATUS_DONE);
    pending_start  <= answer_now && request_read && rst_ring_n && !identity_field && !core_in_reset &&
                      !buffer_hit && !read_waiting && !queue_full;
    pending_pop    <= answer_now && request_read && buffer_hit && high_half && (status == STATUS_DONE);
  end

  always_ff @(posedge clk_ring) begin
    if (status != STATUS_DONE) begin
      answer_data <= 16'h0000;
    end else if (identity_field) begin
      answer_data <= high_half ? identity[31:16] : identity[15:0];
    end else begin
      answer_data <= high_half ? read_value[31:16] : read_value[15:0];
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk_ring) begin
    ring_out_valid <= stage_valid;
    if (answer_now) begin
      ring_out_data <= {header_type | 4'h4, header_node, status, stage_data[5:0]};
    end else begin
      ring_out_data <= stage_data;
    end
  end

  // HOLDING REGISTER
  logic [15:0] holding;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      holding <= 16'h0000;
    end else if (pending_hold && data_present) begin
      holding <= ring_in_data;
    end
  end

  // POSTED ENTRY
  logic start_read;
  logic clear_buffer;

  assign start_read   = pending_start && data_present && rst_ring_n && !core_in_reset;
  assign clear_buffer = pending_clear && data_present;

  assign push         = (pending_commit && data_present && rst_ring_n && !core_in_reset) || start_read;
  assign push_write   = pending_commit;
  assign push_address = stage_data[15:1];
  assign push_data    = {ring_in_data, holding};

  // READ BUFFER
  // A committed write while a read is in flight marks the returning value
  // stale, because it was read before the write took effect.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n || core_in_reset) begin
      read_waiting <= 1'b0;
      read_full    <= 1'b0;
      read_discard <= 1'b0;
    end else if (start_read) begin
      read_waiting <= 1'b1;
      read_full    <= 1'b0;
      read_discard <= 1'b0;
    end else if (read_return && read_waiting) begin
      read_waiting <= 1'b0;
      read_full    <= !(read_discard || clear_buffer);
      read_discard <= 1'b0;
    end else if (clear_buffer) begin
      read_full    <= 1'b0;
      read_discard <= read_waiting;
    end else if (pending_pop && data_present) begin
      read_full    <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (start_read) begin
      read_field <= stage_data[15:1];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (read_return && read_waiting) begin
      read_value <= read_return_data;
    end
  end

endmodule
