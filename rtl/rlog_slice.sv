module rlog_slice
  import rlog_pkg::*;
#(
  parameter int RECORDS_IN_FLIGHT = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                      scan_out,

  // spine link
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
  output logic                            sp_dur_valid,
  output logic [TXN_WIDTH-1:0]            sp_dur_txn,
  output logic [DURABLE_COUNT_WIDTH-1:0]  sp_dur_count,
  input  logic                            sp_flush,
  input  logic [1:0]                      sp_mode,
  output logic                            sp_idle,
  output logic                            sp_log_ready,
  output logic                            sp_rp_valid,
  input  logic                            sp_rp_ready,
  output logic [HALF_BITS-1:0]            sp_rp_data,
  output logic [ADDR_WIDTH-1:0]           sp_rp_addr,
  output logic                            sp_rp_half,
  output logic                            sp_rp_commit,
  output logic [TXN_WIDTH-1:0]            sp_rp_txn,
  output logic [SEQ_WIDTH-1:0]            sp_rp_seq,
  input  logic                            sp_reg_valid,
  input  logic                            sp_reg_write,
  input  logic [SLICE_REG_ADDR_WIDTH-1:0] sp_reg_addr,
  input  logic [31:0]                     sp_reg_wdata,
  output logic                            sp_reg_ack,
  output logic [31:0]                     sp_reg_rdata,
  output logic                            sp_reg_error,

  // media channel
  output logic                            med_req_valid,
  output logic                            med_req_kind,
  output logic [ADDR_WIDTH-1:0]           med_req_addr,
  output logic [5:0]                      med_req_tag,
  input  logic                            med_req_credit,
  output logic                            med_out_valid,
  output logic [ADDR_WIDTH-1:0]           med_out_addr,
  output logic [3:0]                      med_out_tag,
  output logic                            med_out_last,
  output logic [HALF_BITS-1:0]            med_out_data,
  input  logic                            med_out_credit,
  input  logic                            med_in_valid,
  input  logic                            med_in_kind,
  input  logic [5:0]                      med_in_tag,
  input  logic                            med_in_last,
  input  logic [HALF_BITS-1:0]            med_in_data,
  output logic                            med_in_credit,
  input  logic                            med_done_valid,
  input  logic [3:0]                      med_done_tag,
  output logic                            med_done_credit,
  output logic                            med_reset
);

  assign scan_out = 4'd0;

  // The reset is registered at the pin and reaches the units one cycle later, so the pin's input budget
  // is not spent on the reset tree.
  logic reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // mode and registers
  logic [1:0]  mode;
  logic        replay_mode;
  logic        mode_change;
  logic        discard_done;
  logic        oldest_written;
  logic [6:0]  oldest_distance;
  logic        tail_step;
  logic [31:0] reg_log_base;
  logic [31:0] reg_log_blocks;
  logic [31:0] reg_tail;
  logic [31:0] reg_oldest;
  logic [31:0] reg_replay_start;
  logic [31:0] reg_replay_blocks;
  logic [15:0] reg_hint_timeout;
  logic [15:0] reg_flush_timeout;
  logic        hint_discard;

  // status sources
  logic [31:0] tail_index;
  logic        tail_at_block_start;
  logic [31:0] durable_index;
  logic [31:0] words_logged;
  logic        oldest_stall;
  logic        replay_done;
  logic        replay_malformed;
  logic [6:0]  hints_live;
  logic [6:0]  hints_dropped;

  // unit idle flags
  logic buffer_idle;
  logic encoder_idle;
  logic compactor_idle;
  logic allocator_idle;
  logic staging_idle;
  logic packer_idle;
  logic media_idle;
  logic decoder_idle;

  // link queue heads
  logic                  line_valid;
  logic                  line_ready;
  logic                  line_kind;
  logic [ADDR_WIDTH-1:0] line_addr;
  logic                  line_hints_done;
  logic                  next_line_valid;
  logic                  next_line_at_pins;
  logic [TXN_WIDTH-1:0]  line_txn;
  logic [SEQ_WIDTH-1:0]  line_seq;
  logic [LINE_BITS-1:0]  line_data;
  logic                  hint_valid;
  logic                  hint_ready;
  logic [ADDR_WIDTH-1:0] hint_addr;

  // old lines
  logic                  encoder_ready;
  logic [LINE_BITS-1:0]  old_data;

  // allocation
  logic                      record_valid;
  logic                      record_ready;
  logic [LENGTH_WIDTH-1:0]   record_length;
  logic [TXN_WIDTH-1:0]      record_txn;
  logic                      record_kind;
  logic [POSITION_WIDTH-1:0] record_position;

  // durable reports
  logic                           dur_valid;
  logic [TXN_WIDTH-1:0]           dur_txn;
  logic [DURABLE_COUNT_WIDTH-1:0] dur_count;

  // compaction
  logic                      pack_valid;
  logic                      pack_ready;
  logic [POSITION_WIDTH-1:0] pack_position;
  logic [2*WORD_BITS-1:0]    pack_header;
  logic [LINE_BITS-1:0]      pack_delta;
  logic [7:0]                pack_tags;
  logic [31:0]               pack_kept;
  logic [LENGTH_WIDTH-1:0]   pack_length;

  // staging
  logic                                  stage_valid;
  logic                                  stage_ready;
  logic [POSITION_WIDTH-1:0]             stage_position;
  logic [LENGTH_WIDTH-1:0]               stage_length;
  logic [MAX_RECORD_WORDS*WORD_BITS-1:0] stage_words;
  logic [POSITION_WIDTH-1:0]             written_position;
  logic                                  row_read;
  logic [7:0]                            row_address;
  logic [HALF_BITS-1:0]                  row_data;
  logic                                  close_waiting;
  logic                                  bypass_ready;
  logic                                  row_bypass;

  // blocks
  logic                       close_request;
  logic [POSITION_WIDTH-1:0]  close_position;
  logic                       close_done;
  logic [BLOCK_SEQ_WIDTH-1:0] durable_block;
  logic [BLOCK_SEQ_WIDTH-1:0] read_block;

  // media requests and beats
  logic                  fill_req_valid;
  logic                  fill_req_ready;
  logic [ADDR_WIDTH-1:0] fill_req_addr;
  logic [5:0]            fill_req_tag;
  logic                  block_req_valid;
  logic                  block_req_ready;
  logic [ADDR_WIDTH-1:0] block_req_addr;
  logic [5:0]            block_req_tag;
  logic                  write_valid;
  logic                  write_ready;
  logic [ADDR_WIDTH-1:0] write_addr;
  logic [3:0]            write_tag;
  logic                  write_last;
  logic [HALF_BITS-1:0]  write_data;
  logic                  fill_valid;
  logic                  block_valid;
  logic [5:0]            in_tag;
  logic                  in_last;
  logic [HALF_BITS-1:0]  in_data;
  logic                  done_valid;
  logic [3:0]            done_tag;

  // replay
  logic                  replay_hint_valid;
  logic                  replay_hint_ready;
  logic [ADDR_WIDTH-1:0] replay_hint_addr;
  logic                  replay_line_valid;
  logic                  replay_line_ready;
  logic [ADDR_WIDTH-1:0] replay_line_addr;
  logic                  rp_valid;
  logic                  rp_ready;
  logic [HALF_BITS-1:0]  rp_data;
  logic [ADDR_WIDTH-1:0] rp_addr;
  logic                  rp_half;
  logic                  rp_commit;
  logic [TXN_WIDTH-1:0]  rp_txn;
  logic [SEQ_WIDTH-1:0]  rp_seq;

  slice_link u_link (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .sp_wr_valid       (sp_wr_valid),
    .sp_wr_kind        (sp_wr_kind),
    .sp_wr_addr        (sp_wr_addr),
    .sp_wr_txn         (sp_wr_txn),
    .sp_wr_seq         (sp_wr_seq),
    .sp_wr_data        (sp_wr_data),
    .sp_wr_credit      (sp_wr_credit),
    .sp_hint_valid     (sp_hint_valid),
    .sp_hint_addr      (sp_hint_addr),
    .sp_hint_credit    (sp_hint_credit),
    .sp_dur_valid      (sp_dur_valid),
    .sp_dur_txn        (sp_dur_txn),
    .sp_dur_count      (sp_dur_count),
    .sp_mode           (sp_mode),
    .sp_idle           (sp_idle),
    .sp_rp_valid       (sp_rp_valid),
    .sp_rp_ready       (sp_rp_ready),
    .sp_rp_data        (sp_rp_data),
    .sp_rp_addr        (sp_rp_addr),
    .sp_rp_half        (sp_rp_half),
    .sp_rp_commit      (sp_rp_commit),
    .sp_rp_txn         (sp_rp_txn),
    .sp_rp_seq         (sp_rp_seq),
    .sp_reg_valid      (sp_reg_valid),
    .sp_reg_write      (sp_reg_write),
    .sp_reg_addr       (sp_reg_addr),
    .sp_reg_wdata      (sp_reg_wdata),
    .sp_reg_ack        (sp_reg_ack),
    .sp_reg_rdata      (sp_reg_rdata),
    .sp_reg_error      (sp_reg_error),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_kind         (line_kind),
    .line_addr         (line_addr),
    .line_hints_done   (line_hints_done),
    .next_line_valid   (next_line_valid),
    .next_line_at_pins (next_line_at_pins),
    .line_txn          (line_txn),
    .line_seq          (line_seq),
    .line_data         (line_data),
    .hint_valid        (hint_valid),
    .hint_ready        (hint_ready),
    .hint_addr         (hint_addr),
    .dur_valid         (dur_valid),
    .dur_txn           (dur_txn),
    .dur_count         (dur_count),
    .rp_valid          (rp_valid),
    .rp_ready          (rp_ready),
    .rp_data           (rp_data),
    .rp_addr           (rp_addr),
    .rp_half           (rp_half),
    .rp_commit         (rp_commit),
    .rp_txn            (rp_txn),
    .rp_seq            (rp_seq),
    .mode              (mode),
    .replay_mode       (replay_mode),
    .mode_change       (mode_change),
    .reg_log_base      (reg_log_base),
    .reg_log_blocks    (reg_log_blocks),
    .reg_tail          (reg_tail),
    .reg_oldest        (reg_oldest),
    .reg_replay_start  (reg_replay_start),
    .reg_replay_blocks (reg_replay_blocks),
    .reg_hint_timeout  (reg_hint_timeout),
    .reg_flush_timeout (reg_flush_timeout),
    .hint_discard      (hint_discard),
    .discard_done      (discard_done),
    .oldest_written    (oldest_written),
    .oldest_distance   (oldest_distance),
    .tail_index        (tail_index),
    .tail_at_block_start (tail_at_block_start),
    .durable_index     (durable_index),
    .words_logged      (words_logged),
    .oldest_stall      (oldest_stall),
    .replay_done       (replay_done),
    .replay_malformed  (replay_malformed),
    .hints_live        (hints_live),
    .hints_dropped     (hints_dropped),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_kind       (record_kind),
    .buffer_idle       (buffer_idle),
    .encoder_idle      (encoder_idle),
    .compactor_idle    (compactor_idle),
    .allocator_idle    (allocator_idle),
    .staging_idle      (staging_idle),
    .packer_idle       (packer_idle),
    .media_idle        (media_idle),
    .decoder_idle      (decoder_idle)
  );

  oldline_buffer u_buffer (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .replay_mode       (replay_mode),
    .mode_change       (mode_change),
    .reg_hint_timeout  (reg_hint_timeout),
    .hint_discard      (hint_discard),
    .discard_done      (discard_done),
    .oldest_written    (oldest_written),
    .oldest_distance   (oldest_distance),
    .tail_step         (tail_step),
    .hints_live        (hints_live),
    .hints_dropped     (hints_dropped),
    .idle              (buffer_idle),
    .hint_valid        (hint_valid),
    .hint_ready        (hint_ready),
    .hint_addr         (hint_addr),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_kind         (line_kind),
    .line_hints_done   (line_hints_done),
    .next_line_valid   (next_line_valid),
    .next_line_at_pins (next_line_at_pins),
    .queued_line_addr  (line_addr),
    .pin_line_addr     (sp_wr_addr),
    .encoder_ready     (encoder_ready),
    .replay_hint_valid (replay_hint_valid),
    .replay_hint_ready (replay_hint_ready),
    .replay_hint_addr  (replay_hint_addr),
    .replay_line_valid (replay_line_valid),
    .replay_line_ready (replay_line_ready),
    .replay_line_addr  (replay_line_addr),
    .old_data          (old_data),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_addr     (fill_req_addr),
    .fill_req_tag      (fill_req_tag),
    .fill_valid        (fill_valid),
    .in_tag            (in_tag),
    .in_last           (in_last),
    .in_data           (in_data)
  );

  delta_encoder u_encoder (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_kind       (line_kind),
    .line_addr       (line_addr),
    .line_txn        (line_txn),
    .line_seq        (line_seq),
    .line_data       (line_data),
    .encoder_ready   (encoder_ready),
    .old_data        (old_data),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_length   (record_length),
    .record_txn      (record_txn),
    .record_kind     (record_kind),
    .record_position (record_position),
    .pack_valid      (pack_valid),
    .pack_ready      (pack_ready),
    .pack_position   (pack_position),
    .pack_header     (pack_header),
    .pack_delta      (pack_delta),
    .pack_tags       (pack_tags),
    .pack_kept       (pack_kept),
    .pack_length     (pack_length),
    .idle            (encoder_idle)
  );

  byte_compactor u_compactor (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .pack_valid     (pack_valid),
    .pack_ready     (pack_ready),
    .pack_position  (pack_position),
    .pack_header    (pack_header),
    .pack_delta     (pack_delta),
    .pack_tags      (pack_tags),
    .pack_kept      (pack_kept),
    .pack_length    (pack_length),
    .stage_valid    (stage_valid),
    .stage_ready    (stage_ready),
    .stage_position (stage_position),
    .stage_length   (stage_length),
    .stage_words    (stage_words),
    .idle           (compactor_idle)
  );

  tail_allocator #(
    .RECORDS_IN_FLIGHT (RECORDS_IN_FLIGHT)
  ) u_allocator (
    .clk               (clk),
    .rst_n             (reset_n),
    .sp_mode           (mode),
    .sp_flush          (sp_flush),
    .reg_log_blocks    (reg_log_blocks),
    .reg_tail          (reg_tail),
    .reg_oldest        (reg_oldest),
    .reg_flush_timeout (reg_flush_timeout),
    .tail_index        (tail_index),
    .tail_at_block_start (tail_at_block_start),
    .tail_step         (tail_step),
    .durable_index     (durable_index),
    .words_logged      (words_logged),
    .oldest_stall      (oldest_stall),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_length     (record_length),
    .record_txn        (record_txn),
    .record_kind       (record_kind),
    .record_position   (record_position),
    .close_request     (close_request),
    .close_position    (close_position),
    .close_done        (close_done),
    .durable_block     (durable_block),
    .read_block        (read_block),
    .sp_dur_valid      (dur_valid),
    .sp_dur_txn        (dur_txn),
    .sp_dur_count      (dur_count),
    .idle              (allocator_idle)
  );

  staging_banks u_staging (
    .clk              (clk),
    .rst_n            (reset_n),
    .sp_mode          (mode),
    .stage_valid      (stage_valid),
    .stage_ready      (stage_ready),
    .stage_position   (stage_position),
    .stage_length     (stage_length),
    .stage_words      (stage_words),
    .written_position (written_position),
    .row_read         (row_read),
    .row_address      (row_address),
    .row_data         (row_data),
    .close_waiting    (close_waiting),
    .bypass_ready     (bypass_ready),
    .row_bypass       (row_bypass),
    .idle             (staging_idle)
  );

  block_packer u_packer (
    .clk              (clk),
    .rst_n            (reset_n),
    .sp_mode          (mode),
    .reg_log_base     (reg_log_base),
    .reg_log_blocks   (reg_log_blocks),
    .reg_tail         (reg_tail),
    .written_position (written_position),
    .row_read         (row_read),
    .row_address      (row_address),
    .row_data         (row_data),
    .close_waiting    (close_waiting),
    .bypass_ready     (bypass_ready),
    .row_bypass       (row_bypass),
    .close_request    (close_request),
    .close_position   (close_position),
    .close_done       (close_done),
    .durable_block    (durable_block),
    .read_block       (read_block),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_addr       (write_addr),
    .write_tag        (write_tag),
    .write_last       (write_last),
    .write_data       (write_data),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .idle             (packer_idle)
  );

  media_port u_media (
    .clk             (clk),
    .rst_n           (reset_n),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_tag    (fill_req_tag),
    .block_req_valid (block_req_valid),
    .block_req_ready (block_req_ready),
    .block_req_addr  (block_req_addr),
    .block_req_tag   (block_req_tag),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_addr      (write_addr),
    .write_tag       (write_tag),
    .write_last      (write_last),
    .write_data      (write_data),
    .fill_valid      (fill_valid),
    .block_valid     (block_valid),
    .in_tag          (in_tag),
    .in_last         (in_last),
    .in_data         (in_data),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .idle            (media_idle),
    .med_req_valid   (med_req_valid),
    .med_req_kind    (med_req_kind),
    .med_req_addr    (med_req_addr),
    .med_req_tag     (med_req_tag),
    .med_req_credit  (med_req_credit),
    .med_out_valid   (med_out_valid),
    .med_out_addr    (med_out_addr),
    .med_out_tag     (med_out_tag),
    .med_out_last    (med_out_last),
    .med_out_data    (med_out_data),
    .med_out_credit  (med_out_credit),
    .med_in_valid    (med_in_valid),
    .med_in_kind     (med_in_kind),
    .med_in_tag      (med_in_tag),
    .med_in_last     (med_in_last),
    .med_in_data     (med_in_data),
    .med_in_credit   (med_in_credit),
    .med_done_valid  (med_done_valid),
    .med_done_tag    (med_done_tag),
    .med_done_credit (med_done_credit),
    .med_reset       (med_reset)
  );

  replay_decoder u_decoder (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .mode             (mode),
    .flush            (sp_flush),
    .log_base         (reg_log_base),
    .log_blocks       (reg_log_blocks),
    .replay_start     (reg_replay_start),
    .replay_blocks    (reg_replay_blocks),
    .block_req_valid  (block_req_valid),
    .block_req_ready  (block_req_ready),
    .block_req_addr   (block_req_addr),
    .block_req_tag    (block_req_tag),
    .block_valid      (block_valid),
    .block_data       (in_data),
    .hint_valid       (replay_hint_valid),
    .hint_ready       (replay_hint_ready),
    .hint_addr        (replay_hint_addr),
    .line_valid       (replay_line_valid),
    .line_ready       (replay_line_ready),
    .line_addr        (replay_line_addr),
    .old_data         (old_data),
    .rp_valid         (rp_valid),
    .rp_ready         (rp_ready),
    .rp_data          (rp_data),
    .rp_addr          (rp_addr),
    .rp_half          (rp_half),
    .rp_commit        (rp_commit),
    .rp_txn           (rp_txn),
    .rp_seq           (rp_seq),
    .replay_done      (replay_done),
    .replay_malformed (replay_malformed),
    .idle             (decoder_idle)
  );

  // a region of fewer than two blocks can't be logged into
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sp_log_ready <= 1'b0;
    end else begin
      sp_log_ready <= (reg_log_blocks >= 32'd2);
    end
  end

endmodule
