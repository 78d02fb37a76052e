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
  input  logic                  oldest_written,
  input  logic [6:0]            oldest_distance,
  input  logic                  tail_step,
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
  input  logic                  next_line_at_pins,
  input  logic [ADDR_WIDTH-1:0] queued_line_addr,
  input  logic [ADDR_WIDTH-1:0] pin_line_addr,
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

  function automatic logic [7:0] first8(input logic [7:0] bits);
    for (int index = 0; index < 8; index++) begin
      first8[index] = bits[index] && !(|(bits & ((8'd1 << index) - 8'd1)));
    end
  endfunction

  // lowest set bit, as a two-level tree of groups of eight
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_first;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
    group_first = first8(group_any);
    for (int group = 0; group < 8; group++) begin
      lowest[8*group +: 8] = {8{group_first[group]}} & first8(bits[8*group +: 8]);
    end
  endfunction

  // at least one, two and three bits set, as a balanced tree
  function automatic logic [2:0] at_least(input logic [ENTRIES-1:0] bits);
    logic [2:0] node [ENTRIES];
    for (int index = 0; index < ENTRIES; index++) begin
      node[index] = {2'b00, bits[index]};
    end
    for (int level = 1; level <= 6; level++) begin
      for (int index = 0; index < (ENTRIES >> level); index++) begin
        node[index] = {node[2*index][2] || node[2*index+1][2] || (node[2*index][1] && node[2*index+1][0]) ||
                         (node[2*index][0] && node[2*index+1][1]),
                       node[2*index][1] || node[2*index+1][1] || (node[2*index][0] && node[2*index+1][0]),
                       node[2*index][0] || node[2*index+1][0]};
      end
    end
    at_least = node[0];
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
  logic [ADDR_WIDTH-1:0] compare_early_addr;
  logic                  compare_at_pins;
  logic [ADDR_WIDTH-1:0] compare_held_addr;
  logic [ADDR_WIDTH-1:0] compare_addr;

  assign source_line_valid = replay_mode ? replay_line_valid : (line_valid && line_kind == ENTRY_LINE && line_hints_done);
  assign source_hint_valid = replay_mode ? replay_hint_valid : hint_valid;
  assign compare_line_valid = replay_mode ? replay_line_valid : next_line_valid;
  assign compare_early_addr = !replay_mode ? hint_addr : (phase ? replay_line_addr : replay_hint_addr);

  // the spine address arrives late, so it passes a single multiplexer whose select comes from registers
  assign compare_at_pins = phase && !replay_mode && next_line_at_pins;
  assign compare_held_addr = (phase && !replay_mode) ? queued_line_addr : compare_early_addr;
  assign compare_addr = compare_at_pins ? pin_line_addr : compare_held_addr;

  // tag array
  logic [ENTRIES-1:0]   busy;
  logic [ENTRIES-1:0]   marked;
  logic [ENTRIES-1:0]   filled;
  // Packed, as every entry is its own register: an unpacked array is taken as a memory by synthesis,
  // whose merged words lose the registers' names.
  logic [ENTRIES-1:0][3:0] hints;
  logic [ENTRIES-1:0][2:0] age;
  logic [TAG_WIDTH-1:0] tag [ENTRIES];
  logic [ENTRIES-1:0]   live;
  logic [ENTRIES-1:0]   matchable;
  logic [ENTRIES-1:0]   match;

  assign matchable = busy & ~marked;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = matchable[entry] && tag[entry] == compare_addr[ADDR_WIDTH-1:2];
    assign live[entry] = (hints[entry] != 4'd0);
  end

  // The entry that the next allocation takes and the free flags are registered. They are searched from the
  // busy flags, without the entry that this cycle allocates, so an entry freed in a cycle is seen one cycle
  // late and the flags can only undercount.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_left;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] lowest_left;
  logic [2:0]         free_count;
  logic [ENTRIES-1:0] spare_onehot;
  logic [5:0]         spare_index;
  logic               any_free;
  logic               two_free;
  logic               alloc;

  assign free = ~busy;
  assign free_left = free & ~spare_onehot;
  assign lowest_free = lowest(free);
  assign lowest_left = lowest(free_left);
  assign free_count = at_least(free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_free <= 1'b0;
      two_free <= 1'b0;
    end else if (alloc) begin
      any_free <= free_count[1];
      two_free <= free_count[2];
    end else begin
      any_free <= free_count[0];
      two_free <= free_count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      spare_onehot <= lowest_left;
      spare_index <= encode(lowest_left);
    end else begin
      spare_onehot <= lowest_free;
      spare_index <= encode(lowest_free);
    end
  end

  // Compare stage. An entry allocated in the compare cycle is caught by comparing the allocated address,
  // and an entry freed or marked in it is masked again in the action cycle.
  logic [ADDR_WIDTH-1:0] action_addr;
  logic                  compared_line;
  logic                  compared_hint;
  logic [ENTRIES-1:0]    compared_match;
  logic                  compared_new;
  logic [5:0]            new_index;
  logic [ENTRIES-1:0]    new_spare;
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
    new_index <= spare_index;
    new_spare <= spare_onehot;
  end

  assign new_onehot = {ENTRIES{compared_new}} & new_spare;

  // action stage
  logic [ENTRIES-1:0] hit_onehot;
  logic               hit;
  logic               hit_filled;
  logic               hit_live;
  logic [5:0]         hit_index;

  assign hit_onehot = (compared_match & matchable) | new_onehot;
  assign hit = compared_new || |(compared_match & matchable);
  assign hit_filled = |(hit_onehot & filled);
  assign hit_live = |(hit_onehot & live);
  assign hit_index = compared_new ? new_index : encode(compared_match);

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
      head_entry <= spare_index;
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
  logic hint_join;
  logic hint_alloc;
  logic hint_drop;
  logic hint_done;

  assign hint_act = phase && compared_hint && source_hint_valid && !hint_discard;
  assign hint_join = hint_act && (hit_live || any_free);
  assign hint_alloc = hint_act && !hit && two_free && fifo_room;
  assign hint_drop = hint_act && (hit ? !(hit_live || any_free) : !two_free);
  assign hint_done = hint_act && (hit || fifo_room || !two_free);
  assign hint_ready = !replay_mode && hint_done;
  assign replay_hint_ready = replay_mode && hint_done;

  // the discard runs in a hint slot, after the hints that reached the slice before it
  logic discard_now;

  assign discard_now = phase && hint_discard;
  assign discard_done = discard_now;

  // allocation
  logic [ENTRIES-1:0] alloc_onehot;

  assign alloc = demand_go || hint_alloc;
  assign alloc_onehot = {ENTRIES{alloc}} & spare_onehot;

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
  logic [1:0][ADDR_WIDTH+5:0] fifo_slot;  // packed: two registers, not a memory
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
      fifo_slot[0] <= (alloc && fifo_count == 2'd1) ? {action_addr, spare_index} : fifo_slot[1];
    end else if (alloc && fifo_count == 2'd0) begin
      fifo_slot[0] <= {action_addr, spare_index};
    end
    if (alloc && fifo_count == (fifo_pop ? 2'd2 : 2'd1)) begin
      fifo_slot[1] <= {action_addr, spare_index};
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

  // Epochs of 16 tail blocks date the latest write that read an entry. A write of OLDEST that lies d blocks behind
  // the tail drops the entries last read in an epoch that began more than d blocks back, since that write's record
  // may lie before the new OLDEST. An entry last read four epochs back has no date and any write of OLDEST drops it.
  logic       step_seen;
  logic [3:0] epoch_blocks;
  logic [1:0] epoch;
  logic       epoch_wrap;
  logic [3:0] epoch_drop;
  logic       undated_drop;

  assign epoch_wrap = step_seen && epoch_blocks == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_seen <= 1'b0;
      epoch_blocks <= 4'd0;
      epoch <= 2'd0;
      epoch_drop <= 4'd0;
      undated_drop <= 1'b0;
    end else begin
      step_seen <= tail_step;
      if (step_seen) begin
        epoch_blocks <= epoch_blocks + 4'd1;
      end
      if (epoch_wrap) begin
        epoch <= epoch + 2'd1;
      end
      for (int dated = 0; dated < 4; dated++) begin
        epoch_drop[dated] <= oldest_written && 7'({epoch - 2'(dated), epoch_blocks}) > oldest_distance;
      end
      undated_drop <= oldest_written;
    end
  end

  // entry state
  logic [ENTRIES-1:0] drop;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       looked_up;
    logic       taken;
    logic       added;
    logic       waiting;
    logic       expire;
    logic       discard;
    logic       served;
    logic [1:0] served_epoch;
    logic       undated;
    logic       retire;
    logic       unhinted;
    logic       read_here;
    logic       read_frees;
    logic [3:0] hints_kept;
    logic [3:0] hints_next;
    logic       release_entry;

    // A lookup that hits a waiting entry always joins or takes it, so the time-out uses the lookup alone
    // and stays off the hint decision.
    assign looked_up = hit_onehot[entry] && (hint_act || line_fresh);
    assign taken = line_fresh && hit_onehot[entry];
    assign added = hint_join && hit_onehot[entry];
    assign waiting = filled[entry] && !claim[entry] && live[entry];
    assign expire = waiting && !looked_up && (age[entry] == AGE_LIMIT || mode_change);
    assign discard = discard_now && busy[entry] && !marked[entry];

    // An entry that a write has read keeps its line for the hints left on it until a write of OLDEST that may
    // retire the record of the latest write that read it, and with it every hint taken before that write. Each
    // read dates the entry again. A lookup in the same cycle, or a write that holds the claim, keeps the line: a
    // hint that joins is not retired by any record yet, and a write that takes the entry has a live record, so
    // each keeps the home copy in place until a later write.
    assign retire = served && (undated ? undated_drop : epoch_drop[served_epoch]) && !looked_up && !claim[entry];
    assign drop[entry] = ((discard || retire) && live[entry]) || expire;
    assign unhinted = discard || expire || retire;

    // A write takes one hint from the count.
    always_comb begin
      hints_kept = hints[entry];
      if (unhinted) begin
        hints_kept = 4'd0;
      end else if (taken && live[entry]) begin
        hints_kept = hints[entry] - 4'd1;
      end
    end

    // Hints join only in odd cycles, apart from time-outs and discards. Allocations in odd cycles are
    // the hints' own.
    always_comb begin
      hints_next = hints_kept;
      if (alloc_onehot[entry]) begin
        hints_next = {3'd0, phase};
      end else if (added && hints[entry] != HINTS_MAX) begin
        hints_next = hints[entry] + 4'd1;
      end
    end

    // A read takes the last hint of an entry that it hits fresh, and a claimed entry is read with none.
    assign read_here = head_claim ? claim[entry] : hit_onehot[entry];
    assign read_frees = head_claim ? (claim[entry] && hints[entry] == 4'd0) :
                                     (hit_onehot[entry] && hints[entry] <= 4'd1);

    // freed after its last read, when dropped once filled, and when a marked entry's fill lands
    assign release_entry = (read_go && read_frees) ||
                           (unhinted && filled[entry] && !claim[entry]) ||
                           (fill_done[entry] && marked[entry]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[entry] <= 1'b0;
        marked[entry] <= 1'b0;
        filled[entry] <= 1'b0;
        served <= 1'b0;
        served_epoch <= 2'd0;
        undated <= 1'b0;
        hints[entry] <= 4'd0;
        age[entry] <= 3'd0;
      end else begin
        hints[entry] <= hints_next;
        if (alloc_onehot[entry]) begin
          busy[entry] <= 1'b1;
          marked[entry] <= 1'b0;
          filled[entry] <= 1'b0;
          served <= 1'b0;
        end else if (release_entry) begin
          busy[entry] <= 1'b0;
          marked[entry] <= 1'b0;
          filled[entry] <= 1'b0;
          served <= 1'b0;
        end else begin
          if (discard && !filled[entry] && !claim[entry]) begin
            marked[entry] <= 1'b1;
          end
          if (fill_done[entry]) begin
            filled[entry] <= 1'b1;
          end
          if (read_go && read_here) begin
            served <= 1'b1;
            served_epoch <= epoch;
            undated <= 1'b0;
          end else if (epoch_wrap && served_epoch == epoch + 2'd1) begin
            undated <= 1'b1;
          end
        end
        if (alloc_onehot[entry] || looked_up || !waiting) begin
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
