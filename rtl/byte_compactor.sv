module byte_compactor
  import rlog_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // measured record, on its allocation
  input  logic                                  pack_valid,
  output logic                                  pack_ready,
  input  logic [POSITION_WIDTH-1:0]             pack_position,
  input  logic [2*WORD_BITS-1:0]                pack_header,
  input  logic [LINE_BITS-1:0]                  pack_delta,
  input  logic [7:0]                            pack_tags,
  input  logic [31:0]                           pack_kept,
  input  logic [LENGTH_WIDTH-1:0]               pack_length,

  // record words to the staging banks
  output logic                                  stage_valid,
  input  logic                                  stage_ready,
  output logic [POSITION_WIDTH-1:0]             stage_position,
  output logic [LENGTH_WIDTH-1:0]               stage_length,
  output logic [MAX_RECORD_WORDS*WORD_BITS-1:0] stage_words,

  output logic                                  idle
);

  localparam int PAYLOAD_BITS = (MAX_RECORD_WORDS - HEADER_WORDS) * WORD_BITS;

  // The stage registers are clock gated, because ASAP7 has no enable flop.

  // Every merge below ORs a left part with a right part shifted up by the left part's byte count.
  // That is sound because the bytes of a delta word above its kept bytes are zero, and so are the
  // bytes of every merged part above its count.

  // stage 1: pairs of words, and the descriptor bytes
  logic                      pair_valid;
  logic [3:0][127:0]         pair_data;
  logic [2:0][4:0]           pair_count;
  logic [63:0]               pair_descriptors;
  logic [3:0]                pair_nonzero;
  logic [POSITION_WIDTH-1:0] pair_position;
  logic [2*WORD_BITS-1:0]    pair_header;
  logic [LENGTH_WIDTH-1:0]   pair_length;
  logic                      pair_open;

  logic [3:0][127:0] pair_merged;
  logic [2:0][4:0]   pair_sum;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [3:0]   low_count;
    logic [127:0] shifted [5];

    assign low_count = pack_kept[8*pair +: 4];
    assign shifted[0] = {64'd0, pack_delta[128*pair+64 +: 64]};

    for (genvar level = 0; level < 4; level++) begin : g_shift
      assign shifted[level+1] = low_count[level] ? shifted[level] << (8 << level) : shifted[level];
    end

    assign pair_merged[pair] = {64'd0, pack_delta[128*pair +: 64]} | shifted[4];

    // the last pair's count places nothing
    if (pair < 3) begin : g_count
      assign pair_sum[pair] = 5'(low_count) + 5'(pack_kept[8*pair+4 +: 4]);
    end
  end

  // descriptor bytes, packed in word order
  logic [7:0]  descriptor [8];
  logic [2:0]  run [8];
  logic [2:0]  slot [8];
  logic [63:0] descriptors;
  logic [3:0]  nonzero;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      run[word] = 3'd0;
      slot[word] = 3'd0;
      for (int earlier = 0; earlier < 7; earlier++) begin
        if (earlier < word) begin
          run[word] = pack_tags[earlier] ? 3'd0 : run[word] + 3'd1;
          slot[word] = slot[word] + 3'(pack_tags[earlier]);
        end
      end
      descriptor[word] = {1'b0, run[word], 1'b0, 3'(pack_kept[4*word +: 4] - 4'd1)};
    end
    descriptors = '0;
    for (int word = 0; word < 8; word++) begin
      for (int position = 0; position < 8; position++) begin
        if (pack_tags[word] && slot[word] == 3'(position)) begin
          descriptors[8*position +: 8] = descriptors[8*position +: 8] | descriptor[word];
        end
      end
    end
    nonzero = 4'd0;
    for (int word = 0; word < 8; word++) begin
      nonzero = nonzero + 4'(pack_tags[word]);
    end
  end

  assign pack_ready = pair_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (pair_open) begin
      pair_valid <= pack_valid;
    end
  end

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_open && pack_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= pair_merged;
    pair_count <= pair_sum;
    pair_descriptors <= descriptors;
    pair_nonzero <= nonzero;
    pair_position <= pack_position;
    pair_header <= pack_header;
    pair_length <= pack_length;
  end

  // stage 2: pairs of pairs, and the offset of the second half behind the descriptors
  logic                      quad_valid;
  logic [1:0][255:0]         quad_data;
  logic [5:0]                quad_offset;
  logic [63:0]               quad_descriptors;
  logic [3:0]                quad_nonzero;
  logic [POSITION_WIDTH-1:0] quad_position;
  logic [2*WORD_BITS-1:0]    quad_header;
  logic [LENGTH_WIDTH-1:0]   quad_length;
  logic                      quad_open;

  logic [1:0][255:0] quad_merged;
  logic [5:0]        first_quad_count;

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic [4:0]   low_count;
    logic [255:0] shifted [6];

    assign low_count = pair_count[2*quad];
    assign shifted[0] = {128'd0, pair_data[2*quad+1]};

    for (genvar level = 0; level < 5; level++) begin : g_shift
      assign shifted[level+1] = low_count[level] ? shifted[level] << (8 << level) : shifted[level];
    end

    assign quad_merged[quad] = {128'd0, pair_data[2*quad]} | shifted[5];
  end

  assign first_quad_count = 6'(pair_count[0]) + 6'(pair_count[1]);
  assign pair_open = !pair_valid || quad_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else if (quad_open) begin
      quad_valid <= pair_valid;
    end
  end

  logic quad_clk;

  clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_open && pair_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_data <= quad_merged;
    quad_offset <= 6'(pair_nonzero) + first_quad_count;
    quad_descriptors <= pair_descriptors;
    quad_nonzero <= pair_nonzero;
    quad_position <= pair_position;
    quad_header <= pair_header;
    quad_length <= pair_length;
  end

  // stage 3: descriptors, first half behind them, second half behind that
  logic [PAYLOAD_BITS-1:0] low_shifted [5];
  logic [PAYLOAD_BITS-1:0] high_shifted [7];
  logic [PAYLOAD_BITS-1:0] payload;

  assign low_shifted[0] = PAYLOAD_BITS'(quad_data[0]);
  assign high_shifted[0] = PAYLOAD_BITS'(quad_data[1]);

  for (genvar level = 0; level < 4; level++) begin : g_low_shift
    assign low_shifted[level+1] = quad_nonzero[level] ? low_shifted[level] << (8 << level) : low_shifted[level];
  end

  for (genvar level = 0; level < 6; level++) begin : g_high_shift
    assign high_shifted[level+1] = quad_offset[level] ? high_shifted[level] << (8 << level) : high_shifted[level];
  end

  logic stage_open;

  assign payload = PAYLOAD_BITS'(quad_descriptors) | low_shifted[4] | high_shifted[6];
  assign stage_open = !stage_valid || stage_ready;
  assign quad_open = !quad_valid || stage_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_open) begin
      stage_valid <= quad_valid;
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_open && quad_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_words <= {payload, quad_header};
    stage_position <= quad_position;
    stage_length <= quad_length;
  end

  assign idle = !pair_valid && !quad_valid && !stage_valid;

endmodule
