--- a/model/rlog_ref_pkg.sv
+++ b/model/rlog_ref_pkg.sv
@@ -3,6 +3,9 @@
   localparam int LINE_WORDS = 8;
   localparam int BLOCK_WORDS = 32;
   localparam int MAX_RECORD_WORDS = 11;
+  // a line whose coded payload is longer than the raw delta is logged as a raw record of this length
+  localparam int RAW_RECORD_WORDS = 10;
+  localparam int RAW_DELTA_BYTES = 64;
 
   typedef logic [39:0] address_t;
   typedef logic [511:0] line_t;
@@ -75,8 +78,9 @@
     return kept;
   endfunction
 
+  // raw_allowed = 0 gives the coded record whatever its length, as the frozen build writes it
   function automatic record_t encode_line(input address_t address, input logic [23:0] seq, input logic [4:0] txn,
-                                          input line_t new_line, input line_t old_line);
+                                          input line_t new_line, input line_t old_line, input bit raw_allowed = 1'b1);
     /* verilator no_inline_task */
     record_t record;
     line_t delta;
@@ -124,9 +128,18 @@
     end
 
     record = '0;
+    record.words[127:64] = {35'h0, txn, seq};
+
+    // raw record: the header and the delta words, when the descriptors and kept bytes exceed the raw delta
+    if (raw_allowed && bytes > RAW_DELTA_BYTES) begin
+      record.length = 4'(RAW_RECORD_WORDS);
+      record.words[63:0] = {10'h0, 1'b1, 1'b0, record.length, tags, address};
+      record.words[128 +: 512] = delta;
+      return record;
+    end
+
     record.length = 4'(2 + (bytes + 7) / 8);
     record.words[63:0] = {10'h0, 1'b0, 1'b0, record.length, tags, address};
-    record.words[127:64] = {35'h0, txn, seq};
     for (int j = 0; j < bytes; j++)
       record.words[128 + 8*j +: 8] = payload[j];
     return record;
@@ -170,8 +183,6 @@
       return $sformatf("length field %0d", length);
     if (length != int'(record.length))
       return $sformatf("length field %0d against %0d words", length, record.length);
-    if (header[53])
-      return "raw flag set";
     if (header[63:54] != 0)
       return "header word 0 bits 63:54 not zero";
     if (second[63:29] != 0)
@@ -184,6 +195,8 @@
     if (header[52]) begin
       decoded.commit = 1'b1;
       decoded.mask = header[3:0];
+      if (header[53])
+        return "commit marker with the raw flag";
       if (header[39:4] != 0)
         return "marker address bits 39:4 not zero";
       if (header[47:40] != 0)
@@ -194,6 +207,16 @@
     end
     decoded.address = header[39:0];
 
+    // raw record: header checks only, since the payload has no redundancy
+    if (header[53]) begin
+      if (length != RAW_RECORD_WORDS)
+        return $sformatf("raw record of length %0d", length);
+      if (decoded.tags != 8'hFF)
+        return $sformatf("raw record with tags %b", decoded.tags);
+      decoded.new_line = old_line ^ record.words[128 +: 512];
+      return "";
+    end
+
     // payload bytes
     for (int j = 0; j < 72; j++)
       payload[j] = 8'h00;
--- a/tb/rlog_tb.sv
+++ b/tb/rlog_tb.sv
@@ -394,6 +394,22 @@
   int size_group [4][5];
   int size_index [4] = '{5, 5, 5, 5};
 
+  // with incompressible lines: one raw record of 80 bytes and seven of 16 to 32 bytes in every group of eight,
+  // 32 bytes on average
+  int mixed_group [4][8];
+  int mixed_index [4] = '{8, 8, 8, 8};
+
+  // planned log layout of the raw record tests
+  typedef struct packed {
+    address_t address;
+    int start_block;
+    int end_block;
+  } planned_line_t;
+
+  planned_line_t planned_lines [4][$];
+  int planned_words [4];
+  int raw_records_seen [4] = '{0, 0, 0, 0};
+
   // write, hint and commit queues
 
   typedef struct packed {
@@ -672,7 +688,8 @@
       return address;
     endfunction
 
-    // a new line whose record against the home copy is exactly the given number of words
+    // a new line whose coded record against the home copy is exactly the given number of words; one of 11 words
+    // is logged as a raw record of RAW_RECORD_WORDS
     function line_t make_line(address_t address, int words);
       line_t home;
       line_t delta;
@@ -734,12 +751,35 @@
             word[8*(kept[i]-1) +: 8] = 8'h5A;
           delta[64*i +: 64] = word;
         end
-      check = encode_line(address, 24'h0, 5'h0, home ^ delta, home);
+      check = encode_line(address, 24'h0, 5'h0, home ^ delta, home, 1'b0);
       if (int'(check.length) != words)
         fail($sformatf("bench line maker gave %0d words for %0d", check.length, words));
       return home ^ delta;
     endfunction
 
+    // words that a line made for a coded record of this length takes in the log
+    function int logged_words(int words);
+      return words > RAW_RECORD_WORDS ? RAW_RECORD_WORDS : words;
+    endfunction
+
+    function int next_mixed_size(int k);
+      int sizes [8] = '{11, 2, 2, 3, 3, 4, 4, 4};
+      int pick;
+      int swap;
+      if (mixed_index[k] == 8) begin
+        mixed_group[k] = sizes;
+        for (int i = 7; i > 0; i--) begin
+          pick = below(i + 1);
+          swap = mixed_group[k][i];
+          mixed_group[k][i] = mixed_group[k][pick];
+          mixed_group[k][pick] = swap;
+        end
+        mixed_index[k] = 0;
+      end
+      mixed_index[k]++;
+      return mixed_group[k][mixed_index[k] - 1];
+    endfunction
+
     function int next_size(int k);
       int pick;
       int swap;
@@ -1072,6 +1112,8 @@
           fail($sformatf("slice %0d: record for line %h seq %h in block %0d with no line taken for it", k,
                          header[39:0], record.words[87:64], end_block));
         line = expected_lines[k].pop_front();
+        if (header[53])
+          raw_records_seen[k]++;
         check_numbering(record.words[87:64], line.seq, line.seq_counted, line.seq_every,
                         $sformatf("slice %0d: line %h", k, line.address));
         line.record.words[87:64] = record.words[87:64];
@@ -1531,7 +1573,8 @@
     // The decoder sends a line record's hint on reading header word 1, so a record that fails only a later
     // check leaves that hint unclaimed in the old-line buffer.
     function bit hint_sent(word_t header);
-      return !header[52] && !header[53] && header[51:48] >= 4'd2 && header[51:48] <= 4'(MAX_RECORD_WORDS);
+      return !header[52] && header[51:48] >= 4'd2 && header[51:48] <= 4'(MAX_RECORD_WORDS)
+             && (!header[53] || (header[51:48] == 4'(RAW_RECORD_WORDS) && header[47:40] == 8'hFF));
     endfunction
 
     function string replay_progress();
@@ -1692,8 +1735,8 @@
       return $sformatf("%0d lines written again, %0d of them hinted again before their first write", count, early);
     endfunction
 
-    // throughput workload
-    task test_workload();
+    // throughput workload, with one incompressible line in eight when asked
+    task test_workload(input bit incompressible);
       localparam int WARM_BEATS = 400;
       localparam int WINDOW_CYCLES = 2200;
       localparam int TOTAL_BEATS = 2900;
@@ -1719,7 +1762,10 @@
       for (int i = 0; i < TOTAL_BEATS; i++) begin
         for (int lane = 0; lane < 2; lane++) begin
           address[lane] = workload_line((2 * i + lane) % 4, REWRITE_PERCENT);
-          data[lane] = make_line(address[lane], 2 + below(5));
+          if (incompressible)
+            data[lane] = make_line(address[lane], next_mixed_size((2 * i + lane) % 4));
+          else
+            data[lane] = make_line(address[lane], 2 + below(5));
         end
         txn = 5'((i / 64) % 16);
         id = push_hint(2'b11, address[0], address[1], i - LEAD_BEATS);
@@ -2032,11 +2078,12 @@
         size = 2 + below(10);
         line = fresh_line(0);
         send_line(line, 5'd1, make_line(line, size), 40, 40);
-        position += size;
+        position += logged_words(size);
         lines++;
       end
       while (352 - 6 - position >= 2) begin
-        size = (352 - 6 - position >= 13) ? 11 : ((352 - 6 - position > 11) ? 2 : int'(352 - 6 - position));
+        size = (352 - 6 - position >= 12) ? RAW_RECORD_WORDS
+                                          : ((352 - 6 - position > RAW_RECORD_WORDS) ? 2 : int'(352 - 6 - position));
         line = fresh_line(0);
         send_line(line, 5'd1, make_line(line, size), 40, 40);
         position += size;
@@ -2106,7 +2153,7 @@
       int words;
       gap = wrap(offset - log.word_count(), BLOCK_WORDS);
       while (gap != 0) begin
-        words = (gap >= 2 && gap <= MAX_RECORD_WORDS) ? gap : (gap == 12 ? 6 : MAX_RECORD_WORDS);
+        words = (gap >= 2 && gap <= RAW_RECORD_WORDS) ? gap : (gap <= 12 ? 6 : RAW_RECORD_WORDS);
         line = fresh_line(k);
         log.add_record(encode_line(line, seq, 5'(below(32)), make_line(line, words), home_of(line)));
         seq++;
@@ -2958,7 +3005,7 @@
             size = 2 + below(10);
             line = fresh_line(k);
             send_line(line, 5'(8 + k), make_line(line, size), 40);
-            words[k] += size;
+            words[k] += logged_words(size);
             more = 1'b1;
           end
       end while (more);
@@ -3569,7 +3616,7 @@
 
     // the last of the first transaction's records runs from the current block into the next, where the second
     // transaction follows, and the current block's write-done is held
-    task case_straddle_reorder(input string name, input int sizes [4], input logic [4:0] txns [4],
+    task case_straddle_reorder(input string name, input int sizes [5], input logic [4:0] txns [5],
                                          input bit commit_first);
       address_t a;
       int block;
@@ -3579,7 +3626,7 @@
       held = 40'((log_base[0] + block) * 4);
       hold_address[0] <= held;
       hold_block[0] <= 1'b1;
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < 5; i++) begin
         a = fresh_line(0);
         send_line(a, txns[i], make_line(a, sizes[i]), 40);
       end
@@ -3588,13 +3635,13 @@
       wait_cycles(30);
       if (commit_first)
         push_commit(txns[0]);
-      push_commit(txns[3]);
+      push_commit(txns[4]);
       wait_commits();
       wait_cycles(200);
-      if (!commit_pending[txns[3]])
+      if (!commit_pending[txns[4]])
         fail($sformatf("%s: acknowledged while block %0d was not written", name, block));
       hold_block[0] <= 1'b0;
-      while (commit_pending[txns[3]] || (commit_pending[txns[0]] && commit_first))
+      while (commit_pending[txns[4]] || (commit_pending[txns[0]] && commit_first))
         @(posedge clk);
       commit_open_transactions();
     endtask
@@ -3702,9 +3749,10 @@
         "marker_behind_lines": case_marker_behind_lines();
         "marker_every_slice": case_marker_every_slice();
         "reorder_straddle":
-          case_straddle_reorder("reorder_straddle", '{11, 11, 11, 11}, '{5'd21, 5'd21, 5'd21, 5'd22}, 1'b1);
+          case_straddle_reorder("reorder_straddle", '{10, 10, 6, 11, 4}, '{5'd21, 5'd21, 5'd21, 5'd21, 5'd22}, 1'b1);
         "report_in_log_order":
-          case_straddle_reorder("report_in_log_order", '{11, 11, 10, 11}, '{5'd23, 5'd23, 5'd23, 5'd24}, 1'b0);
+          case_straddle_reorder("report_in_log_order", '{10, 10, 2, 10, 11}, '{5'd23, 5'd23, 5'd23, 5'd23, 5'd24},
+                                1'b0);
         "mode_flush": case_mode_flush();
         "mode_line_in_ingress": case_mode_line_in_ingress();
         "mode_line_on_spine": case_mode_line_on_spine();
@@ -4513,13 +4561,13 @@
       position = 0;
       while (position < words) begin
         remaining = exact * BLOCK_WORDS - position;
-        if (remaining >= 2 && remaining <= MAX_RECORD_WORDS) begin
+        if (remaining >= 2 && remaining <= RAW_RECORD_WORDS) begin
           size = remaining;
-        end else if (remaining > MAX_RECORD_WORDS && remaining <= MAX_RECORD_WORDS + 2) begin
+        end else if (remaining > RAW_RECORD_WORDS && remaining <= RAW_RECORD_WORDS + 2) begin
           size = 6;
         end else begin
           do
-            size = 2 + below(MAX_RECORD_WORDS - 1);
+            size = 2 + below(RAW_RECORD_WORDS - 1);
           while ((position + size) % BLOCK_WORDS == 0 || remaining - size == 1);
         end
         sizes.push_back(size);
@@ -5359,9 +5407,408 @@
         register_check(slice_register(k, HINTS_EXPIRED), 32'h0, 32'hFFFF_FFFF, "HINTS_EXPIRED");
     endtask
 
+    // raw records
+
+    // a new line whose delta words keep the given byte counts, 0 for a zero word
+    function line_t line_with_kept(address_t address, int kept [8]);
+      line_t delta;
+      word_t word;
+      delta = '0;
+      for (int i = 0; i < 8; i++)
+        if (kept[i] != 0) begin
+          word = random_word();
+          for (int b = kept[i]; b < 8; b++)
+            word[8*b +: 8] = 8'h00;
+          if (word[8*(kept[i]-1) +: 8] == 8'h00)
+            word[8*(kept[i]-1) +: 8] = 8'hA5;
+          delta[64*i +: 64] = word;
+        end
+      return home_of(address) ^ delta;
+    endfunction
+
+    // count nonzero words at random places, holding kept_total kept bytes between them
+    function line_t line_of_payload(address_t address, int count, int kept_total);
+      int kept [8];
+      int order [8];
+      int pick;
+      int swap;
+      int spare;
+      for (int i = 0; i < 8; i++) begin
+        order[i] = i;
+        kept[i] = 0;
+      end
+      for (int i = 7; i > 0; i--) begin
+        pick = below(i + 1);
+        swap = order[i];
+        order[i] = order[pick];
+        order[pick] = swap;
+      end
+      for (int i = 0; i < count; i++)
+        kept[order[i]] = 1;
+      spare = kept_total - count;
+      while (spare > 0) begin
+        pick = order[below(count)];
+        if (kept[pick] < 8) begin
+          kept[pick]++;
+          spare--;
+        end
+      end
+      return line_with_kept(address, kept);
+    endfunction
+
+    // every slice in idle, then a fresh region from block 0 and logging again
+    task fresh_regions(input longint base, input int blocks);
+      set_mode(0);
+      for (int k = 0; k < 4; k++) begin
+        configure_slice(k, base + 64'h0001_0000 * k, blocks, 0, 0);
+        register_write(slice_register(k, FLUSH_TIMEOUT), 32'd65535);
+        planned_words[k] = 0;
+        planned_lines[k].delete();
+      end
+      set_mode(1);
+    endtask
+
+    // a line sent to its slice, with the blocks in which its record is planned to start and end
+    function void send_planned(address_t address, logic [4:0] txn, line_t data);
+      int k;
+      record_t record;
+      k = int'(address[1:0]);
+      record = encode_line(address, 24'h0, txn, data, home_of(address));
+      planned_lines[k].push_back('{address: address, start_block: planned_words[k] / BLOCK_WORDS,
+                                   end_block: (planned_words[k] + int'(record.length) - 1) / BLOCK_WORDS});
+      planned_words[k] += int'(record.length);
+      send_line(address, txn, data, 40);
+    endfunction
+
+    // coded lines until slice k's next record starts at the given log word
+    function void fill_to(int k, int position, logic [4:0] txn);
+      address_t line;
+      int gap;
+      int words;
+      gap = position - planned_words[k];
+      if (gap < 0 || gap == 1) begin
+        fail($sformatf("bench: slice %0d at word %0d cannot be filled to word %0d", k, planned_words[k], position));
+        return;
+      end
+      while (gap != 0) begin
+        words = (gap >= 2 && gap <= RAW_RECORD_WORDS) ? gap : (gap <= 12 ? 6 : RAW_RECORD_WORDS);
+        line = fresh_line(k);
+        send_planned(line, txn, make_line(line, words));
+        gap = position - planned_words[k];
+      end
+    endfunction
+
+    // The flush of a commit closes whatever block is open, so a planned layout waits until every line sent has
+    // left the slice's queue. A slice takes a line every two cycles and holds six.
+    task wait_allocated();
+      wait_written();
+      wait_cycles(100);
+    endtask
+
+    // A commit's flush can close the lines' block before its marker arrives and then the marker's, so after the
+    // acknowledge the plan goes on from the live tail.
+    task plan_from_tail(input int k);
+      logic [31:0] data;
+      register_read(slice_register(k, TAIL), data);
+      planned_words[k] = BLOCK_WORDS * wrap(longint'(data) - session_start[k], log_blocks[k]);
+    endtask
+
+    function void check_layout(string what);
+      address_t address;
+      for (int k = 0; k < 4; k++)
+        foreach (planned_lines[k][i]) begin
+          address = planned_lines[k][i].address;
+          if (!record_start_block[k].exists(address))
+            fail($sformatf("%s: slice %0d logged no record of line %h", what, k, address));
+          else if (record_start_block[k][address] != planned_lines[k][i].start_block
+                   || record_end_block[k][address] != planned_lines[k][i].end_block)
+            fail($sformatf("%s: slice %0d line %h in blocks %0d to %0d, planned %0d to %0d", what, k, address,
+                           record_start_block[k][address], record_end_block[k][address],
+                           planned_lines[k][i].start_block, planned_lines[k][i].end_block));
+        end
+    endfunction
+
+    // the whole session of every slice through replay
+    task replay_session(input int first [4]);
+      int start [4];
+      int count [4];
+      for (int k = 0; k < 4; k++) begin
+        start[k] = first[k];
+        count[k] = int'(frontier[k]);
+      end
+      set_mode(0);
+      run_replay(start, count, 60);
+    endtask
+
+    // Lines at the raw boundary in every slice, each checked against the rule before it is sent: coded payloads of
+    // 65, 64 and 63 bytes in eight words, seven full words, eight full words, and seven full words with one byte
+    // in the eighth. Then the session is replayed.
+    task raw_lengths();
+      int count [6] = '{8, 8, 8, 7, 8, 8};
+      int kept_total [6] = '{57, 56, 55, 56, 64, 57};
+      bit raw [6] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
+      int seven_and_one [8] = '{8, 8, 8, 1, 8, 8, 8, 8};
+      int first [4] = '{0, 0, 0, 0};
+      int raw_before [4];
+      int i;
+      address_t line;
+      line_t data;
+      record_t record;
+      line_t delta;
+
+      watchdog_cycles = cycle + 20000;
+      $display("section raw_lengths");
+      fresh_regions(64'h0400_0000, 64);
+      for (int k = 0; k < 4; k++) begin
+        raw_before[k] = raw_records_seen[k];
+        for (int n = 0; n < 6 * 2; n++) begin
+          i = (n + k) % 6;
+          line = fresh_line(k);
+          if (i == 5 && n < 6)
+            data = line_with_kept(line, seven_and_one);
+          else
+            data = line_of_payload(line, count[i], kept_total[i]);
+          record = encode_line(line, 24'h0, 5'd3, data, home_of(line));
+          delta = data ^ home_of(line);
+          if (record.words[53] != raw[i] || int'(record.length) != RAW_RECORD_WORDS)
+            fail($sformatf("bench: a payload of %0d bytes gave %s", count[i] + kept_total[i], describe(record)));
+          if (raw[i] && (record.words[47:40] != 8'hFF || record.words[128 +: 512] != delta))
+            fail($sformatf("bench: raw record does not hold the delta: %s", describe(record)));
+          send_planned(line, 5'd3, data);
+        end
+      end
+      wait_allocated();
+      commit_and_wait(5'd3);
+      wait_durable(4000, "raw_lengths");
+      check_layout("raw_lengths");
+      for (int k = 0; k < 4; k++)
+        if (raw_records_seen[k] - raw_before[k] != 6)
+          fail($sformatf("raw_lengths: slice %0d logged %0d raw records, expected 6", k,
+                         raw_records_seen[k] - raw_before[k]));
+      replay_session(first);
+    endtask
+
+    // Raw and coded records across block boundaries in every slice: a raw record at word 31, 30, 25 or 23 of
+    // block 0 (header words in two blocks, payload wholly in the next, payload split, last word in the next), a
+    // coded record of 64 payload bytes behind it, a coded record of ten words at word 27, 24, 30 or 22 of block 1,
+    // two raw records in a row, an all-zero delta, and a raw record that starts block 3. Then the session is
+    // replayed.
+    task raw_straddle();
+      int raw_start [4] = '{31, 30, 25, 23};
+      int coded_start [4] = '{27, 24, 30, 22};
+      int first [4] = '{0, 0, 0, 0};
+      address_t line;
+
+      watchdog_cycles = cycle + 20000;
+      $display("section raw_straddle");
+      fresh_regions(64'h0500_0000, 64);
+      for (int k = 0; k < 4; k++) begin
+        fill_to(k, raw_start[k], 5'd4);
+        line = fresh_line(k);
+        send_planned(line, 5'd4, make_line(line, 11));
+        line = fresh_line(k);
+        send_planned(line, 5'd4, line_of_payload(line, 8, 56));
+        fill_to(k, BLOCK_WORDS + coded_start[k], 5'd4);
+        line = fresh_line(k);
+        send_planned(line, 5'd4, make_line(line, RAW_RECORD_WORDS));
+        for (int i = 0; i < 2; i++) begin
+          line = fresh_line(k);
+          send_planned(line, 5'd4, line_of_payload(line, 8, 64));
+        end
+        line = fresh_line(k);
+        send_planned(line, 5'd4, make_line(line, 2));
+        fill_to(k, 3 * BLOCK_WORDS, 5'd4);
+        line = fresh_line(k);
+        send_planned(line, 5'd4, make_line(line, 11));
+        line = fresh_line(k);
+        send_planned(line, 5'd4, make_line(line, 3));
+      end
+      wait_allocated();
+      commit_and_wait(5'd4);
+      wait_durable(4000, "raw_straddle");
+      check_layout("raw_straddle");
+      replay_session(first);
+    endtask
+
+    // A raw record cut by a power loss. Every slice logs a committed transaction with raw records, then lines of
+    // an open one up to a raw record from word 28, 31, 30 or 24 of block b into block b + 1, and two more lines in
+    // block b + 1. Once block b is durable the core is reset, so block b + 1 is never written. Replaying blocks 0
+    // to b emits every line ahead of the raw record and drops it, with its hint left when both header words were
+    // read. Logging then resumes at block b + 1 with more raw records, which are replayed too.
+    task raw_power_loss();
+      int cut_start [4] = '{28, 31, 30, 24};
+      int cut_block [4];
+      int start [4];
+      int count [4];
+      longint base [4];
+      address_t line;
+
+      watchdog_cycles = cycle + 30000;
+      $display("section raw_power_loss");
+      fresh_regions(64'h0600_0000, 64);
+      for (int k = 0; k < 4; k++) begin
+        base[k] = log_base[k];
+        for (int i = 0; i < 9; i++) begin
+          line = fresh_line(k);
+          send_planned(line, 5'd5, make_line(line, i % 3 == 0 ? 11 : 2 + below(3)));
+        end
+      end
+      wait_allocated();
+      commit_and_wait(5'd5);
+      for (int k = 0; k < 4; k++) begin
+        plan_from_tail(k);
+        cut_block[k] = planned_words[k] / BLOCK_WORDS;
+        fill_to(k, BLOCK_WORDS * cut_block[k] + cut_start[k], 5'd6);
+        line = fresh_line(k);
+        send_planned(line, 5'd6, make_line(line, 11));
+        for (int i = 0; i < 2; i++) begin
+          line = fresh_line(k);
+          send_planned(line, 5'd6, make_line(line, 3 + i));
+        end
+      end
+      wait_written();
+      for (int k = 0; k < 4; k++)
+        while (!block_done_seen(k, cut_block[k]))
+          @(posedge clk);
+      wait_cycles(40);
+
+      // power loss
+      #0.3 rst_n = 1'b0;
+      wait_cycles(12);
+      #0.4 rst_n = 1'b1;
+      wait_cycles(8);
+      for (int k = 0; k < 4; k++) begin
+        if (media_image[k].exists(40'((base[k] + cut_block[k] + 1) * 4)))
+          fail($sformatf("bench: slice %0d wrote block %0d before the power loss", k, cut_block[k] + 1));
+        configure_slice(k, base[k], 64, cut_block[k] + 1, 0);
+        start[k] = 0;
+        count[k] = cut_block[k] + 1;
+      end
+      run_replay(start, count, 60);
+      for (int k = 0; k < 4; k++)
+        if (replay_hints_left[k] != int'(cut_start[k] <= BLOCK_WORDS - 2))
+          fail($sformatf("bench: slice %0d's raw record is not cut where planned", k));
+
+      // logging from the first block that was not written
+      for (int k = 0; k < 4; k++)
+        configure_slice(k, base[k], 64, cut_block[k] + 1, 0);
+      set_mode(1);
+      for (int k = 0; k < 4; k++) begin
+        start[k] = cut_block[k] + 1;
+        for (int i = 0; i < 8; i++) begin
+          line = fresh_line(k);
+          send_line(line, 5'd7, i % 2 == 0 ? make_line(line, 11) : make_line(line, 2 + below(9)), 40);
+        end
+      end
+      wait_allocated();
+      commit_and_wait(5'd7);
+      wait_durable(4000, "raw_power_loss");
+      replay_session(start);
+    endtask
+
+    // logs as either build writes them: damage 0 none, 1 raw flag on an 11-word coded record, 2 raw record with
+    // tags other than 0xFF, 3 raw flag on a commit marker, 4 raw record of 9 words
+    function void build_mixed_log(log_writer log, int k, int records, int damage, ref logic [23:0] seq);
+      address_t line;
+      record_t record;
+      for (int i = 0; i < records; i++) begin
+        line = fresh_line(k);
+        case (i % 4)
+          0: record = encode_line(line, seq, 5'(below(32)), make_line(line, 11), home_of(line));
+          1: record = encode_line(line, seq, 5'(below(32)), make_line(line, 11), home_of(line), 1'b0);
+          2: record = encode_marker(4'(1 << k) | 4'(below(16)), seq, 5'(below(32)));
+          default: record = encode_line(line, seq, 5'(below(32)), make_line(line, 2 + below(9)), home_of(line));
+        endcase
+        if (damage != 0 && i == records / 2) begin
+          case (damage)
+            1: begin
+              record = encode_line(line, seq, 5'd9, make_line(line, 11), home_of(line), 1'b0);
+              record.words[53] = 1'b1;
+            end
+            2: begin
+              record = encode_line(line, seq, 5'd9, make_line(line, 11), home_of(line));
+              record.words[47] = 1'b0;
+            end
+            3: begin
+              record = encode_marker(4'(1 << k), seq, 5'd9);
+              record.words[53] = 1'b1;
+            end
+            default: begin
+              record = encode_line(line, seq, 5'd9, make_line(line, 11), home_of(line));
+              record.words[51:48] = 4'd9;
+              record.length = 4'd9;
+            end
+          endcase
+        end
+        log.add_record(record);
+        seq++;
+        if (i == records / 3)
+          log.close_block();
+      end
+      log.close_block();
+    endfunction
+
+    // Preloaded logs in the format of either build, in which raw records sit beside 11-word coded records that only
+    // the frozen build writes, replay in full. Then one malformed raw record in every slice stops its replay.
+    task raw_decode();
+      log_writer logs [4];
+      int start [4];
+      int count [4];
+      logic [23:0] seq;
+
+      watchdog_cycles = cycle + 30000;
+      $display("section raw_decode");
+      set_mode(0);
+      for (int k = 0; k < 4; k++)
+        configure_slice(k, 64'h0700_0000 + 64'h0001_0000 * k, 40, 0, 0);
+      seq = 24'h00A000;
+      for (int damage = 0; damage <= 4; damage += 4) begin
+        for (int k = 0; k < 4; k++) begin
+          logs[k] = new();
+          build_mixed_log(logs[k], k, 40 + 4 * k, damage == 0 ? 0 : k + 1, seq);
+          start[k] = 2 + 8 * k;
+          count[k] = logs[k].block_count();
+          for (int b = 0; b < count[k]; b++)
+            preload_block(k, start[k] + b, logs[k].block(b));
+        end
+        rp_ready_percent = damage == 0 ? 80 : 100;
+        run_replay(start, count, 60);
+        for (int k = 0; k < 4; k++)
+          if (replay_malformed[k] != (damage != 0))
+            fail($sformatf("bench: slice %0d's log is %s by the reference parser", k,
+                           replay_malformed[k] ? "refused" : "accepted"));
+      end
+      rp_ready_percent = 100;
+    endtask
+
+    task test_raw(input string section);
+      watchdog_cycles = 20000;
+      if (section == "all") begin
+        test_workload(1'b1);
+      end else begin
+        power_on();
+        start_logging(512);
+        drain_and_check();
+      end
+      if (section == "all" || section == "lengths")
+        raw_lengths();
+      if (section == "all" || section == "straddle")
+        raw_straddle();
+      if (section == "all" || section == "power_loss")
+        raw_power_loss();
+      if (section == "all" || section == "decode")
+        raw_decode();
+    endtask
+
     task run_test(input string name);
       case (name)
-        "workload": test_workload();
+        "workload": test_workload(1'b0);
+        "raw_workload": test_workload(1'b1);
+        "raw_lengths": test_raw("lengths");
+        "raw_straddle": test_raw("straddle");
+        "raw_power_loss": test_raw("power_loss");
+        "raw_decode": test_raw("decode");
+        "raw": test_raw("all");
         "same_line": test_same_line();
         "commit": test_commit();
         "light_commit": test_light_commit();
