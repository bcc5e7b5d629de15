// Bank read path: 1,024 rows of 288 bits in four groups of three macros.
// A request is registered at E3, gets its four check bytes (and any injected
// flips) on the way to the macros, and only its group's macros are enabled.
// The read word is muxed into E5, decoded, and leaves as the corrected row at
// E6; the corrected count event follows at E7. Only lookups are checked and
// counted, because a write slot also reads.
module egs_bank
  import egs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [ROW_ADDR_BITS-1:0] req_row,
  input  logic [ROW_BITS-1:0]      req_wdata,

  input  logic [CODE_WORDS-1:0]    inject_words,
  input  logic [6:0]               inject_bit0,
  input  logic [6:0]               inject_bit1,

  output logic [ROW_BITS-1:0]      rd_row,
  output logic                     rd_uncorrectable,
  output logic                     corrected_event
);

  localparam int GROUPS = 4;
  localparam int HALF_BITS = ROW_BITS / 2;
  localparam int CODE_BITS = 72;

  // E3 request
  logic                     valid_e3;
  logic                     write_e3;
  logic [ROW_ADDR_BITS-1:0] row_e3;
  logic [ROW_BITS-1:0]      wdata_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_e3 <= req_write;
    row_e3 <= req_row;
    wdata_e3 <= req_wdata;
  end

  // Check bytes
  logic [CHECK_BITS-1:0] check_e3;

  for (genvar word = 0; word < CODE_WORDS; word++) begin : g_encode
    egs_ecc_encode u_encode (
      .data  (wdata_e3[64*word +: 64]),
      .check (check_e3[8*word +: 8])
    );
  end

  // Error injection
  logic [CODE_BITS-1:0]  inject_mask;
  logic [ROW_BITS-1:0]   store_data;
  logic [CHECK_BITS-1:0] store_check;

  for (genvar position = 0; position < CODE_BITS; position++) begin : g_inject_mask
    localparam logic [6:0] POSITION = position;
    assign inject_mask[position] = inject_bit0 == POSITION || inject_bit1 == POSITION;
  end

  for (genvar word = 0; word < CODE_WORDS; word++) begin : g_inject
    assign store_data[64*word +: 64] = wdata_e3[64*word +: 64] ^ ({64{inject_words[word]}} & inject_mask[63:0]);
    assign store_check[8*word +: 8] = check_e3[8*word +: 8] ^ ({8{inject_words[word]}} & inject_mask[71:64]);
  end

  // Macros, three per group
  logic [GROUPS-1:0]                group_enable;
  logic [GROUPS-1:0][WORD_BITS-1:0] group_word;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam logic [1:0] GROUP = group;

    assign group_enable[group] = valid_e3 && row_e3[9:8] == GROUP && !scan_en;

    egs_sram_256x128 u_data_low (
      .clk        (clk),
      .enable     (group_enable[group]),
      .write      (write_e3),
      .address    (row_e3[7:0]),
      .write_data (store_data[HALF_BITS-1:0]),
      .read_data  (group_word[group][HALF_BITS-1:0])
    );

    egs_sram_256x128 u_data_high (
      .clk        (clk),
      .enable     (group_enable[group]),
      .write      (write_e3),
      .address    (row_e3[7:0]),
      .write_data (store_data[ROW_BITS-1:HALF_BITS]),
      .read_data  (group_word[group][ROW_BITS-1:HALF_BITS])
    );

    egs_sram_256x32 u_check (
      .clk        (clk),
      .enable     (group_enable[group]),
      .write      (write_e3),
      .address    (row_e3[7:0]),
      .write_data (store_check),
      .read_data  (group_word[group][WORD_BITS-1:ROW_BITS])
    );
  end

  // E4 flags beside the macro input registers
  logic       lookup_e4;
  logic [1:0] group_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e4 <= 1'b0;
    end else begin
      lookup_e4 <= valid_e3 && !write_e3;
    end
  end

  always_ff @(posedge clk) begin
    group_e4 <= row_e3[9:8];
  end

  // E5 read word
  logic                 lookup_e5;
  logic                 word_clk;
  logic [WORD_BITS-1:0] word_e5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e5 <= 1'b0;
    end else begin
      lookup_e5 <= lookup_e4;
    end
  end

  egs_icg u_word_gate (
    .clk       (clk),
    .enable    (lookup_e4 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // Disabled macros read unknown data, so only the selected group may reach E5
  always_ff @(posedge word_clk) begin
    word_e5 <= group_word[group_e4];
  end

  // Decode
  logic [ROW_BITS-1:0]   corrected_row;
  logic [CODE_WORDS-1:0] word_corrected;
  logic [CODE_WORDS-1:0] word_uncorrectable;

  for (genvar word = 0; word < CODE_WORDS; word++) begin : g_decode
    egs_ecc_decode u_decode (
      .data          (word_e5[64*word +: 64]),
      .check         (word_e5[ROW_BITS + 8*word +: 8]),
      .data_out      (corrected_row[64*word +: 64]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  // E6 row, flag and each code word's outcome
  logic [CODE_WORDS-1:0] corrected_e6;

  always_ff @(posedge clk) begin
    rd_row <= corrected_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_uncorrectable <= 1'b0;
      corrected_e6 <= '0;
    end else begin
      rd_uncorrectable <= lookup_e5 && |word_uncorrectable;
      corrected_e6 <= {CODE_WORDS{lookup_e5}} & word_corrected;
    end
  end

  // E7 count event. The count is formed a stage after the flag, since the
  // decode and the OR over four code words in one cycle missed setup at the
  // slow corner in the first routed partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= 1'b0;
    end else begin
      corrected_event <= |corrected_e6 && !rd_uncorrectable;
    end
  end

endmodule
