module oldline_buffer
  import rlog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            mode,
  input  logic [15:0]           reg_hint_timeout,
  input  logic                  hint_discard,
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
  input  logic [ADDR_WIDTH-1:0] line_addr,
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

  // read slots on even cycles, fill writes on odd cycles
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // lookup sources
  logic                  replay_mode;
  logic                  lookup_line_valid;
  logic [ADDR_WIDTH-1:0] lookup_line_addr;
  logic                  lookup_hint_valid;
  logic [ADDR_WIDTH-1:0] lookup_hint_addr;
  logic [ADDR_WIDTH-1:0] lookup_addr;

  assign replay_mode = (mode == MODE_REPLAY);
  assign lookup_line_valid = replay_mode ? replay_line_valid : (line_valid && line_kind == ENTRY_LINE);
  assign lookup_line_addr = replay_mode ? replay_line_addr : line_addr;
  assign lookup_hint_valid = replay_mode ? replay_hint_valid : hint_valid;
  assign lookup_hint_addr = replay_mode ? replay_hint_addr : hint_addr;
  assign lookup_addr = phase ? lookup_hint_addr : lookup_line_addr;

  // tag array
  logic [ENTRIES-1:0]   busy;
  logic [ENTRIES-1:0]   filled;
  logic [ENTRIES-1:0]   claim;
  logic [3:0]           hints [ENTRIES];
  logic [2:0]           age [ENTRIES];
  logic [TAG_WIDTH-1:0] tag [ENTRIES];
  logic [ENTRIES-1:0]   match;
  logic                 any_match;
  logic [5:0]           match_index;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = busy[entry] && tag[entry] == lookup_addr[ADDR_WIDTH-1:2];
  end

  assign any_match = |match;
  assign match_index = encode(match);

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

  // line reads
  logic               fifo_room;
  logic               head_claim;
  logic [5:0]         head_entry;
  logic [ENTRIES-1:0] head_onehot;
  logic               line_fresh;
  logic               line_filled;
  logic               taker_ready;
  logic               read_go;
  logic               claim_go;
  logic               demand_go;
  logic [5:0]         read_index;
  logic [ENTRIES-1:0] read_onehot;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head
    assign head_onehot[entry] = head_claim && head_entry == 6'(entry);
  end

  assign line_fresh = !phase && lookup_line_valid && !head_claim;
  assign line_filled = head_claim ? filled[head_entry] : |(match & filled);
  assign taker_ready = replay_mode || encoder_ready;
  assign read_go = !phase && lookup_line_valid && (head_claim || any_match) && line_filled && taker_ready;
  assign claim_go = line_fresh && any_match && !read_go;
  assign demand_go = line_fresh && !any_match && any_free && fifo_room;
  assign read_index = head_claim ? head_entry : match_index;
  assign read_onehot = {ENTRIES{read_go}} & (head_claim ? head_onehot : match);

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
      head_entry <= match_index;
    end else if (demand_go) begin
      head_entry <= first_free_index;
    end
  end

  // markers need no old line
  assign line_ready = !replay_mode && line_valid &&
                      (line_kind == ENTRY_COMMIT ? encoder_ready : read_go);
  assign replay_line_ready = replay_mode && read_go;

  // hints
  logic hint_hit;
  logic hint_alloc;
  logic hint_take;

  assign hint_hit = phase && lookup_hint_valid && any_match;
  assign hint_alloc = phase && lookup_hint_valid && !any_match && two_free && fifo_room;
  assign hint_take = hint_hit || hint_alloc;
  assign hint_ready = !replay_mode && hint_take;
  assign replay_hint_ready = replay_mode && hint_take;

  // allocation
  logic               alloc;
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
      stored <= lookup_addr[ADDR_WIDTH-1:2];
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
      fifo_slot[0] <= (alloc && fifo_count == 2'd1) ? {lookup_addr, first_free_index} : fifo_slot[1];
    end else if (alloc && fifo_count == 2'd0) begin
      fifo_slot[0] <= {lookup_addr, first_free_index};
    end
    if (alloc && fifo_count == (fifo_pop ? 2'd2 : 2'd1)) begin
      fifo_slot[1] <= {lookup_addr, first_free_index};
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
    .enable     (read_go || low_write),
    .write      (phase),
    .address    (phase ? low_tag : read_index),
    .write_data (low_data),
    .read_data  (old_data[HALF_BITS-1:0])
  );

  sram_64x256 u_high (
    .clk        (clk),
    .enable     (read_go || high_write),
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
  logic [ENTRIES-1:0] live;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       take;
    logic       hit;
    logic       touched;
    logic [3:0] hints_next;
    logic       claim_next;
    logic       release_entry;

    assign take = line_fresh && match[entry];
    assign hit = hint_hit && match[entry];
    assign touched = take || hit || claim[entry];
    assign drop[entry] = busy[entry] && hints[entry] != 4'd0 && !touched &&
                         (hint_discard || age[entry] == AGE_LIMIT);
    assign live[entry] = (hints[entry] != 4'd0);

    always_comb begin
      hints_next = hints[entry];
      if (alloc_onehot[entry]) begin
        hints_next = {3'd0, hint_alloc};
      end else if (drop[entry]) begin
        hints_next = 4'd0;
      end else if (take && hints[entry] != 4'd0) begin
        hints_next = hints[entry] - 4'd1;
      end else if (hit && hints[entry] != HINTS_MAX) begin
        hints_next = hints[entry] + 4'd1;
      end
    end

    assign claim_next = alloc_onehot[entry] ? demand_go :
                        read_onehot[entry] ? 1'b0 :
                        (claim_go && match[entry]) ? 1'b1 : claim[entry];

    // freed after its last read, after a drop once filled, or when a fill lands with no user left
    assign release_entry = (read_onehot[entry] && hints_next == 4'd0) ||
                           (drop[entry] && filled[entry]) ||
                           (fill_done[entry] && hints_next == 4'd0 && !claim_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[entry] <= 1'b0;
        filled[entry] <= 1'b0;
        claim[entry] <= 1'b0;
        hints[entry] <= 4'd0;
        age[entry] <= 3'd0;
      end else begin
        claim[entry] <= claim_next;
        hints[entry] <= hints_next;
        if (alloc_onehot[entry]) begin
          busy[entry] <= 1'b1;
          filled[entry] <= 1'b0;
        end else if (release_entry) begin
          busy[entry] <= 1'b0;
          filled[entry] <= 1'b0;
        end else if (fill_done[entry]) begin
          filled[entry] <= 1'b1;
        end
        if (alloc_onehot[entry] || take || hit) begin
          age[entry] <= 3'd0;
        end else if (tick && age[entry] != AGE_LIMIT) begin
          age[entry] <= age[entry] + 3'd1;
        end
      end
    end
  end

  // live and dropped counts, pipelined for the register block
  logic [ENTRIES-1:0] drop_q;
  logic [31:0]        live_groups;
  logic [31:0]        drop_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= '0;
      live_groups <= '0;
      drop_groups <= '0;
      hints_live <= 7'd0;
      hints_dropped <= 7'd0;
    end else begin
      drop_q <= drop;
      for (int group = 0; group < 8; group++) begin
        live_groups[4*group +: 4] <= count8(live[8*group +: 8]);
        drop_groups[4*group +: 4] <= count8(drop_q[8*group +: 8]);
      end
      hints_live <= sum8(live_groups);
      hints_dropped <= sum8(drop_groups);
    end
  end

  assign idle = fifo_count == 2'd0 && !held_valid && !head_claim && !(|(busy & ~filled));

endmodule
