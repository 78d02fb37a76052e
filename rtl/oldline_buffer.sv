module oldline_buffer
  import rlog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  replay_mode,
  input  logic                  mode_change,
  input  logic [15:0]           reg_hint_timeout,
  input  logic                  hint_discard,
  output logic                  discard_done,
  output logic [6:0]            hints_live,
  output logic [6:0]            hints_dropped,
  output logic                  idle,

  // hints and lines from the link
  input  logic                  hint_valid,
  output logic                  hint_ready,
  input  logic [ADDR_WIDTH-1:0] hint_addr,
  input  logic                  line_valid,
  output logic                  line_ready,
  input  logic                  line_kind,
  input  logic                  line_hints_done,
  input  logic                  next_line_valid,
  input  logic [ADDR_WIDTH-1:0] next_line_addr,
  input  logic                  encoder_ready,

  // hints and lines from the replay decoder
  input  logic                  replay_hint_valid,
  output logic                  replay_hint_ready,
  input  logic [ADDR_WIDTH-1:0] replay_hint_addr,
  input  logic                  replay_line_valid,
  output logic                  replay_line_ready,
  input  logic [ADDR_WIDTH-1:0] replay_line_addr,

  output logic [LINE_BITS-1:0]  old_data,

  // line reads and fill beats
  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [ADDR_WIDTH-1:0] fill_req_addr,
  output logic [5:0]            fill_req_tag,
  input  logic                  fill_valid,
  input  logic [5:0]            in_tag,
  input  logic                  in_last,
  input  logic [HALF_BITS-1:0]  in_data
);

  localparam int ENTRIES = 64;
  localparam int TAG_WIDTH = ADDR_WIDTH - 2;
  localparam logic [2:0] AGE_LIMIT = 3'd5;
  localparam logic [3:0] HINTS_MAX = 4'd15;

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      encode = encode | ({6{onehot[entry]}} & 6'(entry));
    end
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    count8 = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count8 = count8 + 4'(bits[bit_index]);
    end
  endfunction

  function automatic logic [6:0] sum8(input logic [31:0] counts);
    logic [4:0] pair [4];
    logic [5:0] quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = 5'(counts[8*index +: 4]) + 5'(counts[8*index+4 +: 4]);
    end
    for (int index = 0; index < 2; index++) begin
      quad[index] = 6'(pair[2*index]) + 6'(pair[2*index+1]);
    end
    sum8 = 7'(quad[0]) + 7'(quad[1]);
  endfunction

  // Lines act in even cycles and hints in odd cycles. The tag array is compared one cycle ahead of each
  // action, lines in odd cycles and hints in even cycles, so every action starts from registered matches.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // lookup sources
  logic                  source_line_valid;
  logic                  source_hint_valid;
  logic                  compare_line_valid;
  logic [ADDR_WIDTH-1:0] compare_line_addr;
  logic [ADDR_WIDTH-1:0] compare_hint_addr;
  logic [ADDR_WIDTH-1:0] compare_addr;

  assign source_line_valid = replay_mode ? replay_line_valid : (line_valid && line_kind == ENTRY_LINE && line_hints_done);
  assign source_hint_valid = replay_mode ? replay_hint_valid : hint_valid;
  assign compare_line_valid = replay_mode ? replay_line_valid : next_line_valid;
  assign compare_line_addr = replay_mode ? replay_line_addr : next_line_addr;
  assign compare_hint_addr = replay_mode ? replay_hint_addr : hint_addr;
  assign compare_addr = phase ? compare_line_addr : compare_hint_addr;

  // tag array
  logic [ENTRIES-1:0]   busy;
  logic [ENTRIES-1:0]   marked;
  logic [ENTRIES-1:0]   filled;
  logic [3:0]           hints [ENTRIES];
  logic [2:0]           age [ENTRIES];
  logic [TAG_WIDTH-1:0] tag [ENTRIES];
  logic [ENTRIES-1:0]   live;
  logic [ENTRIES-1:0]   matchable;
  logic [ENTRIES-1:0]   match;

  assign matchable = busy & ~marked;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = matchable[entry] && tag[entry] == compare_addr[ADDR_WIDTH-1:2];
    assign live[entry] = (hints[entry] != 4'd0);
  end

  // free entries, lowest first
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_prefix [7];
  logic [ENTRIES-1:0] free_below;
  logic [ENTRIES-1:0] first_free;
  logic [5:0]         first_free_index;
  logic               any_free;
  logic               two_free;

  assign free = ~busy;
  assign free_prefix[0] = free;

  for (genvar level = 0; level < 6; level++) begin : g_free_prefix
    assign free_prefix[level+1] = free_prefix[level] | (free_prefix[level] << (1 << level));
  end

  assign free_below = free_prefix[6] << 1;
  assign first_free = free & ~free_below;
  assign first_free_index = encode(first_free);
  assign any_free = |free;
  assign two_free = |(free & free_below);

  // Compare stage. An entry allocated in the compare cycle is caught by comparing the allocated address,
  // and an entry freed or marked in it is masked again in the action cycle.
  logic                  alloc;
  logic [ADDR_WIDTH-1:0] action_addr;
  logic                  compared_line;
  logic                  compared_hint;
  logic [ENTRIES-1:0]    compared_match;
  logic [5:0]            compared_index;
  logic                  compared_new;
  logic [5:0]            new_index;
  logic [ENTRIES-1:0]    new_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_line <= 1'b0;
      compared_hint <= 1'b0;
      compared_new <= 1'b0;
    end else begin
      compared_line <= phase && compare_line_valid;
      compared_hint <= !phase && source_hint_valid;
      compared_new <= alloc && action_addr[ADDR_WIDTH-1:2] == compare_addr[ADDR_WIDTH-1:2];
    end
  end

  always_ff @(posedge clk) begin
    action_addr <= compare_addr;
    compared_match <= match;
    compared_index <= encode(match);
    new_index <= first_free_index;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_new
    assign new_onehot[entry] = compared_new && new_index == 6'(entry);
  end

  // action stage
  logic [ENTRIES-1:0] hit_onehot;
  logic               hit;
  logic               hit_filled;
  logic               hit_live;
  logic [5:0]         hit_index;

  assign hit_onehot = (compared_match & matchable) | new_onehot;
  assign hit = |hit_onehot;
  assign hit_filled = |(hit_onehot & filled);
  assign hit_live = |(hit_onehot & live);
  assign hit_index = compared_new ? new_index : compared_index;

  // lines
  logic               fifo_room;
  logic               head_claim;
  logic [5:0]         head_entry;
  logic [ENTRIES-1:0] claim;
  logic               line_act;
  logic               line_fresh;
  logic               taker_ready;
  logic               read_go;
  logic               take;
  logic               claim_go;
  logic               demand_go;
  logic [5:0]         read_index;
  logic [ENTRIES-1:0] read_onehot;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head
    assign claim[entry] = head_claim && head_entry == 6'(entry);
  end

  assign line_act = !phase && source_line_valid;
  assign line_fresh = line_act && compared_line && !head_claim;
  assign taker_ready = replay_mode || encoder_ready;
  assign read_go = line_act && taker_ready && (head_claim ? filled[head_entry] : (line_fresh && hit_filled));
  assign take = line_fresh && hit;
  assign claim_go = take && !read_go;
  assign demand_go = line_fresh && !hit && any_free && fifo_room;
  assign read_index = head_claim ? head_entry : hit_index;

  // The SRAMs are read in every slot that a line could use, so their enables don't wait for the hit.
  logic read_slot;

  assign read_slot = line_act && (head_claim || compared_line);
  assign read_onehot = {ENTRIES{read_go}} & (head_claim ? claim : hit_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_claim <= 1'b0;
    end else if (read_go) begin
      head_claim <= 1'b0;
    end else if (claim_go || demand_go) begin
      head_claim <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_go) begin
      head_entry <= hit_index;
    end else if (demand_go) begin
      head_entry <= first_free_index;
    end
  end

  // markers need no old line
  assign line_ready = !replay_mode && line_valid &&
                      (line_kind == ENTRY_COMMIT ? encoder_ready : read_go);
  assign replay_line_ready = replay_mode && read_go;

  // Hints. A hint that can't get an entry is dropped and its write fetches on demand, and one that would
  // join an entry held only by a waiting write needs another entry free, so a write that misses always
  // finds one.
  logic hint_act;
  logic hint_add;
  logic hint_alloc;
  logic hint_drop;

  assign hint_act = phase && compared_hint && source_hint_valid && !hint_discard;
  assign hint_add = hint_act && hit && (hit_live || any_free);
  assign hint_alloc = hint_act && !hit && two_free && fifo_room;
  assign hint_drop = hint_act && (hit ? !(hit_live || any_free) : !two_free);
  assign hint_ready = !replay_mode && (hint_add || hint_alloc || hint_drop);
  assign replay_hint_ready = replay_mode && (hint_add || hint_alloc || hint_drop);

  // the discard runs in a hint slot, after the hints that reached the slice before it
  logic discard_now;

  assign discard_now = phase && hint_discard;
  assign discard_done = discard_now;

  // allocation
  logic [ENTRIES-1:0] alloc_onehot;

  assign alloc = demand_go || hint_alloc;
  assign alloc_onehot = {ENTRIES{alloc}} & first_free;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_tag
    logic                 tag_clk;
    logic [TAG_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= action_addr[ADDR_WIDTH-1:2];
    end

    assign tag[entry] = stored;
  end

  // line read requests
  logic [1:0]            fifo_count;
  logic [ADDR_WIDTH+5:0] fifo_slot [2];
  logic                  fifo_pop;

  assign fifo_room = (fifo_count != 2'd2);
  assign fifo_pop = fill_req_valid && fill_req_ready;
  assign fill_req_valid = (fifo_count != 2'd0);
  assign {fill_req_addr, fill_req_tag} = fifo_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(alloc) - 2'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_slot[0] <= (alloc && fifo_count == 2'd1) ? {action_addr, first_free_index} : fifo_slot[1];
    end else if (alloc && fifo_count == 2'd0) begin
      fifo_slot[0] <= {action_addr, first_free_index};
    end
    if (alloc && fifo_count == (fifo_pop ? 2'd2 : 2'd1)) begin
      fifo_slot[1] <= {action_addr, first_free_index};
    end
  end

  // A beat that arrives in an odd cycle is written at once, one that arrives in an even cycle waits
  // here for the next odd cycle. Beats alternate between the low and the high half, so the held beat
  // and a new one never want the same SRAM.
  logic                 held_valid;
  logic                 held_high;
  logic [5:0]           held_tag;
  logic [HALF_BITS-1:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= !phase && fill_valid;
    end
  end

  // loaded every cycle, used only in the odd cycle after an even one
  always_ff @(posedge clk) begin
    held_high <= in_last;
    held_tag <= in_tag;
    held_data <= in_data;
  end

  // SRAM ports
  logic                 low_write;
  logic                 low_from_held;
  logic [5:0]           low_tag;
  logic [HALF_BITS-1:0] low_data;
  logic                 high_write;
  logic                 high_from_held;
  logic [5:0]           high_tag;
  logic [HALF_BITS-1:0] high_data;
  logic [ENTRIES-1:0]   fill_done;

  assign low_from_held = held_valid && !held_high;
  assign high_from_held = held_valid && held_high;
  assign low_write = phase && (low_from_held || (fill_valid && !in_last));
  assign high_write = phase && (high_from_held || (fill_valid && in_last));
  assign low_tag = low_from_held ? held_tag : in_tag;
  assign high_tag = high_from_held ? held_tag : in_tag;
  assign low_data = low_from_held ? held_data : in_data;
  assign high_data = high_from_held ? held_data : in_data;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fill_done
    assign fill_done[entry] = high_write && high_tag == 6'(entry);
  end

  sram_64x256 u_low (
    .clk        (clk),
    .enable     (read_slot || low_write),
    .write      (phase),
    .address    (phase ? low_tag : read_index),
    .write_data (low_data),
    .read_data  (old_data[HALF_BITS-1:0])
  );

  sram_64x256 u_high (
    .clk        (clk),
    .enable     (read_slot || high_write),
    .write      (phase),
    .address    (phase ? high_tag : read_index),
    .write_data (high_data),
    .read_data  (old_data[LINE_BITS-1:HALF_BITS])
  );

  // hint time-out ticks, four per HINT_TIMEOUT rounded up
  logic [13:0] tick_reload;
  logic [13:0] tick_count;
  logic        tick;

  assign tick_reload = 14'(((17'(reg_hint_timeout) + 17'd3) >> 2) - 17'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 14'd0;
      tick <= 1'b0;
    end else begin
      tick <= (tick_count == 14'd0);
      if (tick_count == 14'd0) begin
        tick_count <= tick_reload;
      end else begin
        tick_count <= tick_count - 14'd1;
      end
    end
  end

  // entry state
  logic [ENTRIES-1:0] drop;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       taken;
    logic       added;
    logic       touched;
    logic       waiting;
    logic       expire;
    logic       discard;
    logic       unhinted;
    logic [3:0] hints_next;
    logic       release_entry;

    assign taken = take && hit_onehot[entry];
    assign added = hint_add && hit_onehot[entry];
    assign touched = taken || added;
    assign waiting = filled[entry] && !claim[entry] && live[entry];
    assign expire = waiting && !touched && (age[entry] == AGE_LIMIT || mode_change);
    assign discard = discard_now && busy[entry] && !marked[entry];
    assign drop[entry] = (discard && live[entry]) || expire;
    assign unhinted = discard || expire;

    always_comb begin
      hints_next = hints[entry];
      if (alloc_onehot[entry]) begin
        hints_next = {3'd0, hint_alloc};
      end else if (unhinted) begin
        hints_next = 4'd0;
      end else if (taken && live[entry]) begin
        hints_next = hints[entry] - 4'd1;
      end else if (added && hints[entry] != HINTS_MAX) begin
        hints_next = hints[entry] + 4'd1;
      end
    end

    // freed after its last read, when dropped once filled, and when a marked entry's fill lands
    assign release_entry = (read_onehot[entry] && hints_next == 4'd0) ||
                           (unhinted && filled[entry] && !claim[entry]) ||
                           (fill_done[entry] && marked[entry]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[entry] <= 1'b0;
        marked[entry] <= 1'b0;
        filled[entry] <= 1'b0;
        hints[entry] <= 4'd0;
        age[entry] <= 3'd0;
      end else begin
        hints[entry] <= hints_next;
        if (alloc_onehot[entry]) begin
          busy[entry] <= 1'b1;
          marked[entry] <= 1'b0;
          filled[entry] <= 1'b0;
        end else if (release_entry) begin
          busy[entry] <= 1'b0;
          marked[entry] <= 1'b0;
          filled[entry] <= 1'b0;
        end else begin
          if (discard && !filled[entry] && !claim[entry]) begin
            marked[entry] <= 1'b1;
          end
          if (fill_done[entry]) begin
            filled[entry] <= 1'b1;
          end
        end
        if (alloc_onehot[entry] || touched || !waiting) begin
          age[entry] <= 3'd0;
        end else if (tick && age[entry] != AGE_LIMIT) begin
          age[entry] <= age[entry] + 3'd1;
        end
      end
    end
  end

  // live and dropped counts, pipelined for the register block
  logic [ENTRIES-1:0] drop_q;
  logic [1:0]         hint_drop_q;
  logic [31:0]        live_groups;
  logic [31:0]        drop_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= '0;
      hint_drop_q <= 2'd0;
      live_groups <= '0;
      drop_groups <= '0;
      hints_live <= 7'd0;
      hints_dropped <= 7'd0;
    end else begin
      drop_q <= drop;
      hint_drop_q <= {hint_drop_q[0], hint_drop};
      for (int group = 0; group < 8; group++) begin
        live_groups[4*group +: 4] <= count8(live[8*group +: 8]);
        drop_groups[4*group +: 4] <= count8(drop_q[8*group +: 8]);
      end
      hints_live <= sum8(live_groups);
      hints_dropped <= sum8(drop_groups) + 7'(hint_drop_q[1]);
    end
  end

  assign idle = fifo_count == 2'd0 && !held_valid && !head_claim && !(|(busy & ~filled));

endmodule
