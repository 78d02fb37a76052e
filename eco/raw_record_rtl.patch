--- a/rtl/rlog_pkg.sv
+++ b/rtl/rlog_pkg.sv
@@ -12,6 +12,7 @@
   // record format
   localparam int HEADER_WORDS = 2;
   localparam int MAX_RECORD_WORDS = 11;
+  localparam int RAW_RECORD_WORDS = 10;
   localparam int LENGTH_WIDTH = 4;
   localparam int HEADER_TAGS_LSB = 40;
   localparam int HEADER_LENGTH_LSB = 48;
--- a/rtl/delta_encoder.sv
+++ b/rtl/delta_encoder.sv
@@ -48,6 +48,13 @@
     end
   endfunction
 
+  // sum of two shortfalls, 8 standing for 8 or more
+  function automatic logic [3:0] capped_sum(input logic [3:0] first, input logic [3:0] second);
+    logic [3:0] sum;
+    sum = 4'(first[2:0]) + 4'(second[2:0]);
+    capped_sum = (first[3] || second[3] || sum[3]) ? 4'd8 : sum;
+  endfunction
+
   // line transferred in the previous cycle
   logic                  xor_valid;
   logic                  xor_kind;
@@ -72,6 +79,7 @@
   logic [7:0]              record_tags;
   logic [31:0]             record_kept;
   logic [LENGTH_WIDTH-1:0] record_length_q;
+  logic                    record_raw;
 
   // An SRAM read is made only when the delta register is free in the next cycle, because the old
   // line is valid for one cycle only. The measure stage moves on only into an empty record stage.
@@ -129,12 +137,19 @@
   end
 
   // cycle 4: tags, kept counts and length
-  logic [7:0]  tags;
-  logic [31:0] kept;
+  // Synthesis keeps tags, kept and length_words as nets, so that the ECO's selects read the routed slice's own nets
+  // rather than new copies of their logic on the measure registers, whose extra load slows the length path.
+  (* keep *) logic [7:0]  tags;
+  (* keep *) logic [31:0] kept;
   logic [4:0]  pair_sum [4];
   logic [5:0]  quad_sum [2];
   logic [6:0]  byte_sum;
-  logic [3:0]  length_words;
+  (* keep *) logic [3:0]  length_words;
+  logic [3:0]  shortfall [8];
+  logic [3:0]  pair_shortfall [4];
+  logic [3:0]  quad_shortfall [2];
+  logic [3:0]  line_shortfall;
+  logic        raw;
   logic        measure_move;
 
   for (genvar word = 0; word < 8; word++) begin : g_word_kept
@@ -152,6 +167,24 @@
 
   // two header words plus the payload rounded up to whole words
   assign length_words = 4'((byte_sum + 7'd23) >> 3);
