module replay_decoder
  import rlog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            mode,
  input  logic                  flush,

  // slice registers
  input  logic [31:0]           log_base,
  input  logic [31:0]           log_blocks,
  input  logic [31:0]           replay_start,
  input  logic [31:0]           replay_blocks,

  // block reads
  output logic                  block_req_valid,
  input  logic                  block_req_ready,
  output logic [ADDR_WIDTH-1:0] block_req_addr,
  output logic [5:0]            block_req_tag,
  input  logic                  block_valid,
  input  logic [HALF_BITS-1:0]  block_data,

  // old-line buffer
  output logic                  hint_valid,
  input  logic                  hint_ready,
  output logic [ADDR_WIDTH-1:0] hint_addr,
  output logic                  line_valid,
  input  logic                  line_ready,
  output logic [ADDR_WIDTH-1:0] line_addr,
  input  logic [LINE_BITS-1:0]  old_data,

  // replay beats
  output logic                  rp_valid,
  input  logic                  rp_ready,
  output logic [HALF_BITS-1:0]  rp_data,
  output logic [ADDR_WIDTH-1:0] rp_addr,
  output logic                  rp_half,
  output logic                  rp_commit,
  output logic [TXN_WIDTH-1:0]  rp_txn,
  output logic [SEQ_WIDTH-1:0]  rp_seq,

  output logic                  replay_done,
  output logic                  replay_malformed,
  output logic                  idle
);

  localparam int BEATS = 8;
  localparam int MEDIA_BLOCK_WIDTH = BLOCK_SEQ_WIDTH + 1;

  typedef enum logic [3:0] {
    PARSE_IDLE,
    PARSE_START,
    PARSE_HEAD0,
    PARSE_HEAD1,
    PARSE_DESCRIPTORS,
    PARSE_EXPAND,
    PARSE_SKIP,
    PARSE_STOP,
    PARSE_DONE
  } parse_state_t;

  typedef enum logic [2:0] {
    OUT_EMPTY,
    OUT_LOOKUP,
    OUT_XOR,
    OUT_LOW,
    OUT_HIGH
  } out_state_t;

  parse_state_t parse_state;
  out_state_t   out_state;

  // block buffer, one beat register per clock gate
  logic [HALF_BITS-1:0] beat_data [BEATS];
  logic [3:0]           filled;
  logic [4:0]           read_pointer;
  logic [63:0]          buffer_word;
  logic [4:0]           next_pointer;
  logic [63:0]          next_word;
  logic                 word_available;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic                 beat_clk;
    logic [HALF_BITS-1:0] beat_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (block_valid && (filled == 4'(beat))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= block_data;
    end

    assign beat_data[beat] = beat_q;
  end

  assign next_word = beat_data[next_pointer[4:2]][64*next_pointer[1:0] +: 64];
  assign word_available = ({1'b0, read_pointer[4:2]} < filled);

  // block read sequencing
  logic [31:0]                  block_index;
  logic [31:0]                  blocks_left;
  logic [MEDIA_BLOCK_WIDTH-1:0] media_block;
  logic                         block_inflight;
  logic                         block_busy;
  logic                         blocks_done;
  logic                         stream_end;
  logic                         parsing;
  logic                         start;
  logic                         mode_left;
  logic                         stop_request;
  logic                         leaving;

  assign block_busy = block_req_valid || block_inflight;
  assign stream_end = !word_available && !block_busy && blocks_done;
  assign parsing = (parse_state != PARSE_IDLE) && (parse_state != PARSE_START) && (parse_state != PARSE_STOP) &&
                   (parse_state != PARSE_DONE);
  assign start = (parse_state == PARSE_IDLE) && (mode == MODE_REPLAY);
  assign mode_left = (mode != MODE_REPLAY);
  assign leaving = mode_left || stop_request;

  // The top holds sp_flush while a mode change is pending, and the change waits for this slice to go idle, so in
  // replay the flush stops the parser. It is taken only once parsing has begun, because the flush of the change
  // that started this replay is still high at an upper slice's pin for a cycle after the new mode arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_request <= 1'b0;
    end else begin
      stop_request <= flush && parsing;
    end
  end
  assign block_req_addr = {(ADDR_WIDTH - MEDIA_BLOCK_WIDTH - 2)'(0), media_block, 2'b00};
  assign block_req_tag = '0;

  // the first block's number is added and the block count decremented in two halves over two cycles, and the
  // range tests are registered, to keep carry chains short, and block reads are many cycles apart, so the
  // registered tests are always current
  logic start_carry;
  logic left_borrow;
  logic last_block;

  always_ff @(posedge clk) begin
    last_block <= (block_index + 1'b1 == log_blocks);
    blocks_done <= (blocks_left == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_req_valid <= 1'b0;
      block_inflight <= 1'b0;
      block_index <= '0;
      blocks_left <= '0;
      media_block <= '0;
      start_carry <= 1'b0;
      left_borrow <= 1'b0;
    end else begin
      if (left_borrow) begin
        blocks_left[31:16] <= blocks_left[31:16] - 1'b1;
        left_borrow <= 1'b0;
      end

      if (start) begin
        block_index <= replay_start;
        blocks_left <= replay_blocks;
        left_borrow <= 1'b0;
        {start_carry, media_block[15:0]} <= {1'b0, log_base[15:0]} + {1'b0, replay_start[15:0]};
      end else if (parse_state == PARSE_START) begin
        media_block[MEDIA_BLOCK_WIDTH-1:16] <= {1'b0, log_base[31:16]} + {1'b0, replay_start[31:16]} + 17'(start_carry);
      end else if (block_req_valid && block_req_ready) begin
        blocks_left[15:0] <= blocks_left[15:0] - 1'b1;
        left_borrow <= (blocks_left[15:0] == '0);
        if (last_block) begin
          block_index <= '0;
          media_block <= MEDIA_BLOCK_WIDTH'(log_base);
        end else begin
          block_index <= block_index + 1'b1;
          media_block <= media_block + 1'b1;
        end
      end

      if (block_req_valid && block_req_ready) begin
        block_req_valid <= 1'b0;
      end else if (parsing && !leaving && (filled == '0) && !block_busy && !blocks_done) begin
        block_req_valid <= 1'b1;
      end

      if (block_req_valid && block_req_ready) begin
        block_inflight <= 1'b1;
      end else if (block_valid && (filled == 4'(BEATS - 1))) begin
        block_inflight <= 1'b0;
      end
    end
  end

  // record fields
  logic [ADDR_WIDTH-1:0] record_addr;
  logic [7:0]            record_tags;
  logic [3:0]            record_length;
  logic                  record_commit;
  logic [SEQ_WIDTH-1:0]  record_seq;
  logic [TXN_WIDTH-1:0]  record_txn;
  logic [3:0]            nonzero_words;
  logic                  hint_pending;

  always_comb begin
    nonzero_words = '0;
    for (int i = 0; i < 8; i++) begin
      nonzero_words = nonzero_words + 4'(record_tags[i]);
    end
  end

  // header word checks
  logic [3:0] head_length;
  logic [7:0] head_tags;
  logic       head_commit;
  logic       head_pad;
  logic       head_bad;

  assign head_length = buffer_word[HEADER_LENGTH_LSB +: LENGTH_WIDTH];
  assign head_tags = buffer_word[HEADER_TAGS_LSB +: 8];
  assign head_commit = buffer_word[HEADER_COMMIT_BIT];
  assign head_pad = (buffer_word == '0);
  assign head_bad = (head_length < 4'd2) || (head_length > 4'(MAX_RECORD_WORDS)) || buffer_word[HEADER_RAW_BIT] ||
                    (head_commit && ((head_tags != '0) || (head_length != 4'd2)));

  // expansion of one delta word per cycle
  logic [7:0]   word_select;
  logic [2:0]   zero_run;
  logic [63:0]  descriptors;
  logic [63:0]  window_low;
  logic [3:0]   window_offset;
  logic [3:0]   payload_left;
  logic [7:0]   descriptor;
  logic [3:0]   kept;
  logic [4:0]   span;
  logic         need_word;
  logic         descriptor_bad;
  logic         payload_full;
  logic [127:0] window;
  logic [63:0]  shifted;
  logic [63:0]  kept_mask;
  logic [63:0]  expanded;
  logic         expand_enable;
  logic         expand_step;
  logic         expand_tag;

  assign descriptor = descriptors[7:0];
  assign kept = {1'b0, descriptor[2:0]} + 4'd1;
  assign span = {1'b0, window_offset} + {1'b0, kept};
  assign need_word = (span > 5'd8);
  assign descriptor_bad = descriptor[7] || descriptor[3] || (descriptor[6:4] != zero_run);
  assign payload_full = (payload_left == '0);
  assign window = {buffer_word, window_low};
  assign shifted = 64'(window >> (8 * window_offset));
  assign expand_tag = |(record_tags & word_select);
  assign expand_enable = (parse_state == PARSE_EXPAND) && (out_state == OUT_EMPTY) && !hint_pending;
  assign expand_step = expand_enable && !(expand_tag && need_word && !word_available);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      kept_mask[8*i +: 8] = (4'(i) < kept) ? 8'hFF : 8'h00;
    end
  end

  assign expanded = expand_tag ? (shifted & kept_mask) : '0;

  // parser
  logic consume;
  logic expand_write;
  logic malformed_found;

  always_comb begin
    consume = 1'b0;
    expand_write = 1'b0;
    malformed_found = 1'b0;
    case (parse_state)
      PARSE_HEAD0: begin
        consume = word_available && !head_pad && !head_bad;
        malformed_found = word_available && !head_pad && head_bad;
      end
      PARSE_HEAD1: begin
        consume = word_available;
      end
      PARSE_DESCRIPTORS: begin
        consume = word_available && (record_length != 4'd2);
        malformed_found = (record_length == 4'd2);
      end
      PARSE_EXPAND: begin
        if (expand_enable) begin
          if (expand_tag && descriptor_bad) begin
            malformed_found = 1'b1;
          end else if (expand_tag && need_word && payload_full) begin
            malformed_found = 1'b1;
          end else if (expand_tag && need_word && !word_available) begin
            // wait for the word
          end else if (word_select[7] && (payload_left != 4'(expand_tag && need_word))) begin
            malformed_found = 1'b1;
          end else begin
            consume = expand_tag && need_word;
            expand_write = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // the words at the read pointer and the one after it are held in two registers by address parity, and the
  // next word is reloaded every cycle while an arriving beat refreshes both, so the buffer's read multiplexer
  // and the beat select stay off the path through the header checks
  logic [63:0] word_even;
  logic [63:0] word_odd;
  logic        head_arrives;
  logic        next_arrives;
  logic [63:0] head_fresh;
  logic [63:0] next_fresh;

  assign head_arrives = block_valid && (filled == {1'b0, read_pointer[4:2]});
  assign next_arrives = block_valid && (filled == {1'b0, next_pointer[4:2]});
  assign head_fresh = block_data[64*read_pointer[1:0] +: 64];
  assign next_fresh = next_arrives ? block_data[64*next_pointer[1:0] +: 64] : next_word;
  assign buffer_word = read_pointer[0] ? word_odd : word_even;

  always_ff @(posedge clk) begin
    if (read_pointer[0]) begin
      word_even <= next_fresh;
      if (head_arrives) begin
        word_odd <= head_fresh;
      end
    end else begin
      word_odd <= next_fresh;
      if (head_arrives) begin
        word_even <= head_fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_IDLE;
      read_pointer <= '0;
      next_pointer <= 5'd1;
      filled <= '0;
      hint_pending <= 1'b0;
      replay_done <= 1'b0;
      replay_malformed <= 1'b0;
    end else begin
      if (consume) begin
        read_pointer <= next_pointer;
        next_pointer <= next_pointer + 1'b1;
      end

      if (start) begin
        filled <= '0;
      end else if (consume && (read_pointer == 5'd31)) begin
        filled <= '0;
      end else if ((parse_state == PARSE_SKIP) && (filled == 4'(BEATS))) begin
        filled <= '0;
      end else if (block_valid && (filled != 4'(BEATS))) begin
        filled <= filled + 1'b1;
      end

      if ((hint_valid && hint_ready) || leaving) begin
        hint_pending <= 1'b0;
      end else if ((parse_state == PARSE_HEAD1) && word_available && !record_commit) begin
        hint_pending <= 1'b1;
      end

      if (malformed_found) begin
        replay_malformed <= 1'b1;
      end

      case (parse_state)
        PARSE_IDLE: begin
          if (start) begin
            read_pointer <= '0;
            next_pointer <= 5'd1;
            replay_done <= 1'b0;
            replay_malformed <= 1'b0;
            parse_state <= PARSE_START;
          end
        end
        PARSE_START: begin
          parse_state <= PARSE_HEAD0;
        end
        PARSE_HEAD0: begin
          if (malformed_found || (stream_end && !word_available)) begin
            parse_state <= PARSE_STOP;
          end else if (word_available && head_pad) begin
            parse_state <= PARSE_SKIP;
          end else if (consume) begin
            parse_state <= PARSE_HEAD1;
          end
        end
        PARSE_HEAD1: begin
          if (stream_end) begin
            parse_state <= PARSE_STOP;
          end else if (consume && ((record_tags == '0) || record_commit)) begin
            parse_state <= PARSE_EXPAND;
          end else if (consume) begin
            parse_state <= PARSE_DESCRIPTORS;
          end
        end
        PARSE_DESCRIPTORS: begin
          if (malformed_found || stream_end) begin
            parse_state <= PARSE_STOP;
          end else if (consume) begin
            parse_state <= PARSE_EXPAND;
          end
        end
        PARSE_EXPAND: begin
          if (malformed_found || (expand_enable && expand_tag && need_word && stream_end)) begin
            parse_state <= PARSE_STOP;
          end else if (expand_write && word_select[7]) begin
            parse_state <= PARSE_HEAD0;
          end
        end
        PARSE_SKIP: begin
          if (filled == 4'(BEATS)) begin
            read_pointer <= '0;
            next_pointer <= 5'd1;
            parse_state <= PARSE_HEAD0;
          end
        end
        PARSE_STOP: begin
          if ((out_state == OUT_EMPTY) && !block_busy && !hint_pending) begin
            replay_done <= 1'b1;
            parse_state <= PARSE_DONE;
          end
        end
        PARSE_DONE: begin
          if (mode != MODE_REPLAY) begin
            parse_state <= PARSE_IDLE;
          end
        end
        default: begin
          parse_state <= PARSE_IDLE;
        end
      endcase

      // the old-line buffer serves the decoder only in replay, so a mode change that races a starting replay
      // stops the decoder, which still takes the beats of a block read already made
      if (leaving && (parsing || (parse_state == PARSE_START))) begin
        parse_state <= PARSE_STOP;
      end
    end
  end

  // header fields, loaded in every cycle of their state and used once it is left
  always_ff @(posedge clk) begin
    if (parse_state == PARSE_HEAD0) begin
      record_addr <= buffer_word[ADDR_WIDTH-1:0];
      record_tags <= head_tags;
      record_length <= head_length;
      record_commit <= head_commit;
    end
    if (parse_state == PARSE_HEAD1) begin
      record_seq <= buffer_word[SEQ_WIDTH-1:0];
      record_txn <= buffer_word[HEADER_TXN_LSB +: TXN_WIDTH];
    end
  end

  assign hint_valid = hint_pending;
  assign hint_addr = record_addr;

  // expansion state, with the word pointer one-hot so that it selects the delta word without a decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_select <= '0;
    end else if (start) begin
      word_select <= '0;
    end else if (parse_state == PARSE_HEAD1) begin
      word_select <= 8'd1;
    end else if (expand_step) begin
      word_select <= word_select << 1;
    end else if (parse_state == PARSE_STOP) begin
      word_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_state == PARSE_HEAD1) begin
      zero_run <= '0;
      payload_left <= record_length - 4'd2;
    end

    if (parse_state == PARSE_DESCRIPTORS) begin
      descriptors <= buffer_word;
      window_low <= buffer_word;
      window_offset <= nonzero_words;
      payload_left <= record_length - 4'd3;
    end

    // a step found malformed ends the replay, so its state updates need not wait for the checks
    if (expand_step) begin
      if (expand_tag) begin
        descriptors <= descriptors >> 8;
        zero_run <= '0;
        if (need_word) begin
          window_low <= buffer_word;
          window_offset <= 4'(span - 5'd8);
          payload_left <= payload_left - 4'd1;
        end else begin
          window_offset <= span[3:0];
        end
      end else begin
        zero_run <= zero_run + 1'b1;
      end
    end
  end

  // line assembly and replay beats
  logic [LINE_BITS-1:0]  delta;
  logic [ADDR_WIDTH-1:0] out_addr;
  logic                  out_commit;
  logic                  handoff;

  assign handoff = expand_write && word_select[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_EMPTY;
    end else begin
      case (out_state)
        OUT_EMPTY: begin
          if (handoff && record_commit) begin
            out_state <= OUT_LOW;
          end else if (handoff) begin
            out_state <= OUT_LOOKUP;
          end
        end
        // a stop in replay lets the lookup finish, because the old-line buffer may already hold a claim for it
        OUT_LOOKUP: begin
          if (mode_left) begin
            out_state <= OUT_EMPTY;
          end else if (line_ready) begin
            out_state <= OUT_XOR;
          end
        end
        OUT_XOR: begin
          out_state <= OUT_LOW;
        end
        OUT_LOW: begin
          if (rp_ready && out_commit) begin
            out_state <= OUT_EMPTY;
          end else if (rp_ready) begin
            out_state <= OUT_HIGH;
          end
        end
        OUT_HIGH: begin
          if (rp_ready) begin
            out_state <= OUT_EMPTY;
          end
        end
        default: begin
          out_state <= OUT_EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_commit <= 1'b0;
    end else if (handoff) begin
      out_commit <= record_commit;
    end
  end

  // loaded while the output stage is empty, so the last load is the one at the handoff
  always_ff @(posedge clk) begin
    if (out_state == OUT_EMPTY) begin
      out_addr <= record_addr;
      rp_txn <= record_txn;
      rp_seq <= record_seq;
    end
  end

  // A delta word is written in every cycle in which the output stage is empty and the pointer is on it, so the
  // write enable waits neither for the step's checks nor for the hint. A stalled step writes it again, and a
  // malformed record is never handed off. Old data is valid only in the cycle after the lookup, so it is folded
  // into the delta at once.
  logic out_empty;

  assign out_empty = (out_state == OUT_EMPTY);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (out_empty && word_select[i]) begin
        delta[64*i +: 64] <= expanded;
      end else if (out_state == OUT_XOR) begin
        delta[64*i +: 64] <= delta[64*i +: 64] ^ old_data[64*i +: 64];
      end
    end
  end

  assign line_valid = (out_state == OUT_LOOKUP);
  assign line_addr = out_addr;

  // a marker's delta is zero, so its slice mask is merged into the low half
  assign rp_valid = (out_state == OUT_LOW) || (out_state == OUT_HIGH);
  assign rp_half = (out_state == OUT_HIGH);
  assign rp_commit = out_commit;
  assign rp_addr = out_commit ? '0 : out_addr;
  assign rp_data = rp_half ? delta[LINE_BITS-1:HALF_BITS] : (delta[HALF_BITS-1:0] | HALF_BITS'(out_commit ? out_addr[3:0] : 4'd0));

  assign idle = (parse_state == PARSE_DONE) || ((parse_state == PARSE_IDLE) && (mode != MODE_REPLAY));

endmodule
