// Top of the tracking array: four band partitions, code memory, dump path and register ring.
module trestle (
  input  logic        clk_core,
  input  logic        clk_nav,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_nav_n,
  input  logic        rst_ring_n,
  input  logic [2:0]  adc0_i,
  input  logic [2:0]  adc0_q,
  input  logic [2:0]  adc1_i,
  input  logic [2:0]  adc1_q,
  input  logic [2:0]  adc2_i,
  input  logic [2:0]  adc2_q,
  input  logic [2:0]  adc3_i,
  input  logic [2:0]  adc3_q,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  // Bit 9 is the top's own clk_nav chain, which is stitched in the layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]  scan_out
);

  // RESET SYNCHRONIZERS

  logic core_reset_n;
  logic nav_reset_n;
  logic nav_write_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_nav_reset_sync (
    .clk         (clk_nav),
    .async_rst_n (rst_nav_n),
    .sync_rst_n  (nav_reset_n)
  );

  // The FIFO's write pointer lives on clk_core but belongs to the nav reset.
  reset_sync u_nav_write_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_nav_n),
    .sync_rst_n  (nav_write_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .async_rst_n (rst_ring_n),
    .sync_rst_n  (ring_reset_n)
  );

  // RESET DISTRIBUTION

  // One register stage for the partitions and the top's own logic alike, so every
  // partition and the top leave a reset in the same cycle.
  logic [3:0] band_core_rst_n;
  logic [3:0] band_ring_rst_n;
  logic       top_core_rst_n;
  logic       top_ring_rst_n;
  logic       top_nav_rst_n;
  logic       top_nav_write_rst_n;

  always_ff @(posedge clk_core) begin
    band_core_rst_n     <= {4{core_reset_n}};
    top_core_rst_n      <= core_reset_n;
    top_nav_write_rst_n <= nav_write_reset_n;
  end

  always_ff @(posedge clk_ring) begin
    band_ring_rst_n <= {4{ring_reset_n}};
    top_ring_rst_n  <= ring_reset_n;
  end

  always_ff @(posedge clk_nav) begin
    top_nav_rst_n <= nav_reset_n;
  end

  // PARTITIONS

  logic [3:0]        code_req_valid;
  logic [3:0][17:0]  code_req_addr;
  logic [3:0]        code_rsp_valid;
  logic [14:0]       code_rsp_chips;
  logic [3:0]        dump_valid;
  logic [3:0][63:0]  dump_data;
  logic [4:0]        ring_valid;
  logic [4:0][15:0]  ring_data;
  logic [3:0][8:0]   scan_chain;

  band u_band0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (band_core_rst_n[0]),
    .rst_ring_n     (band_ring_rst_n[0]),
    .band_id        (2'd0),
    .adc_i          (adc0_i),
    .adc_q          (adc0_q),
    .code_req_valid (code_req_valid[0]),
    .code_req_addr  (code_req_addr[0]),
    .code_rsp_valid (code_rsp_valid[0]),
    .code_rsp_chips (code_rsp_chips),
    .dump_valid     (dump_valid[0]),
    .dump_data      (dump_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_chain[0])
  );

  band u_band1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (band_core_rst_n[1]),
    .rst_ring_n     (band_ring_rst_n[1]),
    .band_id        (2'd1),
    .adc_i          (adc1_i),
    .adc_q          (adc1_q),
    .code_req_valid (code_req_valid[1]),
    .code_req_addr  (code_req_addr[1]),
    .code_rsp_valid (code_rsp_valid[1]),
    .code_rsp_chips (code_rsp_chips),
    .dump_valid     (dump_valid[1]),
    .dump_data      (dump_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  band u_band2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (band_core_rst_n[2]),
    .rst_ring_n     (band_ring_rst_n[2]),
    .band_id        (2'd2),
    .adc_i          (adc2_i),
    .adc_q          (adc2_q),
    .code_req_valid (code_req_valid[2]),
    .code_req_addr  (code_req_addr[2]),
    .code_rsp_valid (code_rsp_valid[2]),
    .code_rsp_chips (code_rsp_chips),
    .dump_valid     (dump_valid[2]),
    .dump_data      (dump_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  band u_band3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (band_core_rst_n[3]),
    .rst_ring_n     (band_ring_rst_n[3]),
    .band_id        (2'd3),
    .adc_i          (adc3_i),
    .adc_q          (adc3_q),
    .code_req_valid (code_req_valid[3]),
    .code_req_addr  (code_req_addr[3]),
    .code_rsp_valid (code_rsp_valid[3]),
    .code_rsp_chips (code_rsp_chips),
    .dump_valid     (dump_valid[3]),
    .dump_data      (dump_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

  // SCAN

  assign scan_out = {1'b0, scan_chain[3]};

  // REGISTER RING NODE

  logic        core_request;
  logic        core_write;
  logic [14:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;

  ring_node u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (top_ring_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (top_core_rst_n),
    .node_id         (4'd0),
    .identity        ({16'h0001, 16'h0000}),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  // TOP REGISTERS

  logic [31:0]  dropped;
  logic [9:0]   level;
  logic         dropped_clear;
  logic [3:0]   code_latency;
  logic         latency_clear;
  logic         firmware_request;
  logic         firmware_write;
  logic [10:0]  firmware_word;
  logic         firmware_grant;
  logic         firmware_read_valid;
  logic [127:0] code_data;
  logic [127:0] code_read_data;
  logic         table_write;
  logic [5:0]   table_index;
  logic [31:0]  table_data;
  logic [5:0]   table_read_index;
  logic         table_read_ready;
  logic [31:0]  table_read_data;

  top_registers u_registers (
    .clk                 (clk_core),
    .rst_n               (top_core_rst_n),
    .core_request        (core_request),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_write_data     (core_write_data),
    .core_done           (core_done),
    .core_read_data      (core_read_data),
    .dropped             (dropped),
    .level               (level),
    .dropped_clear       (dropped_clear),
    .code_latency        (code_latency),
    .latency_clear       (latency_clear),
    .firmware_request    (firmware_request),
    .firmware_write      (firmware_write),
    .firmware_word       (firmware_word),
    .firmware_grant      (firmware_grant),
    .firmware_read_valid (firmware_read_valid),
    .firmware_read_data  (code_read_data),
    .code_data           (code_data),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_data          (table_data),
    .table_read_index    (table_read_index),
    .table_read_ready    (table_read_ready),
    .table_read_data     (table_read_data)
  );

  // CODE MEMORY

  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_partition;
  logic [10:0] access_word;
  logic [7:0]  access_row_next;
  logic [6:0]  access_offset;

  code_arbiter u_code_arbiter (
    .clk              (clk_core),
    .rst_n            (top_core_rst_n),
    .request_valid    (code_req_valid),
    .request_address  (code_req_addr),
    .firmware_request (firmware_request),
    .firmware_write   (firmware_write),
    .firmware_word    (firmware_word),
    .latency_clear    (latency_clear),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_partition (access_partition),
    .access_word      (access_word),
    .access_row_next  (access_row_next),
    .access_offset    (access_offset),
    .firmware_grant   (firmware_grant),
    .latency_worst    (code_latency)
  );

  code_memory u_code_memory (
    .clk                 (clk_core),
    .rst_n               (top_core_rst_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_partition    (access_partition),
    .access_word         (access_word),
    .access_row_next     (access_row_next),
    .access_offset       (access_offset),
    .write_data          (code_data),
    .response_valid      (code_rsp_valid),
    .firmware_read_valid (firmware_read_valid),
    .response_chips      (code_rsp_chips),
    .firmware_read_data  (code_read_data)
  );

  // DUMP PATH

  logic         ingress_valid;
  logic [255:0] ingress_record;
  logic [5:0]   ingress_table_index;
  logic         ingress_in_table;
  logic         corrected_valid;
  logic [255:0] corrected_record;
  logic         fifo_full;
  logic         fifo_write;
  logic [255:0] fifo_write_data;
  logic         fifo_empty;
  logic [255:0] fifo_read_data;
  logic         fifo_read;
  logic         sender_tvalid;

  dump_ingress u_dump_ingress (
    .clk                (clk_core),
    .rst_n              (top_core_rst_n),
    .dump_valid         (dump_valid),
    .dump_data          (dump_data),
    .record_valid       (ingress_valid),
    .record             (ingress_record),
    .record_table_index (ingress_table_index),
    .record_in_table    (ingress_in_table)
  );

  delay_correction u_delay_correction (
    .clk                (clk_core),
    .rst_n              (top_core_rst_n),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_data         (table_data),
    .table_read_index   (table_read_index),
    .table_read_ready   (table_read_ready),
    .table_read_data    (table_read_data),
    .record_valid       (ingress_valid),
    .record             (ingress_record),
    .record_table_index (ingress_table_index),
    .record_in_table    (ingress_in_table),
    .corrected_valid    (corrected_valid),
    .corrected_record   (corrected_record)
  );

  dump_buffer u_dump_buffer (
    .clk           (clk_core),
    .rst_n         (top_core_rst_n),
    .record_valid  (corrected_valid),
    .record        (corrected_record),
    .dropped_clear (dropped_clear),
    .dropped       (dropped),
    .level         (level),
    .fifo_full     (fifo_full),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_write_data)
  );

  record_fifo u_record_fifo (
    .write_clk    (clk_core),
    .write_rst_n  (top_nav_write_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .full         (fifo_full),
    .read_clk     (clk_nav),
    .read_rst_n   (top_nav_rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .empty        (fifo_empty)
  );

  axis_sender u_axis_sender (
    .clk          (clk_nav),
    .rst_n        (top_nav_rst_n),
    .record_ready (!fifo_empty),
    .record       (fifo_read_data),
    .record_taken (fifo_read),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (sender_tvalid),
    .axis_tlast   (axis_tlast),
    .axis_tready  (axis_tready)
  );

  // The synchronized nav reset asserts at once, while the sender's registers clear two
  // clk_nav edges later, so TVALID is masked to stay low from the start of the reset.
  assign axis_tvalid = sender_tvalid && nav_reset_n;

endmodule