+
+  // A record longer than the raw record logs the line raw. The compactor then gets no tags and eight whole words,
+  // which it packs end to end as the raw payload. The record is longer when byte_sum reaches 65, which leaves the
+  // words at most 7 bytes short of 9 each. That shortfall is summed beside the length adder and capped at 8, so that
+  // raw does not wait for the routed adder. A zero word falls 9 short and alone keeps a line from being raw.
+  for (genvar word = 0; word < 8; word++) begin : g_word_shortfall
+    assign shortfall[word] = 4'd9 - measure_bytes[4*word +: 4];
+  end
+
+  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_shortfall
+    assign pair_shortfall[pair] = capped_sum(shortfall[2*pair], shortfall[2*pair+1]);
+  end
+
+  assign quad_shortfall[0] = capped_sum(pair_shortfall[0], pair_shortfall[1]);
+  assign quad_shortfall[1] = capped_sum(pair_shortfall[2], pair_shortfall[3]);
+  assign line_shortfall = capped_sum(quad_shortfall[0], quad_shortfall[1]);
+  assign raw = (line_shortfall <= 4'd7);
+
   assign measure_move = measure_valid && !record_full;
 
   always_ff @(posedge clk) begin
@@ -179,9 +212,12 @@
     record_txn_q <= measure_txn;
     record_seq <= measure_seq;
     record_delta <= measure_delta;
-    record_tags <= tags;
-    record_kept <= kept;
-    record_length_q <= length_words;
+    record_tags <= raw ? 8'd0 : tags;
+    record_kept <= raw ? {8{4'd8}} : kept;
+    // A raw line always measures 11 words, so only bit 0 differs from RAW_RECORD_WORDS. The other bits keep the
+    // select off the slowest path of this stage.
+    record_length_q <= {length_words[3:1], length_words[0] && !raw};
+    record_raw <= raw;
   end
 
   // cycle 5: allocation, and the record goes to the compactor with its position
@@ -198,10 +234,11 @@
   assign pack_length = record_length_q;
 
   assign pack_header[ADDR_WIDTH-1:0] = record_addr;
-  assign pack_header[HEADER_TAGS_LSB +: 8] = record_tags;
+  // a raw line has eight nonzero words
+  assign pack_header[HEADER_TAGS_LSB +: 8] = record_tags | {8{record_raw}};
   assign pack_header[HEADER_LENGTH_LSB +: LENGTH_WIDTH] = record_length_q;
   assign pack_header[HEADER_COMMIT_BIT] = (record_kind_q == ENTRY_COMMIT);
-  assign pack_header[HEADER_RAW_BIT] = 1'b0;
+  assign pack_header[HEADER_RAW_BIT] = record_raw;
   assign pack_header[WORD_BITS-1:HEADER_RAW_BIT+1] = '0;
   assign pack_header[WORD_BITS +: SEQ_WIDTH] = record_seq;
   assign pack_header[WORD_BITS+HEADER_TXN_LSB +: TXN_WIDTH] = record_txn_q;
--- a/rtl/replay_decoder.sv
+++ b/rtl/replay_decoder.sv
@@ -201,6 +201,7 @@
   logic [7:0]            record_tags;
   logic [3:0]            record_length;
   logic                  record_commit;
+  logic                  record_raw;
   logic [SEQ_WIDTH-1:0]  record_seq;
   logic [TXN_WIDTH-1:0]  record_txn;
   logic [3:0]            nonzero_words;
@@ -217,14 +218,17 @@
   logic [3:0] head_length;
   logic [7:0] head_tags;
   logic       head_commit;
+  logic       head_raw;
   logic       head_pad;
   logic       head_bad;
+  logic       head_raw_good;
 
   assign head_length = buffer_word[HEADER_LENGTH_LSB +: LENGTH_WIDTH];
   assign head_tags = buffer_word[HEADER_TAGS_LSB +: 8];
   assign head_commit = buffer_word[HEADER_COMMIT_BIT];
+  assign head_raw = buffer_word[HEADER_RAW_BIT];
   assign head_pad = (buffer_word == '0);
-  assign head_bad = (head_length < 4'd2) || (head_length > 4'(MAX_RECORD_WORDS)) || buffer_word[HEADER_RAW_BIT] ||
+  assign head_bad = (head_length < 4'd2) || (head_length > 4'(MAX_RECORD_WORDS)) || head_raw ||
                     (head_commit && ((head_tags != '0) || (head_length != 4'd2)));
 
   // expansion of one delta word per cycle
@@ -272,6 +276,7 @@
   logic consume;
   logic expand_write;
   logic malformed_found;
+  logic raw_taken;
 
   always_comb begin
     consume = 1'b0;
@@ -340,117 +345,176 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // A raw record has eight nonzero words and a fixed length, and is never a marker. Its header is checked in both
+  // word registers and the read pointer picks one result, so that the check adds no depth behind the select.
+  function automatic logic raw_header(input logic [63:0] word);
+    return word[HEADER_RAW_BIT] && !word[HEADER_COMMIT_BIT] && (word[HEADER_TAGS_LSB +: 8] == 8'hFF) &&
+           (word[HEADER_LENGTH_LSB +: LENGTH_WIDTH] == 4'(RAW_RECORD_WORDS));
+  endfunction
+
+  (* keep *) logic even_raw_header;
+  (* keep *) logic odd_raw_header;
+
+  assign even_raw_header = raw_header(word_even);
+  assign odd_raw_header = raw_header(word_odd);
+  assign head_raw_good = read_pointer[0] ? odd_raw_header : even_raw_header;
+
+  assign raw_taken = (parse_state == PARSE_HEAD0) && word_available && head_raw_good;
+
+  // The coded parser's next state is kept as nets, stepped as in the routed slice, and the raw record's values are
+  // forced over it at the registers, so that the ECO adds one gate behind each routed register input rather than a
+  // copy of the pointer logic.
+  (* keep *) parse_state_t parse_state_next;
+  (* keep *) logic [3:0]   filled_next;
+  logic                    hint_pending_next;
+  logic                    replay_done_next;
+  (* keep *) logic         replay_malformed_next;
+
+  always_comb begin
+    parse_state_next = parse_state;
+    filled_next = filled;
+    hint_pending_next = hint_pending;
+    replay_done_next = replay_done;
+    replay_malformed_next = replay_malformed;
     if (!rst_n) begin
-      parse_state <= PARSE_IDLE;
-      read_pointer <= '0;
-      next_pointer <= 5'd1;
-      filled <= '0;
-      hint_pending <= 1'b0;
-      replay_done <= 1'b0;
-      replay_malformed <= 1'b0;
+      parse_state_next = PARSE_IDLE;
+      filled_next = '0;
+      hint_pending_next = 1'b0;
+      replay_done_next = 1'b0;
+      replay_malformed_next = 1'b0;
     end else begin
-      if (consume) begin
-        read_pointer <= next_pointer;
-        next_pointer <= next_pointer + 1'b1;
-      end
-
       if (start) begin
-        filled <= '0;
+        filled_next = '0;
       end else if (consume && (read_pointer == 5'd31)) begin
-        filled <= '0;
+        filled_next = '0;
       end else if ((parse_state == PARSE_SKIP) && (filled == 4'(BEATS))) begin
-        filled <= '0;
+        filled_next = '0;
       end else if (block_valid && (filled != 4'(BEATS))) begin
-        filled <= filled + 1'b1;
+        filled_next = filled + 1'b1;
       end
 
       if ((hint_valid && hint_ready) || leaving) begin
-        hint_pending <= 1'b0;
+        hint_pending_next = 1'b0;
       end else if ((parse_state == PARSE_HEAD1) && word_available && !record_commit) begin
-        hint_pending <= 1'b1;
+        hint_pending_next = 1'b1;
       end
 
       if (malformed_found) begin
-        replay_malformed <= 1'b1;
+        replay_malformed_next = 1'b1;
       end
 
       case (parse_state)
         PARSE_IDLE: begin
           if (start) begin
-            read_pointer <= '0;
-            next_pointer <= 5'd1;
-            replay_done <= 1'b0;
-            replay_malformed <= 1'b0;
-            parse_state <= PARSE_START;
+            replay_done_next = 1'b0;
+            replay_malformed_next = 1'b0;
+            parse_state_next = PARSE_START;
           end
         end
         PARSE_START: begin
-          parse_state <= PARSE_HEAD0;
+          parse_state_next = PARSE_HEAD0;
         end
         PARSE_HEAD0: begin
           if (malformed_found || (stream_end && !word_available)) begin
-            parse_state <= PARSE_STOP;
+            parse_state_next = PARSE_STOP;
           end else if (word_available && head_pad) begin
-            parse_state <= PARSE_SKIP;
+            parse_state_next = PARSE_SKIP;
           end else if (consume) begin
-            parse_state <= PARSE_HEAD1;
+            parse_state_next = PARSE_HEAD1;
           end
         end
         PARSE_HEAD1: begin
           if (stream_end) begin
-            parse_state <= PARSE_STOP;
+            parse_state_next = PARSE_STOP;
           end else if (consume && ((record_tags == '0) || record_commit)) begin
-            parse_state <= PARSE_EXPAND;
+            parse_state_next = PARSE_EXPAND;
           end else if (consume) begin
-            parse_state <= PARSE_DESCRIPTORS;
+            parse_state_next = PARSE_DESCRIPTORS;
           end
         end
         PARSE_DESCRIPTORS: begin
           if (malformed_found || stream_end) begin
-            parse_state <= PARSE_STOP;
+            parse_state_next = PARSE_STOP;
           end else if (consume) begin
-            parse_state <= PARSE_EXPAND;
+            parse_state_next = PARSE_EXPAND;
           end
         end
         PARSE_EXPAND: begin
           if (malformed_found || (expand_enable && expand_tag && need_word && stream_end)) begin
-            parse_state <= PARSE_STOP;
+            parse_state_next = PARSE_STOP;
           end else if (expand_write && word_select[7]) begin
-            parse_state <= PARSE_HEAD0;
+            parse_state_next = PARSE_HEAD0;
           end
         end
         PARSE_SKIP: begin
           if (filled == 4'(BEATS)) begin
-            read_pointer <= '0;
-            next_pointer <= 5'd1;
-            parse_state <= PARSE_HEAD0;
+            parse_state_next = PARSE_HEAD0;
           end
         end
         PARSE_STOP: begin
           if ((out_state == OUT_EMPTY) && !block_busy && !hint_pending) begin
-            replay_done <= 1'b1;
-            parse_state <= PARSE_DONE;
+            replay_done_next = 1'b1;
+            parse_state_next = PARSE_DONE;
           end
         end
         PARSE_DONE: begin
           if (mode != MODE_REPLAY) begin
-            parse_state <= PARSE_IDLE;
+            parse_state_next = PARSE_IDLE;
           end
         end
         default: begin
-          parse_state <= PARSE_IDLE;
+          parse_state_next = PARSE_IDLE;
         end
       endcase
 
       // the old-line buffer serves the decoder only in replay, so a mode change that races a starting replay
       // stops the decoder, which still takes the beats of a block read already made
       if (leaving && (parsing || (parse_state == PARSE_START))) begin
-        parse_state <= PARSE_STOP;
+        parse_state_next = PARSE_STOP;
       end
     end
   end
 
+  // A raw header that passes its checks is malformed to the coded parser, which then goes to PARSE_STOP where the
+  // raw record goes to PARSE_HEAD1, and from PARSE_HEAD1 a raw record goes to PARSE_EXPAND where a coded one goes to
+  // PARSE_DESCRIPTORS. Each pair of codes differs in one bit, so the raw case clears or sets that bit alone.
+  logic       raw_start;
+  logic       raw_step;
+  logic [3:0] raw_state_clear;
+  logic [3:0] raw_state_set;
+  logic [3:0] filled_clear;
+
+  assign raw_start = (parse_state == PARSE_HEAD1) && record_raw;
+  assign raw_step = raw_taken && rst_n;
+  assign raw_state_clear = {4{raw_taken && !leaving}} & 4'(PARSE_STOP & ~PARSE_HEAD1);
+  assign raw_state_set = {4{raw_start && rst_n}} & 4'(PARSE_EXPAND & ~PARSE_DESCRIPTORS);
+  assign filled_clear = {4{raw_taken && (read_pointer == 5'd31)}};
+
+  // The pointers' step is kept apart from their clears, which settle early, so that the clears and the raw values
+  // join the routed step in one gate. A second gate behind the step does not fit at next_pointer[3].
+  (* keep *) logic [4:0] read_pointer_step;
+  (* keep *) logic [4:0] next_pointer_step;
+  (* keep *) logic       pointer_hold;
+  (* keep *) logic [4:0] read_pointer_raw;
+  (* keep *) logic [4:0] next_pointer_raw;
+
+  assign read_pointer_step = consume ? next_pointer : read_pointer;
+  assign next_pointer_step = consume ? 5'(next_pointer + 1'b1) : next_pointer;
+  assign pointer_hold = rst_n && !start && !((parse_state == PARSE_SKIP) && (filled == 4'(BEATS))) && !raw_taken;
+  assign read_pointer_raw = next_pointer & {5{raw_step}};
+  assign next_pointer_raw = (5'(next_pointer + 1'b1) & {5{raw_step}}) | {4'd0, !pointer_hold && !raw_step};
+
+  // raw values over the coded next state
+  always_ff @(posedge clk) begin
+    parse_state <= parse_state_t'((parse_state_next & ~raw_state_clear) | raw_state_set);
+    read_pointer <= (read_pointer_step & {5{pointer_hold}}) | read_pointer_raw;
+    next_pointer <= (next_pointer_step & {5{pointer_hold}}) | next_pointer_raw;
+    filled <= filled_next & ~filled_clear;
+    hint_pending <= hint_pending_next;
+    replay_done <= replay_done_next;
+    replay_malformed <= replay_malformed_next && (replay_malformed || !raw_taken);
+  end
+
   // header fields, loaded in every cycle of their state and used once it is left
   always_ff @(posedge clk) begin
     if (parse_state == PARSE_HEAD0) begin
@@ -458,6 +522,7 @@
       record_tags <= head_tags;
       record_length <= head_length;
       record_commit <= head_commit;
+      record_raw <= head_raw;
     end
     if (parse_state == PARSE_HEAD1) begin
       record_seq <= buffer_word[SEQ_WIDTH-1:0];
@@ -490,23 +555,17 @@
     end
 
     if (parse_state == PARSE_DESCRIPTORS) begin
-      descriptors <= buffer_word;
       window_low <= buffer_word;
-      window_offset <= nonzero_words;
       payload_left <= record_length - 4'd3;
     end
 
     // a step found malformed ends the replay, so its state updates need not wait for the checks
     if (expand_step) begin
       if (expand_tag) begin
-        descriptors <= descriptors >> 8;
         zero_run <= '0;
         if (need_word) begin
           window_low <= buffer_word;
-          window_offset <= 4'(span - 5'd8);
           payload_left <= payload_left - 4'd1;
-        end else begin
-          window_offset <= span[3:0];
         end
       end else begin
         zero_run <= zero_run + 1'b1;
@@ -514,6 +573,41 @@
     end
   end
 
+  // descriptor and window offset steps
+  (* keep *) logic [63:0] descriptors_next;
+  (* keep *) logic [3:0]  window_offset_next;
+  logic [63:0]            raw_descriptors;
+  logic [3:0]             raw_window_offset;
+
+  always_comb begin
+    descriptors_next = descriptors;
+    window_offset_next = window_offset;
+    if (parse_state == PARSE_DESCRIPTORS) begin
+      descriptors_next = buffer_word;
+      window_offset_next = nonzero_words;
+    end
+    if (expand_step && expand_tag) begin
+      descriptors_next = descriptors >> 8;
+      if (need_word) begin
+        window_offset_next = 4'(span - 5'd8);
+      end else begin
+        window_offset_next = span[3:0];
+      end
+    end
+  end
+
+  // A raw record expands as eight descriptors of eight kept bytes with no descriptor word ahead of them, so that
+  // each step takes one whole payload word. Its values are forced over the kept next state with a mask, so that the
+  // ECO adds one gate behind each routed register input. Synthesis would fold a select into a synchronous set and
+  // an enable, and the ECO would then copy the step logic.
+  assign raw_descriptors = {8{8'h07}};
+  assign raw_window_offset = 4'd8;
+
+  always_ff @(posedge clk) begin
+    descriptors <= (descriptors_next & ~{64{raw_start}}) | (raw_descriptors & {64{raw_start}});
+    window_offset <= (window_offset_next & ~{4{raw_start}}) | (raw_window_offset & {4{raw_start}});
+  end
+
   // line assembly and replay beats
   logic [LINE_BITS-1:0]  delta;
   logic [ADDR_WIDTH-1:0] out_addr;
