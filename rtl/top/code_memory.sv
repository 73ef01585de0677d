// Code memory in eight banks, answering a partition with a 15-chip window and firmware with a word.
module code_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [3:0]   access_partition,
  input  logic [10:0]  access_word,
  input  logic [7:0]   access_row_next,
  input  logic [6:0]   access_offset,
  input  logic [127:0] write_data,
  output logic [3:0]   response_valid,
  output logic         firmware_read_valid,
  output logic [14:0]  response_chips,
  output logic [127:0] firmware_read_data
);

  // BANK ADDRESSING

  // Word w sits in bank w mod 8, so a window's two words never share a bank. The
  // second word is read only when the window runs past the end of the first.
  logic [2:0]        low_bank;
  logic [2:0]        high_bank;
  logic              second_word;
  logic [7:0]        next_row_banks;
  logic [7:0][127:0] bank_read_data;

  assign low_bank       = access_word[2:0];
  assign high_bank      = low_bank + 3'd1;
  assign second_word    = access_offset >= 7'd114;
  assign next_row_banks = (8'd1 << low_bank) - 8'd1;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic       bank_enable;
    logic [7:0] bank_row;

    assign bank_enable = access_valid && (low_bank == 3'(b) || (second_word && high_bank == 3'(b)));
    assign bank_row    = next_row_banks[b] ? access_row_next : access_word[10:3];

    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (access_write),
      .address    (bank_row),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // READ STAGE

  logic [3:0] read_partition;
  logic       read_firmware;
  logic [7:0] read_low_select;
  logic [7:0] read_high_select;
  logic [6:0] read_offset;
  logic       select_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_partition <= '0;
      read_firmware  <= 1'b0;
    end else begin
      read_partition <= access_partition;
      read_firmware  <= access_valid && !access_write && access_partition == '0;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (!rst_n || access_valid),
    .test_enable (1'b0),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_low_select  <= 8'd1 << low_bank;
    read_high_select <= 8'd1 << high_bank;
    read_offset      <= access_offset;
  end

  // WORD SELECT

  logic [127:0] low_word;
  logic [13:0]  high_word;

  always_comb begin
    low_word  = '0;
    high_word = '0;
    for (int b = 0; b < 8; b++) begin
      low_word  = low_word | ({128{read_low_select[b]}} & bank_read_data[b]);
      high_word = high_word | ({14{read_high_select[b]}} & 14'(bank_read_data[b]));
    end
  end

  // FUNNEL SHIFT

  // Each stage shifts by one offset bit, largest first, and keeps only the bits that
  // the later stages can still reach.
  logic [141:0] word_pair;
  logic [77:0]  shifted_64;
  logic [45:0]  shifted_32;
  logic [29:0]  shifted_16;
  logic [21:0]  shifted_8;
  logic [17:0]  shifted_4;
  logic [15:0]  shifted_2;
  logic [14:0]  window;

  assign word_pair  = {high_word, low_word};
  assign shifted_64 = read_offset[6] ? word_pair[141:64] : word_pair[77:0];
  assign shifted_32 = read_offset[5] ? shifted_64[77:32] : shifted_64[45:0];
  assign shifted_16 = read_offset[4] ? shifted_32[45:16] : shifted_32[29:0];
  assign shifted_8  = read_offset[3] ? shifted_16[29:8] : shifted_16[21:0];
  assign shifted_4  = read_offset[2] ? shifted_8[21:4] : shifted_8[17:0];
  assign shifted_2  = read_offset[1] ? shifted_4[17:2] : shifted_4[15:0];
  assign window     = read_offset[0] ? shifted_2[15:1] : shifted_2[14:0];

  // RESPONSE REGISTER

  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid      <= '0;
      firmware_read_valid <= 1'b0;
    end else begin
      response_valid      <= read_partition;
      firmware_read_valid <= read_firmware;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || read_partition != '0 || read_firmware),
    .test_enable (1'b0),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_chips <= window;
  end

  // A firmware read has offset 0, so its low 15 chips are the window and only the
  // rest of the word needs a register of its own.
  logic         word_clk;
  logic [112:0] firmware_upper;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!rst_n || read_firmware),
    .test_enable (1'b0),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    firmware_upper <= low_word[127:15];
  end

  assign firmware_read_data = {firmware_upper, response_chips};

endmodule
