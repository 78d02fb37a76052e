module tail_allocator
  import rlog_pkg::*;
#(
  parameter int RECORDS_IN_FLIGHT = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 sp_mode,
  input  logic                       sp_flush,

  // register values and live copies
  input  logic [31:0]                reg_log_blocks,
  input  logic [31:0]                reg_tail,
  input  logic [31:0]                reg_oldest,
  input  logic [15:0]                reg_flush_timeout,
  output logic [31:0]                tail_index,
  output logic                       tail_at_block_start,
  output logic                       tail_step,
  output logic [31:0]                durable_index,
  output logic [31:0]                words_logged,
  output logic                       oldest_stall,

  // records from the encoder
  input  logic                       record_valid,
  output logic                       record_ready,
  input  logic [LENGTH_WIDTH-1:0]    record_length,
  input  logic [TXN_WIDTH-1:0]       record_txn,
  // markers and lines are allocated alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       record_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [POSITION_WIDTH-1:0]  record_position,

  // block packer
  output logic                       close_request,
  output logic [POSITION_WIDTH-1:0]  close_position,
  input  logic                       close_done,
  // only the low bits take part, because both sequences stay within 100 blocks of the tail
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BLOCK_SEQ_WIDTH-1:0] durable_block,
  input  logic [BLOCK_SEQ_WIDTH-1:0] read_block,
  /* verilator lint_on UNUSEDSIGNAL */

  // durable reports
  output logic                       sp_dur_valid,
  output logic [TXN_WIDTH-1:0]       sp_dur_txn,
  output logic [5:0]                 sp_dur_count,

  output logic                       idle
);

  localparam int SLOT_WIDTH = $clog2(RECORDS_IN_FLIGHT);
  localparam int COUNT_WIDTH = $clog2(RECORDS_IN_FLIGHT + 1);
  localparam int BLOCK_LOW = 8;
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(RECORDS_IN_FLIGHT - 1);
  localparam logic [COUNT_WIDTH-1:0] TABLE_SIZE = COUNT_WIDTH'(RECORDS_IN_FLIGHT);

  // mode and start-up
  logic       logging;
  logic       start;
  logic [1:0] warmup;
  logic       warm_shift;
  logic       running;

  assign start = (sp_mode == MODE_LOG) && !logging;
  assign warm_shift = (warmup != 2'd0);
  assign running = logging && !warm_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logging <= 1'b0;
      warmup <= 2'd0;
    end else begin
      logging <= (sp_mode == MODE_LOG);
      if (start) begin
        warmup <= 2'd2;
      end else if (warm_shift) begin
        warmup <= warmup - 2'd1;
      end
    end
  end

  // region bounds
  logic [31:0] last_index;
  logic [31:0] before_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= '0;
      before_oldest <= '0;
    end else begin
      last_index <= reg_log_blocks - 32'd1;
      before_oldest <= (reg_oldest == '0) ? last_index : reg_oldest - 32'd1;
    end
  end

  // tail and record fit
  logic [BLOCK_SEQ_WIDTH-1:0] tail_seq;
  logic [4:0]                 tail_offset;
  logic [5:0]                 offset_sum;
  logic                       carry;
  logic                       crosses;
  logic                       table_full;
  logic                       blocked_now;
  logic                       blocked_next;
  logic                       staging_far31;
  logic                       staging_far32;
  logic                       transfer;

  assign record_position = {tail_seq, tail_offset};
  assign tail_at_block_start = running && (tail_offset == 5'd0);
  assign offset_sum = {1'b0, tail_offset} + {2'b00, record_length};
  assign carry = offset_sum[5];
  assign crosses = offset_sum[5] && (offset_sum[4:0] != 5'd0);

  assign record_ready = running
                     && !table_full
                     && !blocked_now
                     && !staging_far32
                     && !(crosses && (blocked_next || staging_far31));
  assign transfer = record_valid && record_ready;

  // close requests
  logic        flush_q;
  logic [15:0] quiet_cycles;
  logic        timeout_hit;
  logic        close_now;
  logic        block_step;

  assign timeout_hit = (quiet_cycles >= reg_flush_timeout);
  assign close_now = running
                  && !close_request
                  && !transfer
                  && (tail_offset != 5'd0)
                  && (flush_q || timeout_hit);
  assign block_step = (transfer && carry) || close_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      flush_q <= sp_flush;
      if (transfer) begin
        quiet_cycles <= 16'd1;
      end else if (quiet_cycles != 16'hFFFF) begin
        quiet_cycles <= quiet_cycles + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seq <= '0;
      tail_offset <= '0;
      close_request <= 1'b0;
    end else begin
      if (start) begin
        tail_seq <= '0;
        tail_offset <= '0;
      end else if (transfer) begin
        tail_offset <= offset_sum[4:0];
        if (carry) begin
          tail_seq <= tail_seq + 32'd1;
        end
      end else if (close_now) begin
        tail_offset <= '0;
        tail_seq <= tail_seq + 32'd1;
      end

      if (close_now) begin
        close_request <= 1'b1;
      end else if (close_done) begin
        close_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      close_position <= record_position;
    end
  end

  // Three successive block indices are kept so that the log-full flags for the next cycle are a plain
  // select, off the path from the record handshake.
  logic [31:0] index_next;
  logic [31:0] index_after;
  logic [31:0] index_wrapped;
  logic        index_shift;

  assign index_wrapped = (index_after == last_index) ? '0 : index_after + 32'd1;
  assign index_shift = block_step || warm_shift;
  assign tail_step = index_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= '0;
      index_next <= '0;
      index_after <= '0;
    end else if (start) begin
      index_after <= reg_tail;
    end else if (index_shift) begin
      tail_index <= index_next;
      index_next <= index_after;
      index_after <= index_wrapped;
    end
  end

  // stall flags for the next cycle
  logic [BLOCK_LOW-1:0] distance;
  logic [BLOCK_LOW-1:0] distance_stepped;

  assign distance = tail_seq[BLOCK_LOW-1:0] - read_block[BLOCK_LOW-1:0];
  assign distance_stepped = distance + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_now <= 1'b0;
      blocked_next <= 1'b0;
      staging_far31 <= 1'b0;
      staging_far32 <= 1'b0;
    end else begin
      if (index_shift) begin
        blocked_now <= (index_next == before_oldest);
        blocked_next <= (index_after == before_oldest);
      end else begin
        blocked_now <= (tail_index == before_oldest);
        blocked_next <= (index_next == before_oldest);
      end
      if (block_step) begin
        staging_far31 <= (distance_stepped >= 8'd31);
        staging_far32 <= (distance_stepped >= 8'd32);
      end else begin
        staging_far31 <= (distance >= 8'd31);
        staging_far32 <= (distance >= 8'd32);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_stall <= 1'b0;
      words_logged <= '0;
    end else begin
      oldest_stall <= running && record_valid && (blocked_now || (crosses && blocked_next));
      if (transfer) begin
        words_logged <= words_logged + 32'(record_length);
      end
    end
  end

  // record table
  // packed, so that synthesis keeps the table as named registers and not a memory
  logic [RECORDS_IN_FLIGHT-1:0][TXN_WIDTH-1:0] table_txn;
  logic [RECORDS_IN_FLIGHT-1:0][BLOCK_LOW-1:0] table_block;
  logic [SLOT_WIDTH-1:0] table_head;
  logic [SLOT_WIDTH-1:0] table_tail;
  logic [COUNT_WIDTH-1:0] table_used;
  logic [BLOCK_LOW-1:0] last_block;

  assign last_block = tail_seq[BLOCK_LOW-1:0] + BLOCK_LOW'(crosses);
  assign table_full = (table_used == TABLE_SIZE);

  always_ff @(posedge clk) begin
    if (transfer) begin
      table_txn[table_tail] <= record_txn;
      table_block[table_tail] <= last_block;
    end
  end

  // retirement, one record a cycle
  localparam logic [5:0] RUN_LIMIT = 6'd8;

  logic [TXN_WIDTH-1:0] head_txn;
  logic [BLOCK_LOW-1:0] head_age;
  logic                 retire;
  logic                 run_valid;
  logic [TXN_WIDTH-1:0] run_txn;
  logic [5:0]           run_count;
  logic                 run_room;
  logic                 run_continues;
  logic                 emit;

  assign head_txn = table_txn[table_head];
  assign head_age = durable_block[BLOCK_LOW-1:0] - table_block[table_head];
  assign retire = (table_used != '0) && (head_age != '0) && !head_age[BLOCK_LOW-1];
  // A run is reported after at most RUN_LIMIT records. Blocks that become durable back to back would otherwise
  // keep one run going and hold back its report.
  assign run_continues = run_valid && run_room && (run_txn == head_txn);
  assign emit = run_valid && !(retire && run_continues);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_head <= '0;
      table_tail <= '0;
      table_used <= '0;
    end else begin
      if (transfer) begin
        table_tail <= (table_tail == LAST_SLOT) ? '0 : table_tail + 1'b1;
      end
      if (retire) begin
        table_head <= (table_head == LAST_SLOT) ? '0 : table_head + 1'b1;
      end
      table_used <= table_used + COUNT_WIDTH'(transfer) - COUNT_WIDTH'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_txn <= '0;
      run_count <= '0;
      run_room <= 1'b1;
      sp_dur_valid <= 1'b0;
      sp_dur_txn <= '0;
      sp_dur_count <= '0;
    end else begin
      run_valid <= retire;
      if (retire) begin
        run_txn <= head_txn;
        run_count <= run_continues ? run_count + 6'd1 : 6'd1;
        run_room <= !run_continues || (run_count != RUN_LIMIT - 6'd1);
      end
      sp_dur_valid <= emit;
      if (emit) begin
        sp_dur_txn <= run_txn;
        sp_dur_count <= run_count;
      end
    end
  end

  // durable block index
  logic [BLOCK_LOW-1:0] durable_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_seen <= '0;
      durable_index <= '0;
    end else if (start) begin
      durable_seen <= '0;
      durable_index <= reg_tail;
    end else if (durable_block[BLOCK_LOW-1:0] != durable_seen) begin
      durable_seen <= durable_seen + 8'd1;
      durable_index <= (durable_index == last_index) ? '0 : durable_index + 32'd1;
    end
  end

  assign idle = (table_used == '0) && !close_request && !run_valid && !sp_dur_valid;

endmodule
