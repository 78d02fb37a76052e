module delta_encoder
  import rlog_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // head of the line queue, the rest of the line in the cycle after the transfer
  input  logic                      line_valid,
  input  logic                      line_ready,
  input  logic                      line_kind,
  input  logic [ADDR_WIDTH-1:0]     line_addr,
  input  logic [TXN_WIDTH-1:0]      line_txn,
  input  logic [SEQ_WIDTH-1:0]      line_seq,
  input  logic [LINE_BITS-1:0]      line_data,
  output logic                      encoder_ready,

  input  logic [LINE_BITS-1:0]      old_data,

  // allocation
  output logic                      record_valid,
  input  logic                      record_ready,
  output logic [LENGTH_WIDTH-1:0]   record_length,
  output logic [TXN_WIDTH-1:0]      record_txn,
  output logic                      record_kind,
  input  logic [POSITION_WIDTH-1:0] record_position,

  // compactor
  output logic                      pack_valid,
  input  logic                      pack_ready,
  output logic [POSITION_WIDTH-1:0] pack_position,
  output logic [2*WORD_BITS-1:0]    pack_header,
  output logic [LINE_BITS-1:0]      pack_delta,
  output logic [7:0]                pack_tags,
  output logic [31:0]               pack_kept,
  output logic [LENGTH_WIDTH-1:0]   pack_length,

  output logic                      idle
);

  // kept bytes plus the descriptor byte of one delta word, 0 for a zero word
  function automatic logic [3:0] word_bytes(input logic [WORD_BITS-1:0] word);
    word_bytes = 4'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (word[8*byte_index +: 8] != 8'd0) begin
        word_bytes = 4'(byte_index + 2);
      end
    end
  endfunction

  // line transferred in the previous cycle
  logic                  xor_valid;
  logic                  xor_kind;
  logic [ADDR_WIDTH-1:0] xor_addr;

  // delta and per-word byte counts
  logic                  measure_valid;
  logic                  measure_kind;
  logic [ADDR_WIDTH-1:0] measure_addr;
  logic [TXN_WIDTH-1:0]  measure_txn;
  logic [SEQ_WIDTH-1:0]  measure_seq;
  logic [LINE_BITS-1:0]  measure_delta;
  logic [31:0]           measure_bytes;

  // measured record
  logic                    record_full;
  logic                    record_kind_q;
  logic [ADDR_WIDTH-1:0]   record_addr;
  logic [TXN_WIDTH-1:0]    record_txn_q;
  logic [SEQ_WIDTH-1:0]    record_seq;
  logic [LINE_BITS-1:0]    record_delta;
  logic [7:0]              record_tags;
  logic [31:0]             record_kept;
  logic [LENGTH_WIDTH-1:0] record_length_q;

  // An SRAM read is made only when the delta register is free in the next cycle, because the old
  // line is valid for one cycle only. The measure stage moves on only into an empty record stage.
  assign encoder_ready = !xor_valid && (!measure_valid || !record_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xor_valid <= 1'b0;
    end else begin
      xor_valid <= line_valid && line_ready;
    end
  end

  always_ff @(posedge clk) begin
    xor_kind <= line_kind;
    xor_addr <= line_addr;
  end

  // cycle 3: XOR against the old line
  logic [LINE_BITS-1:0] delta;
  logic [31:0]          delta_bytes;

  assign delta = (line_data ^ old_data) & {LINE_BITS{xor_kind == ENTRY_LINE}};

  for (genvar word = 0; word < 8; word++) begin : g_word_bytes
    assign delta_bytes[4*word +: 4] = word_bytes(delta[WORD_BITS*word +: WORD_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= xor_valid || (measure_valid && record_full);
    end
  end

  // ASAP7 has no enable flop, so the wide stage registers are clock gated rather than given hold
  // multiplexers
  logic measure_clk;

  clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (xor_valid),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    measure_kind <= xor_kind;
    measure_addr <= xor_addr;
    measure_txn <= line_txn;
    measure_seq <= line_seq;
    measure_delta <= delta;
    measure_bytes <= delta_bytes;
  end

  // cycle 4: tags, kept counts and length
  logic [7:0]  tags;
  logic [31:0] kept;
  logic [4:0]  pair_sum [4];
  logic [5:0]  quad_sum [2];
  logic [6:0]  byte_sum;
  logic [3:0]  length_words;
  logic        measure_move;

  for (genvar word = 0; word < 8; word++) begin : g_word_kept
    assign tags[word] = (measure_bytes[4*word +: 4] != 4'd0);
    assign kept[4*word +: 4] = measure_bytes[4*word +: 4] - 4'(tags[word]);
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_sum
    assign pair_sum[pair] = 5'(measure_bytes[8*pair +: 4]) + 5'(measure_bytes[8*pair+4 +: 4]);
  end

  assign quad_sum[0] = 6'(pair_sum[0]) + 6'(pair_sum[1]);
  assign quad_sum[1] = 6'(pair_sum[2]) + 6'(pair_sum[3]);
  assign byte_sum = 7'(quad_sum[0]) + 7'(quad_sum[1]);

  // two header words plus the payload rounded up to whole words
  assign length_words = 4'((byte_sum + 7'd23) >> 3);
  assign measure_move = measure_valid && !record_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_full <= 1'b0;
    end else if (measure_move) begin
      record_full <= 1'b1;
    end else if (record_valid && record_ready) begin
      record_full <= 1'b0;
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (measure_move),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind_q <= measure_kind;
    record_addr <= measure_addr;
    record_txn_q <= measure_txn;
    record_seq <= measure_seq;
    record_delta <= measure_delta;
    record_tags <= tags;
    record_kept <= kept;
    record_length_q <= length_words;
  end

  // cycle 5: allocation, and the record goes to the compactor with its position
  assign record_valid = record_full && pack_ready;
  assign record_length = record_length_q;
  assign record_txn = record_txn_q;
  assign record_kind = record_kind_q;

  assign pack_valid = record_valid && record_ready;
  assign pack_position = record_position;
  assign pack_delta = record_delta;
  assign pack_tags = record_tags;
  assign pack_kept = record_kept;
  assign pack_length = record_length_q;

  assign pack_header[ADDR_WIDTH-1:0] = record_addr;
  assign pack_header[HEADER_TAGS_LSB +: 8] = record_tags;
  assign pack_header[HEADER_LENGTH_LSB +: LENGTH_WIDTH] = record_length_q;
  assign pack_header[HEADER_COMMIT_BIT] = (record_kind_q == ENTRY_COMMIT);
  assign pack_header[HEADER_RAW_BIT] = 1'b0;
  assign pack_header[WORD_BITS-1:HEADER_RAW_BIT+1] = '0;
  assign pack_header[WORD_BITS +: SEQ_WIDTH] = record_seq;
  assign pack_header[WORD_BITS+HEADER_TXN_LSB +: TXN_WIDTH] = record_txn_q;
  assign pack_header[2*WORD_BITS-1:WORD_BITS+HEADER_TXN_LSB+TXN_WIDTH] = '0;

  assign idle = !xor_valid && !measure_valid && !record_full;

endmodule
