module rlog_top
  import rlog_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  // chains 16 to 19 are stitched through the top level after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]            scan_out,

  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [1:0]             wr_lane_valid,
  input  logic [79:0]            wr_addr,
  input  logic [9:0]             wr_txn,
  input  logic [1023:0]          wr_data,

  input  logic                   wr_hint_valid,
  output logic                   wr_hint_ready,
  input  logic [1:0]             wr_hint_lane_valid,
  input  logic [79:0]            wr_hint_addr,

  input  logic                   cm_req_valid,
  output logic                   cm_req_ready,
  input  logic [TXN_WIDTH-1:0]   cm_req_txn,
  output logic                   cm_ack_valid,
  output logic [31:0]            cm_ack_mask,

  output logic                   rp_valid,
  input  logic                   rp_ready,
  output logic [HALF_BITS-1:0]   rp_data,
  output logic [ADDR_WIDTH-1:0]  rp_addr,
  output logic                   rp_half,
  output logic                   rp_commit,
  output logic [TXN_WIDTH-1:0]   rp_txn,
  output logic [SEQ_WIDTH-1:0]   rp_seq,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,

  output logic                   med0_req_valid,
  output logic                   med0_req_kind,
  output logic [ADDR_WIDTH-1:0]  med0_req_addr,
  output logic [5:0]             med0_req_tag,
  input  logic                   med0_req_credit,
  output logic                   med0_out_valid,
  output logic [ADDR_WIDTH-1:0]  med0_out_addr,
  output logic [3:0]             med0_out_tag,
  output logic                   med0_out_last,
  output logic [HALF_BITS-1:0]   med0_out_data,
  input  logic                   med0_out_credit,
  input  logic                   med0_in_valid,
  input  logic                   med0_in_kind,
  input  logic [5:0]             med0_in_tag,
  input  logic                   med0_in_last,
  input  logic [HALF_BITS-1:0]   med0_in_data,
  output logic                   med0_in_credit,
  input  logic                   med0_done_valid,
  input  logic [3:0]             med0_done_tag,
  output logic                   med0_done_credit,
  output logic                   med0_reset,

  output logic                   med1_req_valid,
  output logic                   med1_req_kind,
  output logic [ADDR_WIDTH-1:0]  med1_req_addr,
  output logic [5:0]             med1_req_tag,
  input  logic                   med1_req_credit,
  output logic                   med1_out_valid,
  output logic [ADDR_WIDTH-1:0]  med1_out_addr,
  output logic [3:0]             med1_out_tag,
  output logic                   med1_out_last,
  output logic [HALF_BITS-1:0]   med1_out_data,
  input  logic                   med1_out_credit,
  input  logic                   med1_in_valid,
  input  logic                   med1_in_kind,
  input  logic [5:0]             med1_in_tag,
  input  logic                   med1_in_last,
  input  logic [HALF_BITS-1:0]   med1_in_data,
  output logic                   med1_in_credit,
  input  logic                   med1_done_valid,
  input  logic [3:0]             med1_done_tag,
  output logic                   med1_done_credit,
  output logic                   med1_reset,

  output logic                   med2_req_valid,
  output logic                   med2_req_kind,
  output logic [ADDR_WIDTH-1:0]  med2_req_addr,
  output logic [5:0]             med2_req_tag,
  input  logic                   med2_req_credit,
  output logic                   med2_out_valid,
  output logic [ADDR_WIDTH-1:0]  med2_out_addr,
  output logic [3:0]             med2_out_tag,
  output logic                   med2_out_last,
  output logic [HALF_BITS-1:0]   med2_out_data,
  input  logic                   med2_out_credit,
  input  logic                   med2_in_valid,
  input  logic                   med2_in_kind,
  input  logic [5:0]             med2_in_tag,
  input  logic                   med2_in_last,
  input  logic [HALF_BITS-1:0]   med2_in_data,
  output logic                   med2_in_credit,
  input  logic                   med2_done_valid,
  input  logic [3:0]             med2_done_tag,
  output logic                   med2_done_credit,
  output logic                   med2_reset,

  output logic                   med3_req_valid,
  output logic                   med3_req_kind,
  output logic [ADDR_WIDTH-1:0]  med3_req_addr,
  output logic [5:0]             med3_req_tag,
  input  logic                   med3_req_credit,
  output logic                   med3_out_valid,
  output logic [ADDR_WIDTH-1:0]  med3_out_addr,
  output logic [3:0]             med3_out_tag,
  output logic                   med3_out_last,
  output logic [HALF_BITS-1:0]   med3_out_data,
  input  logic                   med3_out_credit,
  input  logic                   med3_in_valid,
  input  logic                   med3_in_kind,
  input  logic [5:0]             med3_in_tag,
  input  logic                   med3_in_last,
  input  logic [HALF_BITS-1:0]   med3_in_data,
  output logic                   med3_in_credit,
  input  logic                   med3_done_valid,
  input  logic [3:0]             med3_done_tag,
  output logic                   med3_done_credit,
  output logic                   med3_reset
);

  // status and reports from each slice, one register per spine stage on the way down
  typedef struct packed {
    logic log_ready;
    logic idle;
    logic reg_ack;
    logic dur_valid;
    logic hint_credit;
    logic wr_credit;
  } slice_flags_t;

  typedef struct packed {
    logic                           reg_error;
    logic [31:0]                    reg_rdata;
    logic [DURABLE_COUNT_WIDTH-1:0] dur_count;
    logic [TXN_WIDTH-1:0]           dur_txn;
  } slice_report_t;

  // control bits and payload going up the spine
  typedef struct packed {
    logic              slice_reset;
    logic [1:0]        mode;
    logic [SLICES-1:0] reg_valid;
    logic [SLICES-1:0] flush;
    logic [1:0]        hint_valid;
    logic [1:0]        line_valid;
  } strip_control_t;

  typedef struct packed {
    logic       slice_reset;
    logic [1:0] mode;
    logic [1:0] reg_valid;
    logic [1:0] flush;
    logic [1:0] hint_valid;
    logic [1:0] line_valid;
  } upper_control_t;

  typedef struct packed {
    logic                            reg_write;
    logic [SLICE_REG_ADDR_WIDTH-1:0] reg_addr;
    logic [31:0]                     reg_wdata;
    spine_hint_t [1:0]               hint_lane;
    spine_line_t [1:0]               line_lane;
  } spine_payload_t;

  // resets
  logic core_rst_n;
  logic register_rst_n;

  // A core reset lasts at least eight edges, however short the pin's pulse. A slice's registers take the reset two
  // edges after the top's, through the spine's reset registers and the slice's pin register, and a report that a
  // slice sends before then must meet top registers that are still in reset. The edges are counted in the
  // synchronizer's own stages, which rst_n clears asynchronously, so every pulse starts the count again whatever
  // state the stages held.
  reset_sync #(
    .STAGES (8)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_n_sync (register_rst_n)
  );

  // Each handshake output is gated with its domain's reset, whose synchronizer clears asynchronously, because the
  // output registers reset synchronously and would otherwise stay high until the first edge after the reset pin falls.
  logic                    ingress_wr_ready;
  logic                    ingress_hint_ready;
  logic                    ingress_commit_ready;
  logic                    sequencer_ack_valid;
  logic [TRANSACTIONS-1:0] sequencer_ack_mask;
  logic                    merge_rp_valid;
  logic                    port_reg_ack;
  logic                    port_reg_error;

  assign wr_ready = ingress_wr_ready && core_rst_n;
  assign wr_hint_ready = ingress_hint_ready && core_rst_n;
  assign cm_req_ready = ingress_commit_ready && core_rst_n;
  assign cm_ack_valid = sequencer_ack_valid && core_rst_n;
  assign cm_ack_mask = sequencer_ack_mask & {TRANSACTIONS{core_rst_n}};
  assign rp_valid = merge_rp_valid && core_rst_n;
  assign reg_ack = port_reg_ack && register_rst_n;
  assign reg_error = port_reg_error && register_rst_n;

  // write ingress
  logic [1:0]                       ingress_line_valid;
  spine_line_t [1:0]                ingress_line_lane;
  logic [1:0]                       ingress_hint_valid;
  spine_hint_t [1:0]                ingress_hint_lane;
  logic [1:0]                       taken_valid;
  logic [1:0][TXN_WIDTH-1:0]        taken_txn;
  logic [1:0][1:0]                  taken_slice;
  logic                             commit_valid;
  logic [TXN_WIDTH-1:0]             commit_txn;
  logic                             marker_valid;
  logic [SLICES-1:0]                marker_mask;
  logic                             marker_busy;
  logic                             ingress_empty;
  logic                             ingress_closed;
  logic                             ports_open;
  logic [TRANSACTIONS-1:0]          commit_pending;
  slice_flags_t [SLICES-1:0]        flags_at_slice;
  slice_flags_t [SLICES-1:0]        flags_at_top;
  slice_report_t [SLICES-1:0]       report_at_slice;
  slice_report_t [SLICES-1:0]       report_at_top;
  logic [SLICES-1:0]                line_credit;
  logic [SLICES-1:0]                hint_credit;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      line_credit[k] = flags_at_top[k].wr_credit;
      hint_credit[k] = flags_at_top[k].hint_credit;
    end
  end

  write_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .wr_valid           (wr_valid),
    .wr_ready           (ingress_wr_ready),
    .wr_lane_valid      (wr_lane_valid),
    .wr_addr            (wr_addr),
    .wr_txn             (wr_txn),
    .wr_data            (wr_data),
    .wr_hint_valid      (wr_hint_valid),
    .wr_hint_ready      (ingress_hint_ready),
    .wr_hint_lane_valid (wr_hint_lane_valid),
    .wr_hint_addr       (wr_hint_addr),
    .cm_req_valid       (cm_req_valid),
    .cm_req_ready       (ingress_commit_ready),
    .cm_req_txn         (cm_req_txn),
    .ports_open         (ports_open),
    .commit_pending     (commit_pending),
    .line_valid         (ingress_line_valid),
    .line_lane          (ingress_line_lane),
    .hint_valid         (ingress_hint_valid),
    .hint_lane          (ingress_hint_lane),
    .line_credit        (line_credit),
    .hint_credit        (hint_credit),
    .taken_valid        (taken_valid),
    .taken_txn          (taken_txn),
    .taken_slice        (taken_slice),
    .commit_valid       (commit_valid),
    .commit_txn         (commit_txn),
    .marker_valid       (marker_valid),
    .marker_mask        (marker_mask),
    .marker_busy        (marker_busy),
    .ingress_empty      (ingress_empty),
    .ingress_closed     (ingress_closed)
  );

  // commit sequencer, counting entries as they leave the bottom strip
  strip_control_t                             strip_control;
  spine_payload_t                             strip_payload;
  logic [1:0]                                 sent_valid;
  logic [1:0][TXN_WIDTH-1:0]                  sent_txn;
  logic [1:0][1:0]                            sent_slice;
  logic [SLICES-1:0]                          durable_valid;
  logic [SLICES-1:0][TXN_WIDTH-1:0]           durable_txn;
  logic [SLICES-1:0][DURABLE_COUNT_WIDTH-1:0] durable_count;
  logic                                       flush_all;
  logic [SLICES-1:0]                          slice_flush;
  logic                                       error_clear;
  logic [31:0]                                protocol_errors;
  logic [TRANSACTIONS-1:0]                    open_txns;
  logic [5:0]                                 open_count;
  logic                                       commits_idle;

  always_comb begin
    sent_valid = strip_control.line_valid;
    for (int i = 0; i < 2; i++) begin
      sent_txn[i] = strip_payload.line_lane[i].txn;
      sent_slice[i] = strip_payload.line_lane[i].destination;
    end
    for (int k = 0; k < SLICES; k++) begin
      durable_valid[k] = flags_at_top[k].dur_valid;
      durable_txn[k] = report_at_top[k].dur_txn;
      durable_count[k] = report_at_top[k].dur_count;
    end
  end

  commit_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .taken_valid     (taken_valid),
    .taken_txn       (taken_txn),
    .taken_slice     (taken_slice),
    .commit_valid    (commit_valid),
    .commit_txn      (commit_txn),
    .marker_valid    (marker_valid),
    .marker_mask     (marker_mask),
    .marker_busy     (marker_busy),
    .sent_valid      (sent_valid),
    .sent_txn        (sent_txn),
    .sent_slice      (sent_slice),
    .durable_valid   (durable_valid),
    .durable_txn     (durable_txn),
    .durable_count   (durable_count),
    .flush_all       (flush_all),
    .slice_flush     (slice_flush),
    .cm_ack_valid    (sequencer_ack_valid),
    .cm_ack_mask     (sequencer_ack_mask),
    .commit_pending  (commit_pending),
    .error_clear     (error_clear),
    .protocol_errors (protocol_errors),
    .open_txns       (open_txns),
    .open_count      (open_count),
    .commits_idle    (commits_idle)
  );

  // register port
  logic [SLICES-1:0]                   reg_valid;
  logic                                slice_reg_write;
  logic [SLICE_REG_ADDR_WIDTH-1:0]     slice_reg_addr;
  logic [31:0]                         slice_reg_wdata;
  logic [SLICES-1:0]                   slice_reg_ack;
  logic [SLICES-1:0][31:0]             slice_reg_rdata;
  logic [SLICES-1:0]                   slice_reg_error;
  logic [SLICES-1:0]                   slice_log_ready;
  logic [SLICES-1:0]                   slice_idle;
  logic [1:0]                          engine_mode;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_reg_ack[k] = flags_at_top[k].reg_ack;
      slice_reg_rdata[k] = report_at_top[k].reg_rdata;
      slice_reg_error[k] = report_at_top[k].reg_error;
      slice_log_ready[k] = flags_at_top[k].log_ready;
      slice_idle[k] = flags_at_top[k].idle;
    end
  end

  register_port u_register_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (register_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (port_reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (port_reg_error),
    .slice_reg_valid (reg_valid),
    .slice_reg_write (slice_reg_write),
    .slice_reg_addr  (slice_reg_addr),
    .slice_reg_wdata (slice_reg_wdata),
    .slice_reg_ack   (slice_reg_ack),
    .slice_reg_rdata (slice_reg_rdata),
    .slice_reg_error (slice_reg_error),
    .slice_log_ready (slice_log_ready),
    .slice_idle      (slice_idle),
    .ingress_empty   (ingress_empty),
    .ingress_closed  (ingress_closed),
    .commits_idle    (commits_idle),
    .protocol_errors (protocol_errors),
    .open_txns       (open_txns),
    .open_count      (open_count),
    .error_clear     (error_clear),
    .mode            (engine_mode),
    .ports_open      (ports_open),
    .flush_all       (flush_all)
  );

  // bottom strip, one stage to the lower slices
  strip_control_t strip_control_in;
  spine_payload_t strip_payload_in;

  always_comb begin
    strip_control_in.slice_reset = core_rst_n;
    strip_control_in.mode = engine_mode;
    strip_control_in.reg_valid = reg_valid;
    strip_control_in.flush = slice_flush;
    strip_control_in.hint_valid = ingress_hint_valid;
    strip_control_in.line_valid = ingress_line_valid;
    strip_payload_in.reg_write = slice_reg_write;
    strip_payload_in.reg_addr = slice_reg_addr;
    strip_payload_in.reg_wdata = slice_reg_wdata;
    strip_payload_in.hint_lane = ingress_hint_lane;
    strip_payload_in.line_lane = ingress_line_lane;
  end

  spine_stage #(
    .STAGES         (1),
    .FORWARD_VALIDS ($bits(strip_control_t)),
    .FORWARD_WIDTH  ($bits(spine_payload_t)),
    .RETURN_VALIDS  (2 * $bits(slice_flags_t)),
    .RETURN_WIDTH   (2 * $bits(slice_report_t))
  ) u_strip (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .forward_valid_in  (strip_control_in),
    .forward_data_in   (strip_payload_in),
    .forward_valid_out (strip_control),
    .forward_data_out  (strip_payload),
    .return_valid_in   ({flags_at_slice[2], flags_at_slice[0]}),
    .return_data_in    ({report_at_slice[2], report_at_slice[0]}),
    .return_valid_out  ({flags_at_top[2], flags_at_top[0]}),
    .return_data_out   ({report_at_top[2], report_at_top[0]})
  );

  // two spine stages to the upper slices
  upper_control_t upper_control_in;
  upper_control_t upper_control;
  spine_payload_t upper_payload;

  always_comb begin
    upper_control_in.slice_reset = strip_control.slice_reset;
    upper_control_in.mode = strip_control.mode;
    upper_control_in.reg_valid = {strip_control.reg_valid[3], strip_control.reg_valid[1]};
    upper_control_in.flush = {strip_control.flush[3], strip_control.flush[1]};
    upper_control_in.hint_valid = strip_control.hint_valid;
    upper_control_in.line_valid = strip_control.line_valid;
  end

  spine_stage #(
    .STAGES         (2),
    .FORWARD_VALIDS ($bits(upper_control_t)),
    .FORWARD_WIDTH  ($bits(spine_payload_t)),
    .RETURN_VALIDS  (2 * $bits(slice_flags_t)),
    .RETURN_WIDTH   (2 * $bits(slice_report_t))
  ) u_spine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .forward_valid_in  (upper_control_in),
    .forward_data_in   (strip_payload),
    .forward_valid_out (upper_control),
    .forward_data_out  (upper_payload),
    .return_valid_in   ({flags_at_slice[3], flags_at_slice[1]}),
    .return_data_in    ({report_at_slice[3], report_at_slice[1]}),
    .return_valid_out  ({flags_at_top[3], flags_at_top[1]}),
    .return_data_out   ({report_at_top[3], report_at_top[1]})
  );

  // replay merge, pairs beside the slices and then in the spine
  logic [SLICES-1:0]         slice_rp_valid;
  logic [SLICES-1:0]         slice_rp_ready;
  replay_beat_t [SLICES-1:0] slice_rp_beat;
  logic [1:0]                pair_valid;
  logic [1:0]                pair_ready;
  replay_beat_t [1:0]        pair_beat;
  replay_beat_t              replay_beat;

  replay_merge #(
    .SOURCE_BIT (1)
  ) u_replay_lower (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({slice_rp_valid[2], slice_rp_valid[0]}),
    .in_ready  ({slice_rp_ready[2], slice_rp_ready[0]}),
    .in_beat   ({slice_rp_beat[2], slice_rp_beat[0]}),
    .out_valid (pair_valid[0]),
    .out_ready (pair_ready[0]),
    .out_beat  (pair_beat[0])
  );

  replay_merge #(
    .SOURCE_BIT (1)
  ) u_replay_upper (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({slice_rp_valid[3], slice_rp_valid[1]}),
    .in_ready  ({slice_rp_ready[3], slice_rp_ready[1]}),
    .in_beat   ({slice_rp_beat[3], slice_rp_beat[1]}),
    .out_valid (pair_valid[1]),
    .out_ready (pair_ready[1]),
    .out_beat  (pair_beat[1])
  );

  replay_merge #(
    .SOURCE_BIT (0)
  ) u_replay_spine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (pair_valid),
    .in_ready  (pair_ready),
    .in_beat   (pair_beat),
    .out_valid (merge_rp_valid),
    .out_ready (rp_ready),
    .out_beat  (replay_beat)
  );

  assign rp_data = replay_beat.data;
  assign rp_addr = replay_beat.addr;
  assign rp_half = replay_beat.half;
  assign rp_commit = replay_beat.commit;
  assign rp_txn = replay_beat.txn;
  assign rp_seq = replay_beat.seq;

  // slices
  logic [SLICES-1:0]                  sp_wr_valid;
  logic [SLICES-1:0]                  sp_wr_kind;
  logic [SLICES-1:0][ADDR_WIDTH-1:0]  sp_wr_addr;
  logic [SLICES-1:0][TXN_WIDTH-1:0]   sp_wr_txn;
  logic [SLICES-1:0][SEQ_WIDTH-1:0]   sp_wr_seq;
  logic [SLICES-1:0][LINE_BITS-1:0]   sp_wr_data;
  logic [SLICES-1:0]                  sp_hint_valid;
  logic [SLICES-1:0][ADDR_WIDTH-1:0]  sp_hint_addr;
  logic [SLICES-1:0][1:0]             sp_mode;
  logic [SLICES-1:0]                  slice_rst_n;
  logic [SLICES-1:0]                  sp_flush;
  logic [SLICES-1:0]                  sp_reg_valid;
  spine_payload_t [SLICES-1:0]        slice_payload;

  assign sp_flush = {upper_control.flush[1], strip_control.flush[2], upper_control.flush[0], strip_control.flush[0]};
  assign sp_reg_valid = {upper_control.reg_valid[1], strip_control.reg_valid[2], upper_control.reg_valid[0],
                         strip_control.reg_valid[0]};
  assign slice_payload = {upper_payload, strip_payload, upper_payload, strip_payload};

  for (genvar k = 0; k < SLICES; k++) begin : g_link
    // lower slices wait two more registers for mode and reset, so all four switch together
    localparam bit UPPER = k % 2 == 1;

    lane_select #(
      .SLICE       (2'(k)),
      .MODE_STAGES (UPPER ? 0 : 2)
    ) u_lane_select (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .line_valid     (UPPER ? upper_control.line_valid : strip_control.line_valid),
      .line_lane      (slice_payload[k].line_lane),
      .hint_valid     (UPPER ? upper_control.hint_valid : strip_control.hint_valid),
      .hint_lane      (slice_payload[k].hint_lane),
      .mode_in        (UPPER ? upper_control.mode : strip_control.mode),
      .slice_reset_in (UPPER ? upper_control.slice_reset : strip_control.slice_reset),
      .sp_wr_valid    (sp_wr_valid[k]),
      .sp_wr_kind     (sp_wr_kind[k]),
      .sp_wr_addr     (sp_wr_addr[k]),
      .sp_wr_txn      (sp_wr_txn[k]),
      .sp_wr_seq      (sp_wr_seq[k]),
      .sp_wr_data     (sp_wr_data[k]),
      .sp_hint_valid  (sp_hint_valid[k]),
      .sp_hint_addr   (sp_hint_addr[k]),
      .sp_mode        (sp_mode[k]),
      .slice_rst_n    (slice_rst_n[k])
    );
  end

  assign scan_out[19:16] = 4'b0000;

  // Block writes are four-line aligned and a block's line address is 4 x (LOG_BASE + b), the 33-bit sum of two 32-bit
  // values, so bits 1:0 and 39:35 are zero at every slice and bit 34 carries the sum's carry. (Bit 34 was tied to zero
  // until the top's structure check found the four bits constant in run top-r1.)
  logic [ADDR_WIDTH-1:0] block_addr [SLICES];

  assign med0_out_addr = {5'd0, block_addr[0][34:2], 2'd0};
  assign med1_out_addr = {5'd0, block_addr[1][34:2], 2'd0};
  assign med2_out_addr = {5'd0, block_addr[2][34:2], 2'd0};
  assign med3_out_addr = {5'd0, block_addr[3][34:2], 2'd0};

  rlog_slice slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .sp_wr_valid    (sp_wr_valid[0]),
    .sp_wr_kind     (sp_wr_kind[0]),
    .sp_wr_addr     (sp_wr_addr[0]),
    .sp_wr_txn      (sp_wr_txn[0]),
    .sp_wr_seq      (sp_wr_seq[0]),
    .sp_wr_data     (sp_wr_data[0]),
    .sp_wr_credit   (flags_at_slice[0].wr_credit),
    .sp_hint_valid  (sp_hint_valid[0]),
    .sp_hint_addr   (sp_hint_addr[0]),
    .sp_hint_credit (flags_at_slice[0].hint_credit),
    .sp_dur_valid   (flags_at_slice[0].dur_valid),
    .sp_dur_txn     (report_at_slice[0].dur_txn),
    .sp_dur_count   (report_at_slice[0].dur_count),
    .sp_flush       (sp_flush[0]),
    .sp_mode        (sp_mode[0]),
    .sp_idle        (flags_at_slice[0].idle),
    .sp_log_ready   (flags_at_slice[0].log_ready),
    .sp_rp_valid    (slice_rp_valid[0]),
    .sp_rp_ready    (slice_rp_ready[0]),
    .sp_rp_data     (slice_rp_beat[0].data),
    .sp_rp_addr     (slice_rp_beat[0].addr),
    .sp_rp_half     (slice_rp_beat[0].half),
    .sp_rp_commit   (slice_rp_beat[0].commit),
    .sp_rp_txn      (slice_rp_beat[0].txn),
    .sp_rp_seq      (slice_rp_beat[0].seq),
    .sp_reg_valid   (sp_reg_valid[0]),
    .sp_reg_write   (slice_payload[0].reg_write),
    .sp_reg_addr    (slice_payload[0].reg_addr),
    .sp_reg_wdata   (slice_payload[0].reg_wdata),
    .sp_reg_ack     (flags_at_slice[0].reg_ack),
    .sp_reg_rdata   (report_at_slice[0].reg_rdata),
    .sp_reg_error   (report_at_slice[0].reg_error),
    .med_req_valid    (med0_req_valid),
    .med_req_kind     (med0_req_kind),
    .med_req_addr     (med0_req_addr),
    .med_req_tag      (med0_req_tag),
    .med_req_credit   (med0_req_credit),
    .med_out_valid    (med0_out_valid),
    .med_out_addr     (block_addr[0]),
    .med_out_tag      (med0_out_tag),
    .med_out_last     (med0_out_last),
    .med_out_data     (med0_out_data),
    .med_out_credit   (med0_out_credit),
    .med_in_valid     (med0_in_valid),
    .med_in_kind      (med0_in_kind),
    .med_in_tag       (med0_in_tag),
    .med_in_last      (med0_in_last),
    .med_in_data      (med0_in_data),
    .med_in_credit    (med0_in_credit),
    .med_done_valid   (med0_done_valid),
    .med_done_tag     (med0_done_tag),
    .med_done_credit  (med0_done_credit),
    .med_reset        (med0_reset)
  );

  rlog_slice slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .sp_wr_valid    (sp_wr_valid[1]),
    .sp_wr_kind     (sp_wr_kind[1]),
    .sp_wr_addr     (sp_wr_addr[1]),
    .sp_wr_txn      (sp_wr_txn[1]),
    .sp_wr_seq      (sp_wr_seq[1]),
    .sp_wr_data     (sp_wr_data[1]),
    .sp_wr_credit   (flags_at_slice[1].wr_credit),
    .sp_hint_valid  (sp_hint_valid[1]),
    .sp_hint_addr   (sp_hint_addr[1]),
    .sp_hint_credit (flags_at_slice[1].hint_credit),
    .sp_dur_valid   (flags_at_slice[1].dur_valid),
    .sp_dur_txn     (report_at_slice[1].dur_txn),
    .sp_dur_count   (report_at_slice[1].dur_count),
    .sp_flush       (sp_flush[1]),
    .sp_mode        (sp_mode[1]),
    .sp_idle        (flags_at_slice[1].idle),
    .sp_log_ready   (flags_at_slice[1].log_ready),
    .sp_rp_valid    (slice_rp_valid[1]),
    .sp_rp_ready    (slice_rp_ready[1]),
    .sp_rp_data     (slice_rp_beat[1].data),
    .sp_rp_addr     (slice_rp_beat[1].addr),
    .sp_rp_half     (slice_rp_beat[1].half),
    .sp_rp_commit   (slice_rp_beat[1].commit),
    .sp_rp_txn      (slice_rp_beat[1].txn),
    .sp_rp_seq      (slice_rp_beat[1].seq),
    .sp_reg_valid   (sp_reg_valid[1]),
    .sp_reg_write   (slice_payload[1].reg_write),
    .sp_reg_addr    (slice_payload[1].reg_addr),
    .sp_reg_wdata   (slice_payload[1].reg_wdata),
    .sp_reg_ack     (flags_at_slice[1].reg_ack),
    .sp_reg_rdata   (report_at_slice[1].reg_rdata),
    .sp_reg_error   (report_at_slice[1].reg_error),
    .med_req_valid    (med1_req_valid),
    .med_req_kind     (med1_req_kind),
    .med_req_addr     (med1_req_addr),
    .med_req_tag      (med1_req_tag),
    .med_req_credit   (med1_req_credit),
    .med_out_valid    (med1_out_valid),
    .med_out_addr     (block_addr[1]),
    .med_out_tag      (med1_out_tag),
    .med_out_last     (med1_out_last),
    .med_out_data     (med1_out_data),
    .med_out_credit   (med1_out_credit),
    .med_in_valid     (med1_in_valid),
    .med_in_kind      (med1_in_kind),
    .med_in_tag       (med1_in_tag),
    .med_in_last      (med1_in_last),
    .med_in_data      (med1_in_data),
    .med_in_credit    (med1_in_credit),
    .med_done_valid   (med1_done_valid),
    .med_done_tag     (med1_done_tag),
    .med_done_credit  (med1_done_credit),
    .med_reset        (med1_reset)
  );

  rlog_slice slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .sp_wr_valid    (sp_wr_valid[2]),
    .sp_wr_kind     (sp_wr_kind[2]),
    .sp_wr_addr     (sp_wr_addr[2]),
    .sp_wr_txn      (sp_wr_txn[2]),
    .sp_wr_seq      (sp_wr_seq[2]),
    .sp_wr_data     (sp_wr_data[2]),
    .sp_wr_credit   (flags_at_slice[2].wr_credit),
    .sp_hint_valid  (sp_hint_valid[2]),
    .sp_hint_addr   (sp_hint_addr[2]),
    .sp_hint_credit (flags_at_slice[2].hint_credit),
    .sp_dur_valid   (flags_at_slice[2].dur_valid),
    .sp_dur_txn     (report_at_slice[2].dur_txn),
    .sp_dur_count   (report_at_slice[2].dur_count),
    .sp_flush       (sp_flush[2]),
    .sp_mode        (sp_mode[2]),
    .sp_idle        (flags_at_slice[2].idle),
    .sp_log_ready   (flags_at_slice[2].log_ready),
    .sp_rp_valid    (slice_rp_valid[2]),
    .sp_rp_ready    (slice_rp_ready[2]),
    .sp_rp_data     (slice_rp_beat[2].data),
    .sp_rp_addr     (slice_rp_beat[2].addr),
    .sp_rp_half     (slice_rp_beat[2].half),
    .sp_rp_commit   (slice_rp_beat[2].commit),
    .sp_rp_txn      (slice_rp_beat[2].txn),
    .sp_rp_seq      (slice_rp_beat[2].seq),
    .sp_reg_valid   (sp_reg_valid[2]),
    .sp_reg_write   (slice_payload[2].reg_write),
    .sp_reg_addr    (slice_payload[2].reg_addr),
    .sp_reg_wdata   (slice_payload[2].reg_wdata),
    .sp_reg_ack     (flags_at_slice[2].reg_ack),
    .sp_reg_rdata   (report_at_slice[2].reg_rdata),
    .sp_reg_error   (report_at_slice[2].reg_error),
    .med_req_valid    (med2_req_valid),
    .med_req_kind     (med2_req_kind),
    .med_req_addr     (med2_req_addr),
    .med_req_tag      (med2_req_tag),
    .med_req_credit   (med2_req_credit),
    .med_out_valid    (med2_out_valid),
    .med_out_addr     (block_addr[2]),
    .med_out_tag      (med2_out_tag),
    .med_out_last     (med2_out_last),
    .med_out_data     (med2_out_data),
    .med_out_credit   (med2_out_credit),
    .med_in_valid     (med2_in_valid),
    .med_in_kind      (med2_in_kind),
    .med_in_tag       (med2_in_tag),
    .med_in_last      (med2_in_last),
    .med_in_data      (med2_in_data),
    .med_in_credit    (med2_in_credit),
    .med_done_valid   (med2_done_valid),
    .med_done_tag     (med2_done_tag),
    .med_done_credit  (med2_done_credit),
    .med_reset        (med2_reset)
  );

  rlog_slice slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .sp_wr_valid    (sp_wr_valid[3]),
    .sp_wr_kind     (sp_wr_kind[3]),
    .sp_wr_addr     (sp_wr_addr[3]),
    .sp_wr_txn      (sp_wr_txn[3]),
    .sp_wr_seq      (sp_wr_seq[3]),
    .sp_wr_data     (sp_wr_data[3]),
    .sp_wr_credit   (flags_at_slice[3].wr_credit),
    .sp_hint_valid  (sp_hint_valid[3]),
    .sp_hint_addr   (sp_hint_addr[3]),
    .sp_hint_credit (flags_at_slice[3].hint_credit),
    .sp_dur_valid   (flags_at_slice[3].dur_valid),
    .sp_dur_txn     (report_at_slice[3].dur_txn),
    .sp_dur_count   (report_at_slice[3].dur_count),
    .sp_flush       (sp_flush[3]),
    .sp_mode        (sp_mode[3]),
    .sp_idle        (flags_at_slice[3].idle),
    .sp_log_ready   (flags_at_slice[3].log_ready),
    .sp_rp_valid    (slice_rp_valid[3]),
    .sp_rp_ready    (slice_rp_ready[3]),
    .sp_rp_data     (slice_rp_beat[3].data),
    .sp_rp_addr     (slice_rp_beat[3].addr),
    .sp_rp_half     (slice_rp_beat[3].half),
    .sp_rp_commit   (slice_rp_beat[3].commit),
    .sp_rp_txn      (slice_rp_beat[3].txn),
    .sp_rp_seq      (slice_rp_beat[3].seq),
    .sp_reg_valid   (sp_reg_valid[3]),
    .sp_reg_write   (slice_payload[3].reg_write),
    .sp_reg_addr    (slice_payload[3].reg_addr),
    .sp_reg_wdata   (slice_payload[3].reg_wdata),
    .sp_reg_ack     (flags_at_slice[3].reg_ack),
    .sp_reg_rdata   (report_at_slice[3].reg_rdata),
    .sp_reg_error   (report_at_slice[3].reg_error),
    .med_req_valid    (med3_req_valid),
    .med_req_kind     (med3_req_kind),
    .med_req_addr     (med3_req_addr),
    .med_req_tag      (med3_req_tag),
    .med_req_credit   (med3_req_credit),
    .med_out_valid    (med3_out_valid),
    .med_out_addr     (block_addr[3]),
    .med_out_tag      (med3_out_tag),
    .med_out_last     (med3_out_last),
    .med_out_data     (med3_out_data),
    .med_out_credit   (med3_out_credit),
    .med_in_valid     (med3_in_valid),
    .med_in_kind      (med3_in_kind),
    .med_in_tag       (med3_in_tag),
    .med_in_last      (med3_in_last),
    .med_in_data      (med3_in_data),
    .med_in_credit    (med3_in_credit),
    .med_done_valid   (med3_done_valid),
    .med_done_tag     (med3_done_tag),
    .med_done_credit  (med3_done_credit),
    .med_reset        (med3_reset)
  );

endmodule
