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
@@ -72,6 +72,7 @@
   logic [7:0]              record_tags;
   logic [31:0]             record_kept;
   logic [LENGTH_WIDTH-1:0] record_length_q;
+  logic                    record_raw;
 
   // An SRAM read is made only when the delta register is free in the next cycle, because the old
   // line is valid for one cycle only. The measure stage moves on only into an empty record stage.
@@ -129,12 +130,15 @@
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
+  logic        raw;
   logic        measure_move;
 
   for (genvar word = 0; word < 8; word++) begin : g_word_kept
@@ -152,6 +156,12 @@
 
   // two header words plus the payload rounded up to whole words
   assign length_words = 4'((byte_sum + 7'd23) >> 3);
+
+  // A record longer than the raw record logs the line raw. The compactor then gets no tags and eight whole words,
+  // which it packs end to end as the raw payload. The choice is read off the length rather than byte_sum, so that
+  // the ECO reuses the routed adder.
+  assign raw = (length_words > 4'(RAW_RECORD_WORDS));
+
   assign measure_move = measure_valid && !record_full;
 
   always_ff @(posedge clk) begin
@@ -179,9 +189,12 @@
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
@@ -198,10 +211,11 @@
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
@@ -186,6 +186,7 @@
   logic [7:0]            record_tags;
   logic [3:0]            record_length;
   logic                  record_commit;
+  logic                  record_raw;
   logic [SEQ_WIDTH-1:0]  record_seq;
   logic [TXN_WIDTH-1:0]  record_txn;
   logic [3:0]            nonzero_words;
@@ -202,14 +203,17 @@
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
@@ -257,35 +261,38 @@
   logic consume;
   logic expand_write;
   logic malformed_found;
+  logic raw_taken;
+  (* keep *) logic coded_consume;
+  (* keep *) logic coded_malformed;
 
   always_comb begin
-    consume = 1'b0;
+    coded_consume = 1'b0;
     expand_write = 1'b0;
-    malformed_found = 1'b0;
+    coded_malformed = 1'b0;
     case (parse_state)
       PARSE_HEAD0: begin
-        consume = word_available && !head_pad && !head_bad;
-        malformed_found = word_available && !head_pad && head_bad;
+        coded_consume = word_available && !head_pad && !head_bad;
+        coded_malformed = word_available && !head_pad && head_bad;
       end
       PARSE_HEAD1: begin
-        consume = word_available;
+        coded_consume = word_available;
       end
       PARSE_DESCRIPTORS: begin
-        consume = word_available && (record_length != 4'd2);
-        malformed_found = (record_length == 4'd2);
+        coded_consume = word_available && (record_length != 4'd2);
+        coded_malformed = (record_length == 4'd2);
       end
       PARSE_EXPAND: begin
         if (expand_enable) begin
           if (expand_tag && descriptor_bad) begin
-            malformed_found = 1'b1;
+            coded_malformed = 1'b1;
           end else if (expand_tag && need_word && payload_full) begin
-            malformed_found = 1'b1;
+            coded_malformed = 1'b1;
           end else if (expand_tag && need_word && !word_available) begin
             // wait for the word
           end else if (word_select[7] && (payload_left != 4'(expand_tag && need_word))) begin
-            malformed_found = 1'b1;
+            coded_malformed = 1'b1;
           end else begin
-            consume = expand_tag && need_word;
+            coded_consume = expand_tag && need_word;
             expand_write = 1'b1;
           end
         end
@@ -325,6 +332,27 @@
     end
   end
 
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
+  // The parser's own terms take every raw header as malformed, as the routed slice does, and a raw header that
+  // passes its checks is taken over them here. Synthesis keeps both terms as nets, so that the raw term joins them
+  // last and the logic that the ECO copies keeps the routed depth.
+  assign raw_taken = (parse_state == PARSE_HEAD0) && word_available && head_raw_good;
+  assign consume = coded_consume || raw_taken;
+  assign malformed_found = coded_malformed && !raw_taken;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parse_state <= PARSE_IDLE;
@@ -385,7 +413,7 @@
         PARSE_HEAD1: begin
           if (stream_end) begin
             parse_state <= PARSE_STOP;
-          end else if (consume && ((record_tags == '0) || record_commit)) begin
+          end else if (consume && ((record_tags == '0) || record_commit || record_raw)) begin
             parse_state <= PARSE_EXPAND;
           end else if (consume) begin
             parse_state <= PARSE_DESCRIPTORS;
@@ -443,6 +471,7 @@
       record_tags <= head_tags;
       record_length <= head_length;
       record_commit <= head_commit;
+      record_raw <= head_raw;
     end
     if (parse_state == PARSE_HEAD1) begin
       record_seq <= buffer_word[SEQ_WIDTH-1:0];
@@ -475,23 +504,17 @@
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
@@ -499,6 +522,43 @@
     end
   end
 
+  // descriptor and window offset steps
+  (* keep *) logic [63:0] descriptors_next;
+  (* keep *) logic [3:0]  window_offset_next;
+  logic [63:0]            raw_descriptors;
+  logic [3:0]             raw_window_offset;
+  logic                   raw_start;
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
+  assign raw_start = (parse_state == PARSE_HEAD1) && record_raw;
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
