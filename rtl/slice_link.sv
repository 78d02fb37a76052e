module slice_link
  import rlog_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // spine write and hint ports
  input  logic                            sp_wr_valid,
  input  logic                            sp_wr_kind,
  input  logic [ADDR_WIDTH-1:0]           sp_wr_addr,
  input  logic [TXN_WIDTH-1:0]            sp_wr_txn,
  input  logic [SEQ_WIDTH-1:0]            sp_wr_seq,
  input  logic [LINE_BITS-1:0]            sp_wr_data,
  output logic                            sp_wr_credit,
  input  logic                            sp_hint_valid,
  input  logic [ADDR_WIDTH-1:0]           sp_hint_addr,
  output logic                            sp_hint_credit,

  // durable reports
  output logic                            sp_dur_valid,
  output logic [TXN_WIDTH-1:0]            sp_dur_txn,
  output logic [DURABLE_COUNT_WIDTH-1:0]  sp_dur_count,

  // mode and idle
  input  logic [1:0]                      sp_mode,
  output logic                            sp_idle,

  // replay beats
  output logic                            sp_rp_valid,
  input  logic                            sp_rp_ready,
  output logic [HALF_BITS-1:0]            sp_rp_data,
  output logic [ADDR_WIDTH-1:0]           sp_rp_addr,
  output logic                            sp_rp_half,
  output logic                            sp_rp_commit,
  output logic [TXN_WIDTH-1:0]            sp_rp_txn,
  output logic [SEQ_WIDTH-1:0]            sp_rp_seq,

  // register bus
  input  logic                            sp_reg_valid,
  input  logic                            sp_reg_write,
  input  logic [SLICE_REG_ADDR_WIDTH-1:0] sp_reg_addr,
  input  logic [31:0]                     sp_reg_wdata,
  output logic                            sp_reg_ack,
  output logic [31:0]                     sp_reg_rdata,
  output logic                            sp_reg_error,

  // head of the line queue
  output logic                            line_valid,
  input  logic                            line_ready,
  output logic                            line_kind,
  output logic [ADDR_WIDTH-1:0]           line_addr,
  output logic                            line_hints_done,
  output logic                            next_line_valid,
  output logic                            next_line_at_pins,
  output logic [TXN_WIDTH-1:0]            line_txn,
  output logic [SEQ_WIDTH-1:0]            line_seq,
  output logic [LINE_BITS-1:0]            line_data,

  // head of the hint queue
  output logic                            hint_valid,
  input  logic                            hint_ready,
  output logic [ADDR_WIDTH-1:0]           hint_addr,

  // durable reports from the allocator
  input  logic                            dur_valid,
  input  logic [TXN_WIDTH-1:0]            dur_txn,
  input  logic [DURABLE_COUNT_WIDTH-1:0]  dur_count,

  // replay beats from the decoder
  input  logic                            rp_valid,
  output logic                            rp_ready,
  input  logic [HALF_BITS-1:0]            rp_data,
  input  logic [ADDR_WIDTH-1:0]           rp_addr,
  input  logic                            rp_half,
  input  logic                            rp_commit,
  input  logic [TXN_WIDTH-1:0]            rp_txn,
  input  logic [SEQ_WIDTH-1:0]            rp_seq,

  // slice mode for every unit
  output logic [1:0]                      mode,
  output logic                            replay_mode,
  output logic                            mode_change,

  // register values
  output logic [31:0]                     reg_log_base,
  output logic [31:0]                     reg_log_blocks,
  output logic [31:0]                     reg_tail,
  output logic [31:0]                     reg_oldest,
  output logic [31:0]                     reg_replay_start,
  output logic [31:0]                     reg_replay_blocks,
  output logic [15:0]                     reg_hint_timeout,
  output logic [15:0]                     reg_flush_timeout,
  output logic                            hint_discard,
  input  logic                            discard_done,
  output logic                            oldest_written,
  output logic [6:0]                      oldest_distance,

  // register sources in other units
  input  logic [31:0]                     tail_index,
  input  logic                            tail_at_block_start,
  input  logic [31:0]                     durable_index,
  input  logic [31:0]                     words_logged,
  input  logic                            oldest_stall,
  input  logic                            replay_done,
  input  logic                            replay_malformed,
  input  logic [6:0]                      hints_live,
  input  logic [6:0]                      hints_dropped,

  // allocations, for LINES_LOGGED
  input  logic                            record_valid,
  input  logic                            record_ready,
  input  logic                            record_kind,

  // unit idle flags
  input  logic                            buffer_idle,
  input  logic                            encoder_idle,
  input  logic                            compactor_idle,
  input  logic                            allocator_idle,
  input  logic                            staging_idle,
  input  logic                            packer_idle,
  input  logic                            media_idle,
  input  logic                            decoder_idle
);

  localparam int LINE_ENTRY_BITS = 1 + ADDR_WIDTH + TXN_WIDTH + SEQ_WIDTH + LINE_BITS;
  localparam logic [2:0] LAST_SLOT = 3'(LINE_QUEUE_DEPTH - 1);
  localparam logic [2:0] LAST_HINT_SLOT = 3'(HINT_QUEUE_DEPTH - 1);

  // register offsets
  localparam logic [5:0] OFFSET_LOG_BASE = 6'h00;
  localparam logic [5:0] OFFSET_LOG_BLOCKS = 6'h01;
  localparam logic [5:0] OFFSET_TAIL = 6'h02;
  localparam logic [5:0] OFFSET_OLDEST = 6'h03;
  localparam logic [5:0] OFFSET_DURABLE = 6'h04;
  localparam logic [5:0] OFFSET_REPLAY_START = 6'h05;
  localparam logic [5:0] OFFSET_REPLAY_BLOCKS = 6'h06;
  localparam logic [5:0] OFFSET_SLICE_STATUS = 6'h07;
  localparam logic [5:0] OFFSET_HINT_TIMEOUT = 6'h08;
  localparam logic [5:0] OFFSET_HINTS_EXPIRED = 6'h09;
  localparam logic [5:0] OFFSET_HINTS_LIVE = 6'h0A;
  localparam logic [5:0] OFFSET_HINT_DISCARD = 6'h0B;
  localparam logic [5:0] OFFSET_FLUSH_TIMEOUT = 6'h0C;
  localparam logic [5:0] OFFSET_LINES_LOGGED = 6'h0D;
  localparam logic [5:0] OFFSET_WORDS_LOGGED = 6'h0E;
  localparam logic [5:0] OFFSET_RECORD_START = 6'h0F;

  // mode, with the decodes that the old-line buffer needs from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      replay_mode <= 1'b0;
      mode_change <= 1'b0;
    end else begin
      mode <= sp_mode;
      replay_mode <= (sp_mode == MODE_REPLAY);
      mode_change <= (sp_mode != mode);
    end
  end

  // line queue storage
  logic [LINE_ENTRY_BITS-1:0] line_store [LINE_QUEUE_DEPTH];
  logic [2:0]                 line_write_slot;
  logic [2:0]                 line_read_slot;
  logic [2:0]                 line_next_slot;
  logic [LINE_QUEUE_DEPTH-1:0] line_read_onehot;
  logic [LINE_QUEUE_DEPTH-1:0] line_next_onehot;
  logic [2:0]                 line_count;
  logic                       line_pop;

  for (genvar slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin : g_line_slot
    logic                       slot_clk;
    logic [LINE_ENTRY_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sp_wr_valid && line_write_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= {sp_wr_kind, sp_wr_addr, sp_wr_txn, sp_wr_seq, sp_wr_data};
    end

    assign line_store[slot] = entry;
  end

  assign line_valid = (line_count != 3'd0);
  assign line_pop = line_valid && line_ready;
  assign line_next_slot = (line_read_slot == LAST_SLOT) ? 3'd0 : line_read_slot + 3'd1;
  assign line_next_onehot = {line_read_onehot[LINE_QUEUE_DEPTH-2:0], line_read_onehot[LINE_QUEUE_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_slot <= 3'd0;
      line_read_slot <= 3'd0;
      line_read_onehot <= LINE_QUEUE_DEPTH'(1);
      line_count <= 3'd0;
      sp_wr_credit <= 1'b0;
    end else begin
      if (sp_wr_valid) begin
        line_write_slot <= (line_write_slot == LAST_SLOT) ? 3'd0 : line_write_slot + 3'd1;
      end
      if (line_pop) begin
        line_read_slot <= line_next_slot;
        line_read_onehot <= line_next_onehot;
      end
      line_count <= line_count + 3'(sp_wr_valid) - 3'(line_pop);
      sp_wr_credit <= line_pop;
    end
  end

  // The kind and address of the head sit in their own register because they feed the tag match in the
  // cycle of the lookup, which leaves no room for the queue's read multiplexer.
  logic [ADDR_WIDTH:0] line_head;
  logic [ADDR_WIDTH:0] line_after_head;

  // queue reads are AND-OR selects on one-hot slot registers
  always_comb begin
    line_after_head = '0;
    for (int slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin
      line_after_head = line_after_head |
                        ({(ADDR_WIDTH + 1){line_next_onehot[slot]}} & line_store[slot][LINE_ENTRY_BITS-1 -: ADDR_WIDTH + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      if (sp_wr_valid && line_write_slot == line_next_slot) begin
        line_head <= {sp_wr_kind, sp_wr_addr};
      end else begin
        line_head <= line_after_head;
      end
    end else if (line_count == 3'd0) begin
      line_head <= {sp_wr_kind, sp_wr_addr};
    end
  end

  assign line_kind = line_head[ADDR_WIDTH];
  assign line_addr = line_head[ADDR_WIDTH-1:0];

  // The buffer compares the tag array one cycle ahead of a line's read slot. That is the head as it will
  // be in the next cycle, taken from the pins when the queue is empty, so a line that arrives before an
  // even cycle is read in it. The buffer picks the pins or line_addr itself, so that the pins pass a single
  // multiplexer on their way to the comparators.
  assign next_line_at_pins = (line_count == 3'd0);
  assign next_line_valid = next_line_at_pins ? (sp_wr_valid && sp_wr_kind == ENTRY_LINE) :
                                               (!line_pop && line_kind == ENTRY_LINE);

  // The rest of a line is read out in the cycle after its transfer, beside the old line. Its slot can't
  // be written again before then, because the credit for it leaves only in that cycle.
  localparam int LINE_BODY_BITS = TXN_WIDTH + SEQ_WIDTH + LINE_BITS;

  logic [LINE_QUEUE_DEPTH-1:0] line_taken_onehot;
  logic [LINE_BODY_BITS-1:0]   line_body;

  always_ff @(posedge clk) begin
    if (line_pop) begin
      line_taken_onehot <= line_read_onehot;
    end
  end

  always_comb begin
    line_body = '0;
    for (int slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin
      line_body = line_body | ({LINE_BODY_BITS{line_taken_onehot[slot]}} & line_store[slot][LINE_BODY_BITS-1:0]);
    end
  end

  assign {line_txn, line_seq, line_data} = line_body;

  logic [2:0] hint_count;
  logic       hint_pop;

  // Each line carries the number of hints that reached the slice before it, or in the same cycle, and are
  // not yet looked up. It counts down as hints are looked up, and the line looks up only at zero.
  logic [2:0]                  hints_waiting;
  logic [LINE_QUEUE_DEPTH-1:0][2:0] hints_ahead;  // packed: registers, not a memory
  logic [LINE_QUEUE_DEPTH-1:0] head_hints_left;

  for (genvar slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin : g_line_ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hints_ahead[slot] <= 3'd0;
      end else if (sp_wr_valid && line_write_slot == 3'(slot)) begin
        hints_ahead[slot] <= hints_waiting;
      end else if (hint_pop && hints_ahead[slot] != 3'd0) begin
        hints_ahead[slot] <= hints_ahead[slot] - 3'd1;
      end
    end

    assign head_hints_left[slot] = line_read_onehot[slot] && hints_ahead[slot] != 3'd0;
  end

  assign line_hints_done = !(|head_hints_left);

  // hint queue
  logic [ADDR_WIDTH-1:0] hint_store [HINT_QUEUE_DEPTH];
  logic [2:0]            hint_write_slot;
  logic [2:0]            hint_read_slot;
  logic [2:0]            hint_next_slot;
  logic [HINT_QUEUE_DEPTH-1:0] hint_read_onehot;
  logic [HINT_QUEUE_DEPTH-1:0] hint_next_onehot;
  logic [ADDR_WIDTH-1:0] hint_after_head;

  for (genvar slot = 0; slot < HINT_QUEUE_DEPTH; slot++) begin : g_hint_slot
    logic                  slot_clk;
    logic [ADDR_WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sp_hint_valid && hint_write_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= sp_hint_addr;
    end

    assign hint_store[slot] = entry;
  end

  assign hint_valid = (hint_count != 3'd0);
  assign hint_pop = hint_valid && hint_ready;
  assign hints_waiting = hint_count + 3'(sp_hint_valid) - 3'(hint_pop);
  assign hint_next_slot = (hint_read_slot == LAST_HINT_SLOT) ? 3'd0 : hint_read_slot + 3'd1;
  assign hint_next_onehot = {hint_read_onehot[HINT_QUEUE_DEPTH-2:0], hint_read_onehot[HINT_QUEUE_DEPTH-1]};

  always_comb begin
    hint_after_head = '0;
    for (int slot = 0; slot < HINT_QUEUE_DEPTH; slot++) begin
      hint_after_head = hint_after_head | ({ADDR_WIDTH{hint_next_onehot[slot]}} & hint_store[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_write_slot <= 3'd0;
      hint_read_slot <= 3'd0;
      hint_read_onehot <= HINT_QUEUE_DEPTH'(1);
      hint_count <= 3'd0;
      sp_hint_credit <= 1'b0;
    end else begin
      if (sp_hint_valid) begin
        hint_write_slot <= (hint_write_slot == LAST_HINT_SLOT) ? 3'd0 : hint_write_slot + 3'd1;
      end
      if (hint_pop) begin
        hint_read_slot <= hint_next_slot;
        hint_read_onehot <= hint_next_onehot;
      end
      hint_count <= hint_count + 3'(sp_hint_valid) - 3'(hint_pop);
      sp_hint_credit <= hint_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_pop) begin
      if (sp_hint_valid && hint_write_slot == hint_next_slot) begin
        hint_addr <= sp_hint_addr;
      end else begin
        hint_addr <= hint_after_head;
      end
    end else if (hint_count == 3'd0) begin
      hint_addr <= sp_hint_addr;
    end
  end

  // durable report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_dur_valid <= 1'b0;
    end else begin
      sp_dur_valid <= dur_valid;
    end
  end

  always_ff @(posedge clk) begin
    sp_dur_txn <= dur_txn;
    sp_dur_count <= dur_count;
  end

  // Replay output register, loaded only when empty so that rp_ready comes from a flop. This halves one
  // slice's beat rate, which the shared replay port does not miss with four slices replaying.
  logic replay_load;
  logic replay_clk;

  assign rp_ready = !sp_rp_valid;
  assign replay_load = rp_valid && !sp_rp_valid;

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    sp_rp_data <= rp_data;
    sp_rp_addr <= rp_addr;
    sp_rp_half <= rp_half;
    sp_rp_commit <= rp_commit;
    sp_rp_txn <= rp_txn;
    sp_rp_seq <= rp_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_rp_valid <= 1'b0;
    end else if (replay_load) begin
      sp_rp_valid <= 1'b1;
    end else if (sp_rp_ready) begin
      sp_rp_valid <= 1'b0;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_idle <= 1'b0;
    end else begin
      sp_idle <= line_count == 3'd0 && hint_count == 3'd0 && !sp_dur_valid && !dur_valid && !sp_rp_valid &&
                 buffer_idle && encoder_idle && compactor_idle && allocator_idle && staging_idle &&
                 packer_idle && media_idle && decoder_idle;
    end
  end

  // register request, taken at the pin
  logic                            access_valid;
  logic                            access_write;
  logic [SLICE_REG_ADDR_WIDTH-1:0] access_offset;
  logic [31:0]                     access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= sp_reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sp_reg_valid) begin
      access_write <= sp_reg_write;
      access_offset <= sp_reg_addr;
      access_data <= sp_reg_wdata;
    end
  end

  // Queued hints are added to the buffer's count through as many registers as the entries pass through,
  // so a hint moving from the queue into an entry is never missed.
  logic [1:0][2:0] queued_hints;  // packed: two registers, not a memory
  logic [6:0] hints_live_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_hints[0] <= 3'd0;
      queued_hints[1] <= 3'd0;
    end else begin
      queued_hints[0] <= hint_count;
      queued_hints[1] <= queued_hints[0];
    end
  end

  assign hints_live_total = hints_live + 7'(queued_hints[1]);

  // decode
  logic        idle_mode;
  logic        timeout_in_range;
  logic        decoded;
  logic        writable;
  logic [31:0] read_value;
  logic [15:0] hints_expired;
  logic [31:0] lines_logged;
  logic [31:0] status_value;
  logic [31:0] record_start;

  assign idle_mode = (mode == MODE_IDLE);
  assign timeout_in_range = (access_data[31:16] == 16'd0) && (access_data[15:4] != 12'd0);
  assign status_value = {28'd0, oldest_stall, replay_malformed, replay_done, sp_idle};

  always_comb begin
    decoded = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (access_offset)
      OFFSET_LOG_BASE: begin
        writable = idle_mode;
        read_value = reg_log_base;
      end
      OFFSET_LOG_BLOCKS: begin
        writable = idle_mode;
        read_value = reg_log_blocks;
      end
      OFFSET_TAIL: begin
        writable = idle_mode;
        read_value = (mode == MODE_LOG) ? tail_index : reg_tail;
      end
      OFFSET_OLDEST: begin
        writable = 1'b1;
        read_value = reg_oldest;
      end
      OFFSET_DURABLE: begin
        read_value = durable_index;
      end
      OFFSET_REPLAY_START: begin
        writable = idle_mode;
        read_value = reg_replay_start;
      end
      OFFSET_REPLAY_BLOCKS: begin
        writable = idle_mode;
        read_value = reg_replay_blocks;
      end
      OFFSET_SLICE_STATUS: begin
        read_value = status_value;
      end
      OFFSET_HINT_TIMEOUT: begin
        writable = timeout_in_range;
        read_value = {16'd0, reg_hint_timeout};
      end
      OFFSET_HINTS_EXPIRED: begin
        writable = 1'b1;
        read_value = {16'd0, hints_expired};
      end
      OFFSET_HINTS_LIVE: begin
        read_value = {25'd0, hints_live_total};
      end
      OFFSET_HINT_DISCARD: begin
        writable = 1'b1;
      end
      OFFSET_FLUSH_TIMEOUT: begin
        writable = timeout_in_range;
        read_value = {16'd0, reg_flush_timeout};
      end
      OFFSET_LINES_LOGGED: begin
        read_value = lines_logged;
      end
      OFFSET_WORDS_LOGGED: begin
        read_value = words_logged;
      end
      OFFSET_RECORD_START: begin
        read_value = record_start;
      end
      default: begin
        decoded = 1'b0;
      end
    endcase
  end

  // response
  logic write_done;
  logic discard_start;

  assign write_done = access_valid && access_write && decoded && writable;
  assign discard_start = write_done && access_offset == OFFSET_HINT_DISCARD && access_data[0];

  // a discard is acknowledged once it has run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_reg_ack <= 1'b0;
      sp_reg_error <= 1'b0;
      sp_reg_rdata <= 32'd0;
    end else begin
      sp_reg_ack <= (access_valid && !discard_start) || discard_done;
      sp_reg_error <= access_valid && (!decoded || (access_write && !writable));
      sp_reg_rdata <= (access_valid && !access_write) ? read_value : 32'd0;
    end
  end

  // software-owned registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_log_base <= 32'd0;
      reg_log_blocks <= 32'd0;
      reg_tail <= 32'd0;
      reg_oldest <= 32'd0;
      reg_replay_start <= 32'd0;
      reg_replay_blocks <= 32'd0;
      reg_hint_timeout <= 16'd1024;
      reg_flush_timeout <= 16'd256;
    end else begin
      if (write_done) begin
        case (access_offset)
          OFFSET_LOG_BASE: reg_log_base <= access_data;
          OFFSET_LOG_BLOCKS: reg_log_blocks <= access_data;
          OFFSET_OLDEST: reg_oldest <= access_data;
          OFFSET_REPLAY_START: reg_replay_start <= access_data;
          OFFSET_REPLAY_BLOCKS: reg_replay_blocks <= access_data;
          OFFSET_HINT_TIMEOUT: reg_hint_timeout <= access_data[15:0];
          OFFSET_FLUSH_TIMEOUT: reg_flush_timeout <= access_data[15:0];
          default: ;
        endcase
      end
      // the tail lives in the allocator while logging and is kept here for the next start
      if (write_done && access_offset == OFFSET_TAIL) begin
        reg_tail <= access_data;
      end else if (mode == MODE_LOG) begin
        reg_tail <= tail_index;
      end
    end
  end

  // latest block known to start with a record header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_start <= 32'd0;
    end else if (write_done && access_offset == OFFSET_TAIL) begin
      record_start <= access_data;
    end else if (tail_at_block_start) begin
      record_start <= tail_index;
    end
  end

  // The discard waits for the hints that reached the slice before its write, or in the same cycle, and
  // the buffer takes no other hint until it has run.
  logic       discard_pending;
  logic [2:0] discard_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pending <= 1'b0;
      discard_ahead <= 3'd0;
    end else if (discard_start) begin
      discard_pending <= 1'b1;
      discard_ahead <= hints_waiting;
    end else begin
      if (discard_done) begin
        discard_pending <= 1'b0;
      end
      if (hint_pop && discard_ahead != 3'd0) begin
        discard_ahead <= discard_ahead - 3'd1;
      end
    end
  end

  assign hint_discard = discard_pending && discard_ahead == 3'd0;

  // A write that moves OLDEST may retire the records of writes that read a buffered line, and with them the hints
  // taken before those writes. The buffer is told how far the new value lies behind the tail two cycles after the
  // write and drops such lines in the cycle after that, long before the acknowledgement reaches the register port.
  logic        oldest_moved;
  logic [31:0] oldest_new;
  logic [31:0] tail_ahead;
  logic [31:0] oldest_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_moved <= 1'b0;
      oldest_written <= 1'b0;
    end else begin
      oldest_moved <= write_done && access_offset == OFFSET_OLDEST && access_data != reg_oldest;
      oldest_written <= oldest_moved;
    end
  end

  always_ff @(posedge clk) begin
    oldest_new <= access_data;
  end

  // blocks from the new OLDEST up to the tail, 64 standing for 64 or more
  assign tail_ahead = tail_index - oldest_new;
  assign oldest_gap = (tail_index >= oldest_new) ? tail_ahead : tail_ahead + reg_log_blocks;

  always_ff @(posedge clk) begin
    oldest_distance <= (oldest_gap > 32'd63) ? 7'd64 : oldest_gap[6:0];
  end

  // hint drop counter
  logic [16:0] expired_sum;

  assign expired_sum = {1'b0, (write_done && access_offset == OFFSET_HINTS_EXPIRED) ? 16'd0 : hints_expired} +
                       17'(hints_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hints_expired <= 16'd0;
    end else begin
      hints_expired <= expired_sum[16] ? 16'hFFFF : expired_sum[15:0];
    end
  end

  // line counter
  logic line_logged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_logged <= 1'b0;
      lines_logged <= 32'd0;
    end else begin
      line_logged <= record_valid && record_ready && record_kind == ENTRY_LINE;
      lines_logged <= lines_logged + 32'(line_logged);
    end
  end

endmodule
