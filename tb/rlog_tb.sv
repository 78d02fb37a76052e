`timescale 1ns/1ps
module rlog_tb;

  import rlog_ref_pkg::*;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_MODE = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_PROTOCOL_ERRORS = 10'h003;
  localparam logic [9:0] REG_OPEN_TXNS = 10'h004;
  localparam int LOG_BASE = 0;
  localparam int LOG_BLOCKS = 1;
  localparam int TAIL = 2;
  localparam int OLDEST = 3;
  localparam int DURABLE = 4;
  localparam int REPLAY_START = 5;
  localparam int REPLAY_BLOCKS = 6;
  localparam int SLICE_STATUS = 7;
  localparam int HINT_TIMEOUT = 8;
  localparam int HINTS_EXPIRED = 9;
  localparam int HINTS_LIVE = 10;
  localparam int HINT_DISCARD = 11;
  localparam int FLUSH_TIMEOUT = 12;
  localparam int LINES_LOGGED = 13;
  localparam int WORDS_LOGGED = 14;
  localparam int RECORD_START = 15;
  localparam logic [31:0] ENGINE_ID = 32'h524C_4F47;

  // bounds
  // the specification drives the acknowledge 4 cycles after the report leaves a slice, the interface allows 6
  localparam int ACK_BOUND = 6;
  localparam int REPORT_ALLOWANCE = 5;
  localparam int LIGHT_COMMIT_BOUND = 80;
  localparam real MIN_LINES_PER_CYCLE = 1.98;
  // a line written again repeats one of its slice's lines 4 to 40 of the slice's lines back, and the workload and
  // the rate mixes write a fifth of their lines again
  localparam int REWRITE_NEAREST = 4;
  localparam int REWRITE_FARTHEST = 40;
  localparam int REWRITE_PERCENT = 20;
  // the core reset lasts at least this many edges, and its synchronizer releases on the second edge with rst_n high
  localparam int CORE_RESET_EDGES = 8;
  localparam int SYNC_RELEASE_EDGES = 2;
  // the interface sets no upper bound; this one admits eight edges counted after rst_n rises or after the
  // synchronizer releases
  localparam int LATEST_RELEASE_EDGES = CORE_RESET_EDGES + SYNC_RELEASE_EDGES;
  // short resets from this many cycles after a write-done to that many
  localparam int SHORT_RESET_FIRST = 2;
  localparam int SHORT_RESET_LAST = 6;
  // widest short reset, in clk edges inside the pulse
  localparam int PULSE_EDGES_LAST = 9;

  // run options
  string test_name;
  logic [31:0] seed;
  real period_ns;
  int period_ps;
  int high_ps;
  longint watchdog_cycles;
  longint watchdog_start = 0;
  word_t bench_random;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // the register clock starts on an offset that no multiple of the core period meets
  initial begin
    #1.337;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // top ports
  logic          scan_en = 1'b0;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;
  logic          wr_valid = 1'b0;
  logic          wr_ready;
  logic [1:0]    wr_lane_valid = '0;
  logic [79:0]   wr_addr = '0;
  logic [9:0]    wr_txn = '0;
  logic [1023:0] wr_data = '0;
  logic          wr_hint_valid = 1'b0;
  logic          wr_hint_ready;
  logic [1:0]    wr_hint_lane_valid = '0;
  logic [79:0]   wr_hint_addr = '0;
  logic          cm_req_valid = 1'b0;
  logic          cm_req_ready;
  logic [4:0]    cm_req_txn = '0;
  logic          cm_ack_valid;
  logic [31:0]   cm_ack_mask;
  logic          rp_valid;
  logic          rp_ready = 1'b0;
  logic [255:0]  rp_data;
  logic [39:0]   rp_addr;
  logic          rp_half;
  logic          rp_commit;
  logic [4:0]    rp_txn;
  logic [23:0]   rp_seq;
  logic          reg_req;
  logic          reg_write;
  logic [9:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          reg_error;

  logic          med_req_valid   [4];
  logic          med_req_kind    [4];
  logic [39:0]   med_req_addr    [4];
  logic [5:0]    med_req_tag     [4];
  logic          med_req_credit  [4];
  logic          med_out_valid   [4];
  logic [39:0]   med_out_addr    [4];
  logic [3:0]    med_out_tag     [4];
  logic          med_out_last    [4];
  logic [255:0]  med_out_data    [4];
  logic          med_out_credit  [4];
  logic          med_in_valid    [4];
  logic          med_in_kind     [4];
  logic [5:0]    med_in_tag      [4];
  logic          med_in_last     [4];
  logic [255:0]  med_in_data     [4];
  logic          med_in_credit   [4];
  logic          med_done_valid  [4];
  logic [3:0]    med_done_tag    [4];
  logic          med_done_credit [4];
  logic          med_reset       [4];

  rlog_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_lane_valid(wr_lane_valid),
    .wr_addr(wr_addr),
    .wr_txn(wr_txn),
    .wr_data(wr_data),
    .wr_hint_valid(wr_hint_valid),
    .wr_hint_ready(wr_hint_ready),
    .wr_hint_lane_valid(wr_hint_lane_valid),
    .wr_hint_addr(wr_hint_addr),
    .cm_req_valid(cm_req_valid),
    .cm_req_ready(cm_req_ready),
    .cm_req_txn(cm_req_txn),
    .cm_ack_valid(cm_ack_valid),
    .cm_ack_mask(cm_ack_mask),
    .rp_valid(rp_valid),
    .rp_ready(rp_ready),
    .rp_data(rp_data),
    .rp_addr(rp_addr),
    .rp_half(rp_half),
    .rp_commit(rp_commit),
    .rp_txn(rp_txn),
    .rp_seq(rp_seq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .med0_req_valid(med_req_valid[0]),
    .med0_req_kind(med_req_kind[0]),
    .med0_req_addr(med_req_addr[0]),
    .med0_req_tag(med_req_tag[0]),
    .med0_req_credit(med_req_credit[0]),
    .med0_out_valid(med_out_valid[0]),
    .med0_out_addr(med_out_addr[0]),
    .med0_out_tag(med_out_tag[0]),
    .med0_out_last(med_out_last[0]),
    .med0_out_data(med_out_data[0]),
    .med0_out_credit(med_out_credit[0]),
    .med0_in_valid(med_in_valid[0]),
    .med0_in_kind(med_in_kind[0]),
    .med0_in_tag(med_in_tag[0]),
    .med0_in_last(med_in_last[0]),
    .med0_in_data(med_in_data[0]),
    .med0_in_credit(med_in_credit[0]),
    .med0_done_valid(med_done_valid[0]),
    .med0_done_tag(med_done_tag[0]),
    .med0_done_credit(med_done_credit[0]),
    .med0_reset(med_reset[0]),
    .med1_req_valid(med_req_valid[1]),
    .med1_req_kind(med_req_kind[1]),
    .med1_req_addr(med_req_addr[1]),
    .med1_req_tag(med_req_tag[1]),
    .med1_req_credit(med_req_credit[1]),
    .med1_out_valid(med_out_valid[1]),
    .med1_out_addr(med_out_addr[1]),
    .med1_out_tag(med_out_tag[1]),
    .med1_out_last(med_out_last[1]),
    .med1_out_data(med_out_data[1]),
    .med1_out_credit(med_out_credit[1]),
    .med1_in_valid(med_in_valid[1]),
    .med1_in_kind(med_in_kind[1]),
    .med1_in_tag(med_in_tag[1]),
    .med1_in_last(med_in_last[1]),
    .med1_in_data(med_in_data[1]),
    .med1_in_credit(med_in_credit[1]),
    .med1_done_valid(med_done_valid[1]),
    .med1_done_tag(med_done_tag[1]),
    .med1_done_credit(med_done_credit[1]),
    .med1_reset(med_reset[1]),
    .med2_req_valid(med_req_valid[2]),
    .med2_req_kind(med_req_kind[2]),
    .med2_req_addr(med_req_addr[2]),
    .med2_req_tag(med_req_tag[2]),
    .med2_req_credit(med_req_credit[2]),
    .med2_out_valid(med_out_valid[2]),
    .med2_out_addr(med_out_addr[2]),
    .med2_out_tag(med_out_tag[2]),
    .med2_out_last(med_out_last[2]),
    .med2_out_data(med_out_data[2]),
    .med2_out_credit(med_out_credit[2]),
    .med2_in_valid(med_in_valid[2]),
    .med2_in_kind(med_in_kind[2]),
    .med2_in_tag(med_in_tag[2]),
    .med2_in_last(med_in_last[2]),
    .med2_in_data(med_in_data[2]),
    .med2_in_credit(med_in_credit[2]),
    .med2_done_valid(med_done_valid[2]),
    .med2_done_tag(med_done_tag[2]),
    .med2_done_credit(med_done_credit[2]),
    .med2_reset(med_reset[2]),
    .med3_req_valid(med_req_valid[3]),
    .med3_req_kind(med_req_kind[3]),
    .med3_req_addr(med_req_addr[3]),
    .med3_req_tag(med_req_tag[3]),
    .med3_req_credit(med_req_credit[3]),
    .med3_out_valid(med_out_valid[3]),
    .med3_out_addr(med_out_addr[3]),
    .med3_out_tag(med_out_tag[3]),
    .med3_out_last(med_out_last[3]),
    .med3_out_data(med_out_data[3]),
    .med3_out_credit(med_out_credit[3]),
    .med3_in_valid(med_in_valid[3]),
    .med3_in_kind(med_in_kind[3]),
    .med3_in_tag(med_in_tag[3]),
    .med3_in_last(med_in_last[3]),
    .med3_in_data(med_in_data[3]),
    .med3_in_credit(med_in_credit[3]),
    .med3_done_valid(med_done_valid[3]),
    .med3_done_tag(med_done_tag[3]),
    .med3_done_credit(med_done_credit[3]),
    .med3_reset(med_reset[3])
  );

  // media channels
  logic          media_armed = 1'b0;
  int            read_latency_max = 32;
  int            done_latency_max = 16;
  int            credit_percent = 100;
  int            read_delay = 0;
  int            done_delay = 0;
  int            request_capacity = 8;
  int            beat_capacity = 16;
  logic          hold_reads      [4] = '{4{1'b0}};
  logic          hold_marked     [4] = '{4{1'b0}};
  logic          home_write_valid [4] = '{4{1'b0}};
  logic [39:0]   home_write_address [4] = '{4{40'h0}};
  logic          hold_all_done   [4] = '{4{1'b0}};
  logic          hold_block      [4] = '{4{1'b0}};
  logic          hold_beat_credits [4] = '{4{1'b0}};
  logic [39:0]   hold_address    [4] = '{4{40'h0}};
  logic          preload_valid   [4] = '{4{1'b0}};
  logic [39:0]   preload_address [4] = '{4{40'h0}};
  block_t        preload_data    [4] = '{4{2048'h0}};
  logic          written_valid   [4];
  logic [39:0]   written_address [4];
  block_t        written_data    [4];
  logic          done_event      [4];
  logic [39:0]   done_address    [4];
  logic          request_event   [4];
  logic          request_kind    [4];
  logic [39:0]   request_address [4];
  int            reads_outstanding [4];
  int            max_read_latency  [4];
  int            max_done_latency  [4];

  for (genvar k = 0; k < 4; k++) begin : channel
    media_channel #(.CHANNEL(k)) media (
      .clk               (clk),
      .seed              (seed),
      .read_latency_max  (read_latency_max),
      .done_latency_max  (done_latency_max),
      .credit_percent    (credit_percent),
      .read_delay        (read_delay),
      .done_delay        (done_delay),
      .request_capacity  (request_capacity),
      .beat_capacity     (beat_capacity),
      .armed             (media_armed),
      .med_reset         (med_reset[k]),
      .req_valid         (med_req_valid[k]),
      .req_kind          (med_req_kind[k]),
      .req_addr          (med_req_addr[k]),
      .req_tag           (med_req_tag[k]),
      .req_credit        (med_req_credit[k]),
      .out_valid         (med_out_valid[k]),
      .out_addr          (med_out_addr[k]),
      .out_tag           (med_out_tag[k]),
      .out_last          (med_out_last[k]),
      .out_data          (med_out_data[k]),
      .out_credit        (med_out_credit[k]),
      .in_valid          (med_in_valid[k]),
      .in_kind           (med_in_kind[k]),
      .in_tag            (med_in_tag[k]),
      .in_last           (med_in_last[k]),
      .in_data           (med_in_data[k]),
      .in_credit         (med_in_credit[k]),
      .done_valid        (med_done_valid[k]),
      .done_tag          (med_done_tag[k]),
      .done_credit       (med_done_credit[k]),
      .hold_reads        (hold_reads[k]),
      .hold_marked       (hold_marked[k]),
      .home_write_valid  (home_write_valid[k]),
      .home_write_address(home_write_address[k]),
      .hold_all_done     (hold_all_done[k]),
      .hold_block        (hold_block[k]),
      .hold_address      (hold_address[k]),
      .hold_beat_credits (hold_beat_credits[k]),
      .preload_valid     (preload_valid[k]),
      .preload_address   (preload_address[k]),
      .preload_data      (preload_data[k]),
      .written_valid     (written_valid[k]),
      .written_address   (written_address[k]),
      .written_data      (written_data[k]),
      .done_event        (done_event[k]),
      .done_address      (done_address[k]),
      .request_event     (request_event[k]),
      .request_kind      (request_kind[k]),
      .request_address   (request_address[k]),
      .reads_outstanding (reads_outstanding[k]),
      .max_read_latency  (max_read_latency[k]),
      .max_done_latency  (max_done_latency[k])
    );
  end

  // register port
  logic        command_valid = 1'b0;
  logic        command_write = 1'b0;
  logic [9:0]  command_addr = '0;
  logic [31:0] command_wdata = '0;
  logic        command_started;
  logic        command_done;
  logic        command_aborted;
  logic [31:0] command_rdata;
  logic        command_error;

  register_driver registers (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_addr    (command_addr),
    .command_wdata   (command_wdata),
    .command_started (command_started),
    .command_done    (command_done),
    .command_aborted (command_aborted),
    .command_rdata   (command_rdata),
    .command_error   (command_error)
  );

  longint cycle = 0;
  int next_line [4] = '{0, 0, 0, 0};
  int home_version [address_t];

  // record sizes of 16 to 48 bytes, each once in every group of five
  int size_group [4][5];
  int size_index [4] = '{5, 5, 5, 5};

  // write, hint and commit queues

  typedef struct packed {
    logic [1:0] lanes;
    logic [79:0] addr;
    logic [9:0] txn;
    logic [1023:0] data;
    int hint_id;
    int lead;
    longint not_before;
  } write_beat_t;

  typedef struct packed {
    logic [1:0] lanes;
    logic [79:0] addr;
    int after_writes;
    longint not_before;
  } hint_beat_t;

  typedef struct packed {
    logic [4:0] txn;
    int after_writes;
    longint not_before;
  } commit_request_t;

  write_beat_t write_queue [$];
  hint_beat_t hint_queue [$];
  commit_request_t commit_queue [$];
  int hints_pushed = 0;
  int write_beats_accepted = 0;
  int write_beats_pushed = 0;
  int write_beats_taken = 0;
  int hint_beats_taken = 0;
  int commits_pushed = 0;
  int commits_taken = 0;
  longint hint_accept_cycle [int];
  int rp_ready_percent = 100;
  bit write_held;
  bit commit_held;
  bit commit_go;

  // scoreboard state

  typedef struct packed {
    record_t record;
    logic [4:0] txn;
    int epoch;
    logic [23:0] seq;
    logic [23:0] seq_counted;
    logic [23:0] seq_every;
    address_t address;
    line_t data;
    int version;
  } expected_line_t;

  typedef struct packed {
    logic [4:0] txn;
    int epoch;
    logic [3:0] mask;
    logic [23:0] seq;
    logic [23:0] seq_counted;
    logic [23:0] seq_every;
  } expected_marker_t;

  // the interface leaves open whether commits take numbers from the line counter, so three readings are kept
  // until a record tells them apart
  typedef enum int {NUMBERING_OPEN, NUMBERING_LINES, NUMBERING_MARKERS, NUMBERING_COMMITS} numbering_t;

  typedef struct packed {
    logic [255:0] data;
    logic [39:0] address;
    logic half;
    logic commit;
    logic [4:0] txn;
    logic [23:0] seq;
  } replay_beat_t;

  typedef struct packed {
    address_t address;
    logic kind;
    longint when;
  } request_seen_t;

  typedef enum int {PORT_CLOSED, PORT_OPENING, PORT_OPEN, PORT_CLOSING} port_state_t;

  typedef struct packed {
    address_t address;
    int beat;
  } written_line_t;

  typedef struct packed {
    int first_beat;
    int second_beat;
    int second_hint;
  } rewrite_t;

  port_state_t port_state = PORT_CLOSED;

  // core reset as the documents give it, stepped at every clk edge
  bit rst_n_fell = 1'b0;
  bit in_reset = 1'b1;
  int reset_edge = 0;
  int pin_low_edges = 0;
  int pin_high_run = 0;
  int core_reset_length = 0;
  bit [2:0] spine_reset_model = '0;
  bit slice_pin_model = 1'b0;
  bit med_reset_model = 1'b1;
  bit [2:0] spine_reset_late = '0;
  bit slice_pin_late = 1'b0;
  bit med_reset_late = 1'b1;
  bit med_reset_rose = 1'b0;
  bit med_reset_fell = 1'b0;
  int model_edges = 0;

  logic [23:0] seq_counter = '0;
  logic [23:0] seq_shared = '0;
  logic [23:0] seq_every = '0;
  numbering_t numbering = NUMBERING_OPEN;
  longint lines_accepted = 0;
  longint words_accepted = 0;
  longint line_taken_cycle = -1;

  // transactions
  int txn_epoch [32];
  bit txn_open [32];
  logic [3:0] txn_mask [32];
  bit commit_pending [32];
  int commit_epoch [32];
  longint commit_accept_cycle [32];
  longint durable_cycle [32];
  longint ack_deadline [32];
  longint late_line_cycle [32];
  longint last_ack_cycle [32];
  longint last_commit_latency [32];
  longint last_durable_latency [32];
  int undurable [longint];
  int lines_expected [longint];
  int lines_matched [longint];
  longint max_report [longint];
  longint protocol_errors_expected = 0;

  // slice logs
  bit configured [4] = '{4{1'b0}};
  int programmed_tail [4];
  int resume_tail [4];
  bit session_active [4];
  longint log_base [4];
  int log_blocks [4];
  int session_start [4];
  int oldest [4];
  longint frontier [4];
  longint report_free [4];
  block_t block_written [4][longint];
  bit block_done [4][longint];
  longint done_cycle_of [4][longint];
  longint address_sequence [4][logic [39:0]];
  block_t media_image [4][logic [39:0]];
  log_parser parsers [4];
  expected_line_t expected_lines [4][$];
  expected_marker_t expected_markers [4][$];
  longint lines_logged_expected [4];
  longint words_logged_expected [4];
  longint blocks_written_count [4];
  longint last_block_write_cycle [4];
  bit header_blocks [4][int];
  longint record_start_block [4][address_t];
  longint record_end_block [4][address_t];
  request_seen_t requests_seen [4][$];

  // replay
  replay_beat_t replay_expected [4][$];
  bit replay_malformed [4];
  int replay_hints_left [4];
  bit half_open = 1'b0;
  logic [63:0] half_key;
  bit rp_hold = 1'b0;
  logic [326:0] rp_held;
  longint replay_beats_seen = 0;

  // lines written again, from each slice's latest lines
  written_line_t slice_history [4][$];
  rewrite_t rewrites [$];

  // Lines written again and again: while hot_lines is set, every fourth line of a slice is one of two lines of
  // that slice, taken in turn, so each is written every eighth line of its slice.
  bit hot_lines = 1'b0;
  address_t hot_line [4][2];
  bit hot_line_set [4][2];
  int hot_line_beat [4][2];
  int slice_lines [4];
  longint write_accept_cycle [int];

  // hint leads in the rate windows, in write beats
  int hint_of_beat [int];
  int hint_accept_beats [int];

  // background traffic
  bit traffic_on = 1'b0;
  int traffic_txn_base = 0;

  // register port during a core reset
  int core_reset_register_cycles = 0;
  logic previous_ack = 1'b0;

  // handshake outputs held low from the first edge of their own domain's reset
  bit core_outputs_strict = 1'b0;
  bit register_outputs_strict = 1'b0;
  bit reg_rst_n_fell = 1'b0;

  // replay beats that follow an early MODE write
  bit exit_watch = 1'b0;
  int exit_beats = 0;
  int exit_beat_bound = 0;

  // replay expectations taken at the first block read, and the counterexample cases
  bit replay_lazy = 1'b0;
  int lazy_start [4];
  int lazy_count [4];
  longint case_start;
  int first_block [4];
  longint first_block_read [4];

  // write port statistics
  int ready_low_run = 0;
  int ready_low_longest = 0;
  longint port_idle_cycles = 0;
  longint port_stall_cycles = 0;
  longint hint_stall_cycles = 0;

  class bench;

    function void fail(string message);
      $display("BENCH FAIL");
      $error("%s, cycle %0d: %s", test_name, cycle, message);
    endfunction

    // the state is stepped here rather than through an inout argument, which Verilator does not copy back
    // from a package function called in this scope
    function word_t random_word();
      bench_random = bench_random + 64'h9E3779B97F4A7C15;
      return mix64(bench_random);
    endfunction

    function int below(int limit);
      word_t value;
      value = random_word();
      return int'(value[31:0] % limit);
    endfunction

    function logic [9:0] slice_register(input int k, input int offset);
      return 10'(256 + 64 * k + offset);
    endfunction

    function int wrap(longint value, int modulus);
      longint result;
      result = value % modulus;
      if (result < 0)
        result += modulus;
      return int'(result);
    endfunction

    function int version_of(address_t address);
      return home_version.exists(address) ? home_version[address] : 0;
    endfunction

    function line_t home_of(address_t address);
      return home_line(address, home_seed(seed, version_of(address)));
    endfunction

    // a fresh line address owned by slice k
    function address_t fresh_line(int k);
      address_t address;
      address = (40'(32'h0002_0000 + next_line[k] * 7) << 2) | 40'(k);
      next_line[k]++;
      return address;
    endfunction

    // a new line whose record against the home copy is exactly the given number of words
    function line_t make_line(address_t address, int words);
      line_t home;
      line_t delta;
      int low;
      int high;
      int count;
      int total;
      int kept [8];
      int order [8];
      int spare;
      int pick;
      int swap;
      record_t check;

      home = home_of(address);
      if (words <= 2)
        return home;
      low = 8 * (words - 3) + 1;
      high = 8 * (words - 2);
      do
        count = 1 + below(8);
      while (2 * count > high || 9 * count < low);
      if (low < 2 * count)
        low = 2 * count;
      if (high > 9 * count)
        high = 9 * count;
      total = low + below(high - low + 1);

      // spread the kept bytes over the chosen words
      for (int i = 0; i < 8; i++) begin
        order[i] = i;
        kept[i] = 0;
      end
      for (int i = 7; i > 0; i--) begin
        pick = below(i + 1);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < count; i++)
        kept[order[i]] = 1;
      spare = total - 2 * count;
      while (spare > 0) begin
        pick = order[below(count)];
        if (kept[pick] < 8) begin
          kept[pick]++;
          spare--;
        end
      end

      delta = '0;
      for (int i = 0; i < 8; i++)
        if (kept[i] != 0) begin
          word_t word;
          word = random_word();
          for (int b = kept[i]; b < 8; b++)
            word[8*b +: 8] = 8'h00;
          if (word[8*(kept[i]-1) +: 8] == 8'h00)
            word[8*(kept[i]-1) +: 8] = 8'h5A;
          delta[64*i +: 64] = word;
        end
      check = encode_line(address, 24'h0, 5'h0, home ^ delta, home);
      if (int'(check.length) != words)
        fail($sformatf("bench line maker gave %0d words for %0d", check.length, words));
      return home ^ delta;
    endfunction

    function int next_size(int k);
      int pick;
      int swap;
      if (size_index[k] == 5) begin
        for (int i = 0; i < 5; i++)
          size_group[k][i] = 2 + i;
        for (int i = 4; i > 0; i--) begin
          pick = below(i + 1);
          swap = size_group[k][i];
          size_group[k][i] = size_group[k][pick];
          size_group[k][pick] = swap;
        end
        size_index[k] = 0;
      end
      size_index[k]++;
      return size_group[k][size_index[k] - 1];
    endfunction

    function int push_hint(logic [1:0] lanes, address_t address0, address_t address1,
                                     int after_writes = -1, longint not_before = 0);
      hint_queue.push_back('{lanes: lanes, addr: {address1, address0}, after_writes: after_writes,
                             not_before: not_before});
      hints_pushed++;
      return hints_pushed - 1;
    endfunction

    function void push_write(logic [1:0] lanes, address_t address0, address_t address1,
                                       logic [4:0] txn0, logic [4:0] txn1, line_t data0, line_t data1,
                                       int hint_id = -1, int lead = 0, longint not_before = 0);
      write_queue.push_back('{lanes: lanes, addr: {address1, address0}, txn: {txn1, txn0}, data: {data1, data0},
                              hint_id: hint_id, lead: lead, not_before: not_before});
      write_beats_pushed++;
    endfunction

    function void push_commit(logic [4:0] txn, int after_writes = -1, longint not_before = 0);
      commit_queue.push_back('{txn: txn, after_writes: after_writes, not_before: not_before});
      commits_pushed++;
    endfunction

    // one hinted line, the write waiting until its hint has been taken for lead cycles
    function void send_line(address_t address, logic [4:0] txn, line_t data, int lead = 48,
                                      int window = 24);
      int id;
      id = push_hint(2'b01, address, '0, write_beats_pushed - window);
      push_write(2'b01, address, '0, txn, 5'h0, data, '0, id, lead);
    endfunction

    function bit write_eligible(write_beat_t beat);
      if (beat.not_before > cycle)
        return 1'b0;
      if (beat.hint_id < 0)
        return 1'b1;
      if (!hint_accept_cycle.exists(beat.hint_id))
        return 1'b0;
      return hint_accept_cycle[beat.hint_id] + beat.lead <= cycle;
    endfunction

    function longint key3(int t, int epoch, int k);
      return (longint'(epoch) * 32 + t) * 4 + k;
    endfunction

    function longint key2(int t, int epoch);
      return longint'(epoch) * 32 + t;
    endfunction

    function void add_count(ref int counts [longint], input longint key, input int amount);
      if (!counts.exists(key))
        counts[key] = 0;
      counts[key] += amount;
    endfunction

    function int get_count(ref int counts [longint], input longint key);
      return counts.exists(key) ? counts[key] : 0;
    endfunction

    function void clear_transactions();
      for (int t = 0; t < 32; t++) begin
        txn_epoch[t] = 0;
        txn_open[t] = 1'b0;
        txn_mask[t] = '0;
        commit_pending[t] = 1'b0;
        commit_epoch[t] = 0;
        durable_cycle[t] = -1;
        ack_deadline[t] = -1;
        late_line_cycle[t] = -1;
      end
      undurable.delete();
      lines_expected.delete();
      lines_matched.delete();
      max_report.delete();
    endfunction

    function void clear_slice(int k);
      session_active[k] = 1'b0;
      frontier[k] = 0;
      report_free[k] = 0;
      block_written[k].delete();
      block_done[k].delete();
      done_cycle_of[k].delete();
      address_sequence[k].delete();
      parsers[k] = new();
      header_blocks[k].delete();
      expected_lines[k].delete();
      expected_markers[k].delete();
      lines_logged_expected[k] = 0;
      words_logged_expected[k] = 0;
      replay_expected[k].delete();
      replay_malformed[k] = 1'b0;
    endfunction

    // a core reset drops every line, record and commit in flight
    function void core_reset_scoreboard();
      for (int k = 0; k < 4; k++) begin
        resume_tail[k] = wrap(session_start[k] + frontier[k], log_blocks[k]);
        clear_slice(k);
      end
      clear_transactions();
      seq_counter = '0;
      seq_shared = '0;
      seq_every = '0;
      protocol_errors_expected = 0;
      port_state = PORT_CLOSED;
      half_open = 1'b0;
      rp_hold = 1'b0;
    endfunction

    function void begin_session(int k);
      session_active[k] = 1'b1;
      frontier[k] = 0;
      report_free[k] = 0;
      parsers[k] = new();
      header_blocks[k].delete();
      block_written[k].delete();
      block_done[k].delete();
      address_sequence[k].delete();
    endfunction

    // the reference model against a record worked by hand and a round trip through blocks
    function void reference_self_test();
      line_t home;
      line_t line;
      line_t delta;
      record_t record;
      decoded_t decoded;
      log_writer writer;
      log_parser parser;
      record_t sent [$];
      string why;

      home = home_line(40'h12345, 32'd7);
      line = home;
      line[63:0] ^= 64'hAB;
      line[64*3 +: 64] ^= 64'h00CC_DDEE;
      record = encode_line(40'h12345, 24'h7, 5'd5, line, home);
      if (record.length != 3 || record.words[63:0] != 64'h0003_0900_0001_2345
          || record.words[127:64] != 64'h0500_0007 || record.words[191:128] != 64'h0000_CCDD_EEAB_2200)
        fail($sformatf("reference encoder: %s", describe(record)));
      record = encode_marker(4'hA, 24'h10, 5'd3);
      if (record.words[63:0] != 64'h0012_0000_0000_000A || record.words[127:64] != 64'h0300_0010)
        fail($sformatf("reference marker: %s", describe(record)));

      writer = new();
      for (int i = 0; i < 200; i++) begin
        home = home_line(40'(i), seed);
        delta = '0;
        for (int w = 0; w < 8; w++)
          if (below(3) != 0)
            delta[64*w +: 64] = random_word() >> (8 * below(8));
        record = encode_line(40'(i), 24'(i), 5'(i), home ^ delta, home);
        why = decode_record(record, home, decoded);
        if (why != "" || decoded.new_line != (home ^ delta))
          fail($sformatf("reference round trip of line %0d (%s): %s", i, why, describe(record)));
        sent.push_back(record);
        writer.add_record(record);
        if (below(40) == 0)
          writer.close_block();
      end
      writer.close_block();
      parser = new();
      for (int b = 0; b < writer.block_count(); b++)
        parser.add_block(writer.block(b));
      if (parser.error != "" || parser.records.size() != sent.size())
        fail($sformatf("reference parser: %s, %0d records of %0d", parser.error, parser.records.size(), sent.size()));
      for (int i = 0; i < sent.size(); i++)
        if (parser.records[i] != sent[i])
          fail($sformatf("reference parser: record %0d differs", i));
    endfunction

    function string med_reset_expected();
      if (med_reset_model)
        return "1";
      if (!med_reset_late)
        return "0";
      return "the same in every slice";
    endfunction

    function string reset_progress();
      if (in_reset)
        return "core still in reset";
      return $sformatf("core in reset for at least %0d edges", core_reset_length);
    endfunction

    // the core domain's handshake outputs that are high, with the transfers that they would complete
    function string handshake_outputs();
      string text;
      text = "high:";
      if (wr_ready)
        text = {text, " wr_ready"};
      if (wr_ready && wr_valid)
        text = {text, " with a beat offered"};
      if (wr_hint_ready)
        text = {text, " wr_hint_ready"};
      if (wr_hint_ready && wr_hint_valid)
        text = {text, " with a hint offered"};
      if (cm_req_ready)
        text = {text, " cm_req_ready"};
      if (cm_req_ready && cm_req_valid)
        text = {text, " with a commit offered"};
      if (cm_ack_valid)
        text = {text, $sformatf(" cm_ack_valid with mask %h", cm_ack_mask)};
      if (rp_valid)
        text = {text, " rp_valid"};
      if (rp_valid && rp_ready)
        text = {text, " with rp_ready"};
      return text;
    endfunction

    function string describe(record_t record);
      string text;
      text = $sformatf("address %h seq %h txn %0d length %0d tags %b commit %b:", record.words[39:0],
                       record.words[87:64], record.words[92:88], record.length, record.words[47:40], record.words[52]);
      for (int i = 0; i < int'(record.length); i++)
        text = {text, $sformatf(" %h", record.words[64*i +: 64])};
      return text;
    endfunction

    // the first record that tells the readings apart fixes the one used for the rest of the run
    function void check_numbering(logic [23:0] seen, logic [23:0] lines, logic [23:0] markers, logic [23:0] commits,
                                  string what);
      bit fits [4];
      int count;
      fits[NUMBERING_LINES] = seen == lines;
      fits[NUMBERING_MARKERS] = seen == markers;
      fits[NUMBERING_COMMITS] = seen == commits;
      if (numbering == NUMBERING_OPEN) begin
        count = int'(fits[NUMBERING_LINES]) + int'(fits[NUMBERING_MARKERS]) + int'(fits[NUMBERING_COMMITS]);
        if (count == 0)
          fail($sformatf("%s has seq %h, expected %h (lines alone), %h (and commits with markers) or %h (and every commit)",
                         what, seen, lines, markers, commits));
        if (count == 1) begin
          numbering = fits[NUMBERING_LINES] ? NUMBERING_LINES : fits[NUMBERING_MARKERS] ? NUMBERING_MARKERS
                                                                                        : NUMBERING_COMMITS;
          if (numbering == NUMBERING_LINES)
            $display("sequence numbers: lines alone");
          else if (numbering == NUMBERING_MARKERS)
            $display("sequence numbers: lines and commits with markers");
          else
            $display("sequence numbers: lines and every commit");
        end
      end else if (!fits[numbering]) begin
        fail($sformatf("%s has seq %h, expected %h under the numbering seen so far", what, seen,
                       numbering == NUMBERING_LINES ? lines : numbering == NUMBERING_MARKERS ? markers : commits));
      end
    endfunction

    // lines taken while the commit is pending hold its acknowledgement back too
    function void check_commit_durable(int t);
      longint report;
      if (!commit_pending[t] || durable_cycle[t] >= 0)
        return;
      report = cycle;
      for (int e = commit_epoch[t]; e <= txn_epoch[t]; e++) begin
        for (int k = 0; k < 4; k++)
          if (get_count(undurable, key3(t, e, k)) != 0)
            return;
        if (max_report.exists(key2(t, e)) && max_report[key2(t, e)] > report)
          report = max_report[key2(t, e)];
      end
      durable_cycle[t] = cycle;
      ack_deadline[t] = report + ACK_BOUND;
    endfunction

    // a record made durable, matched against the slice's predicted sequence
    function void match_record(int k, record_t record, longint start_block, longint end_block);
      word_t header;
      expected_line_t line;
      expected_marker_t marker;
      decoded_t decoded;
      string why;
      int found;
      longint report_time;
      int t;
      int e;

      header = record.words[63:0];
      report_time = cycle + REPORT_ALLOWANCE;
      if (report_free[k] > report_time)
        report_time = report_free[k];
      report_free[k] = report_time + 1;

      if (header[52]) begin
        why = decode_record(record, '0, decoded);
        if (why != "")
          fail($sformatf("slice %0d: malformed commit marker in block %0d: %s", k, end_block, why));
        found = -1;
        for (int i = 0; i < expected_markers[k].size(); i++)
          if (expected_markers[k][i].txn == decoded.txn) begin
            found = i;
            break;
          end
        if (found < 0)
          fail($sformatf("slice %0d: commit marker of transaction %0d (seq %h) that no commit asked for", k,
                         decoded.txn, decoded.seq));
        marker = expected_markers[k][found];
        expected_markers[k].delete(found);
        t = int'(marker.txn);
        e = marker.epoch;
        if (decoded.mask != marker.mask)
          fail($sformatf("slice %0d: marker of transaction %0d has slice mask %b, expected %b", k, t, decoded.mask,
                         marker.mask));
        check_numbering(decoded.seq, marker.seq, marker.seq_counted, marker.seq_every,
                        $sformatf("slice %0d: marker of transaction %0d", k, t));
        if (get_count(lines_matched, key3(t, e, k)) != get_count(lines_expected, key3(t, e, k)))
          fail($sformatf("slice %0d: marker of transaction %0d precedes %0d of its lines in the log", k, t,
                         get_count(lines_expected, key3(t, e, k)) - get_count(lines_matched, key3(t, e, k))));
        add_count(undurable, key3(t, e, k), -1);
        note_report(t, e, report_time);
      end else begin
        if (expected_lines[k].size() == 0)
          fail($sformatf("slice %0d: record for line %h seq %h in block %0d with no line taken for it", k,
                         header[39:0], record.words[87:64], end_block));
        line = expected_lines[k].pop_front();
        check_numbering(record.words[87:64], line.seq, line.seq_counted, line.seq_every,
                        $sformatf("slice %0d: line %h", k, line.address));
        line.record.words[87:64] = record.words[87:64];
        if (record != line.record)
          fail($sformatf("slice %0d block %0d: record differs, expected %s, got %s", k, end_block,
                         describe(line.record), describe(record)));
        why = decode_record(record, home_line(line.address, home_seed(seed, line.version)), decoded);
        if (why != "" || decoded.new_line != line.data)
          fail($sformatf("slice %0d: record of seq %h does not decode to its line: %s", k, line.seq, why));
        t = int'(line.txn);
        e = line.epoch;
        add_count(lines_matched, key3(t, e, k), 1);
        add_count(undurable, key3(t, e, k), -1);
        record_start_block[k][line.address] = start_block;
        record_end_block[k][line.address] = end_block;
        note_report(t, e, report_time);
      end
    endfunction

    // Called from each branch of match_record: with the update after that if-else, Verilator 5.046 read t and e
    // there as their initial zero, so the latest report of a commit was lost and its deadline came early.
    function void note_report(int t, int e, longint report_time);
      if (!max_report.exists(key2(t, e)) || max_report[key2(t, e)] < report_time)
        max_report[key2(t, e)] = report_time;
      check_commit_durable(t);
    endfunction

    function void block_written_event(int k, logic [39:0] address, block_t data);
      longint index;
      longint block_number;
      media_image[k][address] = data;
      last_block_write_cycle[k] = cycle;
      blocks_written_count[k]++;
      if (!session_active[k])
        fail($sformatf("slice %0d wrote block %h while it was not logging", k, address));
      if (address[1:0] != 2'b00)
        fail($sformatf("slice %0d wrote a block at line address %h, not a block boundary", k, address));
      index = longint'(address >> 2) - log_base[k];
      if (index < 0 || index >= log_blocks[k])
        fail($sformatf("slice %0d wrote block %h outside its log region", k, address));
      if (int'(index) == wrap(oldest[k] - 1, log_blocks[k]))
        fail($sformatf("slice %0d wrote block %0d, the block before OLDEST (%0d)", k, index, oldest[k]));
      block_number = frontier[k] + wrap(index - session_start[k] - frontier[k], log_blocks[k]);
      if (block_written[k].exists(block_number))
        fail($sformatf("slice %0d wrote block %0d twice", k, index));
      block_written[k][block_number] = data;
      address_sequence[k][address] = block_number;
    endfunction

    function void block_done_event(int k, logic [39:0] address);
      longint block_number;
      if (!address_sequence[k].exists(address))
        fail($sformatf("channel %0d: write-done for block %h that the bench did not see written", k, address));
      block_number = address_sequence[k][address];
      address_sequence[k].delete(address);
      block_done[k][block_number] = 1'b1;
      done_cycle_of[k][block_number] = cycle;
      while (block_done[k].exists(frontier[k])) begin
        if (!parsers[k].busy() && block_written[k][frontier[k]][63:0] != 0)
          header_blocks[k][wrap(session_start[k] + frontier[k], log_blocks[k])] = 1'b1;
        parsers[k].add_block(block_written[k][frontier[k]]);
        if (parsers[k].error != "")
          fail($sformatf("slice %0d block %0d: %s", k, wrap(session_start[k] + frontier[k], log_blocks[k]),
                         parsers[k].error));
        while (parsers[k].records.size() != 0)
          match_record(k, parsers[k].records.pop_front(), longint'(parsers[k].starts.pop_front()), frontier[k]);
        block_done[k].delete(frontier[k]);
        block_written[k].delete(frontier[k]);
        frontier[k]++;
      end
    endfunction

    function void accept_lines();
      address_t address;
      logic [4:0] txn;
      line_t data;
      int k;
      expected_line_t line;
      for (int lane = 0; lane < 2; lane++)
        if (wr_lane_valid[lane]) begin
          address = wr_addr[40*lane +: 40];
          txn = wr_txn[5*lane +: 5];
          data = wr_data[512*lane +: 512];
          k = int'(address[1:0]);
          if (commit_pending[txn]) begin
            protocol_errors_expected++;
            durable_cycle[txn] = -1;
            ack_deadline[txn] = -1;
            late_line_cycle[txn] = cycle;
          end
          line.version = version_of(address);
          line.record = encode_line(address, seq_counter, txn, data, home_of(address));
          line.txn = txn;
          line.epoch = txn_epoch[txn];
          line.seq = seq_counter;
        line.seq_counted = seq_shared;
        line.seq_every = seq_every;
          line.address = address;
          line.data = data;
          expected_lines[k].push_back(line);
          txn_open[txn] = 1'b1;
          txn_mask[txn][k] = 1'b1;
          add_count(undurable, key3(txn, line.epoch, k), 1);
          add_count(lines_expected, key3(txn, line.epoch, k), 1);
          lines_logged_expected[k]++;
          words_logged_expected[k] += longint'(line.record.length);
          words_accepted += longint'(line.record.length);
          line_taken_cycle = cycle;
          seq_counter++;
          seq_shared++;
          seq_every++;
          lines_accepted++;
        end
    endfunction

    function void accept_commit();
      int t;
      t = int'(cm_req_txn);
      if (commit_pending[t])
        fail($sformatf("commit of transaction %0d taken while a commit of it is pending", t));
      commit_pending[t] = 1'b1;
      commit_epoch[t] = txn_epoch[t];
      commit_accept_cycle[t] = cycle;
      durable_cycle[t] = -1;
      ack_deadline[t] = -1;
      if (txn_mask[t] == 0) begin
        durable_cycle[t] = cycle;
        ack_deadline[t] = cycle + ACK_BOUND;
      end else begin
        for (int k = 0; k < 4; k++)
          if (txn_mask[t][k]) begin
            expected_markers[k].push_back('{txn: 5'(t), epoch: txn_epoch[t], mask: txn_mask[t], seq: seq_counter,
                                            seq_counted: seq_shared, seq_every: seq_every});
            add_count(undurable, key3(t, txn_epoch[t], k), 1);
            words_logged_expected[k] += 2;
          end
      end
      if (txn_mask[t] != 0)
        seq_shared++;
      seq_every++;
      txn_epoch[t]++;
      txn_mask[t] = '0;
    endfunction

    function void accept_acks();
      bit late_window;
      if (cm_ack_valid !== (cm_ack_mask != 0))
        fail($sformatf("cm_ack_valid %b with cm_ack_mask %h", cm_ack_valid, cm_ack_mask));
      for (int t = 0; t < 32; t++)
        if (cm_ack_mask[t]) begin
          // a late line taken up to 3 cycles before the acknowledgement may not be counted yet, which the interface
          // allows, since it belongs to the next commit
          late_window = late_line_cycle[t] >= 0 && cycle - late_line_cycle[t] <= 3;
          if (!commit_pending[t])
            fail($sformatf("acknowledge of transaction %0d with no commit pending", t));
          for (int e = commit_epoch[t]; e <= txn_epoch[t]; e++)
            for (int k = 0; k < 4; k++)
              if (get_count(undurable, key3(t, e, k)) != 0 && !(late_window && e > commit_epoch[t]))
                fail($sformatf("transaction %0d acknowledged while slice %0d has %0d of its records not durable", t,
                               k, get_count(undurable, key3(t, e, k))));
          if (durable_cycle[t] < 0 && !late_window)
            fail($sformatf("transaction %0d acknowledged before it was durable", t));
          late_line_cycle[t] = -1;
          last_ack_cycle[t] = cycle;
          last_commit_latency[t] = cycle - commit_accept_cycle[t];
          last_durable_latency[t] = cycle - durable_cycle[t];
          commit_pending[t] = 1'b0;
          txn_open[t] = txn_mask[t] != 0;
        end
    endfunction

    function void accept_replay_beat();
      int k;
      replay_beat_t beat;
      k = int'(rp_addr[1:0]);
      replay_beats_seen++;
      if (replay_expected[k].size() == 0)
        fail($sformatf("replay beat from slice %0d (address %h seq %h commit %b) beyond its log", k, rp_addr, rp_seq,
                       rp_commit));
      beat = replay_expected[k].pop_front();
      if (rp_data != beat.data || rp_addr != beat.address || rp_half != beat.half || rp_commit != beat.commit
          || rp_txn != beat.txn || rp_seq != beat.seq)
        fail($sformatf("replay beat of slice %0d differs: expected address %h half %b commit %b txn %0d seq %h, got %s",
                       k, beat.address, beat.half, beat.commit, beat.txn, beat.seq,
                       $sformatf("address %h half %b commit %b txn %0d seq %h, data %s", rp_addr, rp_half, rp_commit,
                                 rp_txn, rp_seq, rp_data == beat.data ? "equal" : "differs")));
      if (half_open && (rp_commit || rp_half != 1'b1 || {rp_addr[23:0], rp_seq} != 48'(half_key)))
        fail("the two halves of a replayed line are not consecutive beats");
      if (exit_watch) begin
        exit_beats++;
        if (exit_beats > exit_beat_bound)
          fail($sformatf("replay beat %0d after MODE was written to 0 and rp_ready released, at most %0d may follow",
                         exit_beats, exit_beat_bound));
      end
      half_open = !rp_commit && rp_half == 1'b0;
      half_key = {16'h0, rp_addr[23:0], rp_seq};
    endfunction

    // register accesses
    task register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                   output logic [31:0] rdata, output logic error);
      longint started;
      @(posedge reg_clk);
      if (write && address == REG_MODE && data[1:0] != 2'd1 && port_state == PORT_OPEN)
        port_state = PORT_CLOSING;
      if (write && address == REG_MODE && data[1:0] == 2'd1 && port_state == PORT_CLOSED)
        port_state = PORT_OPENING;
      command_write <= write;
      command_addr <= address;
      command_wdata <= data;
      command_valid <= 1'b1;
      do
        @(posedge reg_clk);
      while (!command_started);
      command_valid <= 1'b0;
      started = cycle;
      do
        @(posedge reg_clk);
      while (!command_done && !command_aborted);
      if (command_aborted)
        fail($sformatf("register access to %h withdrawn by a reset the test did not plan", address));
      rdata = command_rdata;
      error = command_error;
      if (write && rdata != 0)
        fail($sformatf("reg_rdata is %h for a write, expected zero", rdata));
      if (write && address == REG_MODE) begin
        if (port_state == PORT_CLOSING)
          port_state = PORT_CLOSED;
        if (port_state == PORT_OPENING)
          port_state = error ? PORT_CLOSED : PORT_OPEN;
      end
    endtask

    task register_write(input logic [9:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
      logic [31:0] rdata;
      logic error;
      register_access(1'b1, address, data, rdata, error);
      if (error !== expect_error)
        fail($sformatf("write of %h to register %h gave reg_error %b, expected %b", data, address, error,
                       expect_error));
    endtask

    task register_read(input logic [9:0] address, output logic [31:0] data);
      logic error;
      register_access(1'b0, address, '0, data, error);
      if (error)
        fail($sformatf("read of register %h gave reg_error", address));
    endtask

    task register_check(input logic [9:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
      logic [31:0] data;
      register_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h %s reads %h, expected %h (mask %h)", address, what, data, expected, mask));
    endtask

    task register_error_read(input logic [9:0] address);
      logic [31:0] rdata;
      logic error;
      register_access(1'b0, address, '0, rdata, error);
      if (!error)
        fail($sformatf("read of undecoded address %h gave no reg_error", address));
    endtask

    // common sequences

    // counted at the drivers' handshakes, so a beat on its way from the queue to the port is never missed
    task wait_writes();
      while (write_beats_taken < write_beats_pushed)
        @(posedge clk);
    endtask

    task wait_hints();
      while (hint_beats_taken < hints_pushed)
        @(posedge clk);
    endtask

    task wait_commits();
      while (commits_taken < commits_pushed)
        @(posedge clk);
    endtask
    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_registers(input int count);
      repeat (count) @(posedge reg_clk);
    endtask

    // Both resets fall after time 0, because a signal that starts low gives no edge to the synchronizers'
    // asynchronous clear, and from a random start the first clk edge would see them released.
    task power_on();
      #0.1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      wait_cycles(10);
      media_armed = 1'b1;
      wait_cycles(20);
      #0.3 reg_rst_n = 1'b1;
      wait_cycles(3);
      #0.2 rst_n = 1'b1;
      wait_cycles(4);
    endtask

    task configure_slice(input int k, input longint base, input int blocks, input int tail, input int old);
      register_write(slice_register(k, LOG_BASE), 32'(base));
      register_write(slice_register(k, LOG_BLOCKS), 32'(blocks));
      register_write(slice_register(k, TAIL), 32'(tail));
      oldest[k] = old;
      register_write(slice_register(k, OLDEST), 32'(old));
      log_base[k] = base;
      log_blocks[k] = blocks;
      programmed_tail[k] = tail;
      configured[k] = 1'b1;
    endtask

    task set_mode(input int mode);
      logic [31:0] data;
      if (mode == 1)
        for (int k = 0; k < 4; k++) begin
          session_start[k] = configured[k] ? programmed_tail[k] : wrap(session_start[k] + frontier[k], log_blocks[k]);
          configured[k] = 1'b0;
          begin_session(k);
        end
      register_write(REG_MODE, 32'(mode));
      for (int i = 0; i < 400; i++) begin
        register_read(REG_MODE, data);
        if (data[1:0] != 2'(mode))
          fail($sformatf("MODE reads requested mode %0d after a write of %0d", data[1:0], mode));
        if (data[5:4] == 2'(mode) && !data[8])
          break;
        if (i == 399)
          fail($sformatf("engine did not reach mode %0d (MODE reads %h)", mode, data));
      end
      if (mode != 1)
        for (int k = 0; k < 4; k++)
          session_active[k] = 1'b0;
    endtask

    // program four slices and open the port, with a beat offered from the first cycle after reset
    task start_logging(input int blocks = 512, input int flush_timeout = -1, input int hint_timeout = -1);
      address_t early;
      int accepted;
      accepted = write_beats_accepted;
      early = fresh_line(1);
      push_write(2'b01, early, '0, 5'd31, 5'd0, make_line(early, 4), '0);
      for (int k = 0; k < 4; k++) begin
        configure_slice(k, 64'h0100_0000 + 64'h0001_0000 * k, blocks, blocks - 3 - 5 * k, blocks - 3 - 5 * k);
        if (flush_timeout > 0)
          register_write(slice_register(k, FLUSH_TIMEOUT), 32'(flush_timeout));
        if (hint_timeout > 0)
          register_write(slice_register(k, HINT_TIMEOUT), 32'(hint_timeout));
      end
      if (write_beats_accepted != accepted)
        fail("a write beat was taken before the mode was set to logging");
      set_mode(1);
      push_commit(5'd31, write_beats_pushed);
    endtask

    function void commit_open_transactions();
      for (int t = 0; t < 32; t++)
        if ((txn_open[t] || txn_mask[t] != 0) && !commit_pending[t])
          push_commit(5'(t));
    endfunction

    function bit all_durable();
      for (int k = 0; k < 4; k++)
        if (expected_lines[k].size() != 0 || expected_markers[k].size() != 0 || parsers[k].busy())
          return 1'b0;
      for (int t = 0; t < 32; t++)
        if (commit_pending[t])
          return 1'b0;
      return write_beats_taken == write_beats_pushed && commits_taken == commits_pushed;
    endfunction

    task wait_durable(input int limit, input string what);
      for (int i = 0; i < limit && !all_durable(); i++)
        @(posedge clk);
      if (!all_durable()) begin
        for (int k = 0; k < 4; k++)
          $display("slice %0d: %0d lines and %0d markers not durable, frontier %0d", k, expected_lines[k].size(),
                   expected_markers[k].size(), frontier[k]);
        fail($sformatf("%s: records still not durable after %0d cycles", what, limit));
      end
    endtask

    // counters and pointers once everything is durable
    task check_slice_counters();
      for (int k = 0; k < 4; k++) begin
        register_check(slice_register(k, LINES_LOGGED), 32'(lines_logged_expected[k]), 32'hFFFF_FFFF, "LINES_LOGGED");
        register_check(slice_register(k, WORDS_LOGGED), 32'(words_logged_expected[k]), 32'hFFFF_FFFF, "WORDS_LOGGED");
        register_check(slice_register(k, DURABLE), 32'(wrap(session_start[k] + frontier[k], log_blocks[k])),
                       32'hFFFF_FFFF, "DURABLE");
        register_check(slice_register(k, TAIL), 32'(wrap(session_start[k] + frontier[k], log_blocks[k])),
                       32'hFFFF_FFFF, "TAIL");
      end
    endtask

    task drain_and_check(input int limit = 4000);
      wait_writes();
      wait_cycles(8);
      commit_open_transactions();
      wait_durable(limit, "drain");
      wait_cycles(20);
      check_slice_counters();
      register_check(REG_OPEN_TXNS, 32'h0, 32'hFFFF_FFFF, "OPEN_TXNS");
      register_check(REG_PROTOCOL_ERRORS, 32'(protocol_errors_expected), 32'hFFFF_FFFF, "PROTOCOL_ERRORS");
    endtask

    // expected replay output of one slice over a block range, from the bench's copy of the media
    function void expect_replay(int k, int start, int count);
      log_parser parser;
      decoded_t decoded;
      string why;
      logic [39:0] address;
      block_t data;
      record_t record;
      parser = new();
      replay_expected[k].delete();
      replay_malformed[k] = 1'b0;
      replay_hints_left[k] = 0;
      for (int i = 0; i < count && !replay_malformed[k]; i++) begin
        address = 40'((log_base[k] + wrap(start + i, log_blocks[k])) * 4);
        // both arms of a conditional this wide are evaluated in Verilator, and reading a missing key adds it
        if (media_image[k].exists(address))
          data = media_image[k][address];
        else
          data = '0;
        parser.add_block(data);
        while (parser.records.size() != 0 && !replay_malformed[k]) begin
          record = parser.records.pop_front();
          void'(parser.starts.pop_front());
          why = decode_record(record, home_of(record.words[39:0]), decoded);
          if (why != "") begin
            replay_malformed[k] = 1'b1;
            replay_hints_left[k] = int'(hint_sent(record.words[63:0]));
          end else if (decoded.commit) begin
            replay_expected[k].push_back('{data: 256'(decoded.mask), address: 40'(k), half: 1'b0, commit: 1'b1,
                                           txn: decoded.txn, seq: decoded.seq});
          end else begin
            replay_expected[k].push_back('{data: decoded.new_line[255:0], address: decoded.address, half: 1'b0,
                                           commit: 1'b0, txn: decoded.txn, seq: decoded.seq});
            replay_expected[k].push_back('{data: decoded.new_line[511:256], address: decoded.address, half: 1'b1,
                                           commit: 1'b0, txn: decoded.txn, seq: decoded.seq});
          end
        end
        if (parser.error != "")
          replay_malformed[k] = 1'b1;
      end

      // a record cut off by the end of the range has sent its hint once both header words were read
      if (!replay_malformed[k] && parser.pending.size() >= 2)
        replay_hints_left[k] = int'(hint_sent(parser.pending[0]));
    endfunction

    // The decoder sends a line record's hint on reading header word 1, so a record that fails only a later
    // check leaves that hint unclaimed in the old-line buffer.
    function bit hint_sent(word_t header);
      return !header[52] && !header[53] && header[51:48] >= 4'd2 && header[51:48] <= 4'(MAX_RECORD_WORDS);
    endfunction

    function string replay_progress();
      string text;
      text = $sformatf("%0d beats taken;", replay_beats_seen);
      for (int k = 0; k < 4; k++)
        text = {text, $sformatf(" slice %0d has %0d beats to come, %0d block reads,", k, replay_expected[k].size(),
                                block_reads_seen(k))};
      return text;
    endfunction

    function int block_reads_seen(int k);
      int count;
      count = 0;
      foreach (requests_seen[k][i])
        if (requests_seen[k][i].kind)
          count++;
      return count;
    endfunction

    // replay one range per slice and wait for every slice to finish it
    task run_replay(input int start [4], input int count [4], input int limit);
      logic [31:0] status;
      logic [31:0] live;
      logic [31:0] expired;
      logic [31:0] live_before [4];
      int done_slices;
      for (int k = 0; k < 4; k++) begin
        register_write(slice_register(k, REPLAY_START), 32'(start[k]));
        register_write(slice_register(k, REPLAY_BLOCKS), 32'(count[k]));
        register_write(slice_register(k, HINTS_EXPIRED), 32'd0);
        register_read(slice_register(k, HINTS_LIVE), live_before[k]);
        expect_replay(k, start[k], count[k]);
      end
      set_mode(2);
      for (int i = 0; i < limit; i++) begin
        wait_cycles(50);
        done_slices = 0;
        for (int k = 0; k < 4; k++) begin
          register_read(slice_register(k, SLICE_STATUS), status);
          if (replay_malformed[k] ? status[2] : status[1])
            done_slices++;
          if (status[2] && !replay_malformed[k])
            fail($sformatf("slice %0d reports a malformed record in a well-formed log", k));
        end
        if (done_slices == 4)
          break;
        if (i == limit - 1)
          fail($sformatf("replay did not finish: %s", replay_progress()));
      end
      wait_cycles(20);
      for (int k = 0; k < 4; k++)
        if (replay_expected[k].size() != 0)
          fail($sformatf("slice %0d replay finished with %0d beats missing", k, replay_expected[k].size()));

      // every record's hint is claimed by its own lookup, apart from one of a record that stopped the replay
      for (int k = 0; k < 4; k++)
        if (live_before[k] == 0) begin
          register_read(slice_register(k, HINTS_LIVE), live);
          register_read(slice_register(k, HINTS_EXPIRED), expired);
          if (live + expired != 32'(replay_hints_left[k]))
            fail($sformatf("slice %0d after replay: HINTS_LIVE %0d and HINTS_EXPIRED %0d, expected %0d hint left", k,
                           live, expired, replay_hints_left[k]));
        end
      set_mode(0);
    endtask

    task traffic(input int hinted_percent);
      int beat;
      int txn;
      int lane_slice;
      address_t address [2];
      line_t data [2];
      int id;
      beat = 0;
      while (traffic_on) begin
        if (write_queue.size() < 16) begin
          txn = traffic_txn_base + (beat / 32) % 12;
          lane_slice = below(4);
          for (int lane = 0; lane < 2; lane++) begin
            address[lane] = fresh_line((lane_slice + lane * (1 + below(3))) % 4);
            data[lane] = make_line(address[lane], 2 + below(7));
          end
          if (below(100) < hinted_percent) begin
            id = push_hint(2'b11, address[0], address[1], write_beats_taken - 8);
            push_write(2'b11, address[0], address[1], 5'(txn), 5'(txn), data[0], data[1], id, 40);
          end else begin
            push_write(2'b11, address[0], address[1], 5'(txn), 5'(txn), data[0], data[1]);
          end
          beat++;
          if (beat % 32 == 0)
            push_commit(5'(txn), write_beats_pushed, cycle + 4);
        end else begin
          @(posedge clk);
        end
      end
    endtask

    function void clear_rewrites();
      for (int k = 0; k < 4; k++) begin
        slice_history[k].delete();
        slice_lines[k] = 0;
        hot_line_set[k] = '{1'b0, 1'b0};
      end
      rewrites.delete();
    endfunction

    // A line of slice k for the rate runs, in the given share of lines a repeat of one of the slice's lines 4 to 40
    // of its lines back and otherwise a fresh line. The caller pushes the line's hint and write next, since the
    // repeat is noted by their numbers.
    function address_t workload_line(int k, int rewrite_percent);
      written_line_t earlier;
      address_t address;
      int size;
      int which;
      if (hot_lines) begin
        which = (slice_lines[k] / 4) % 2;
        slice_lines[k]++;
        if (slice_lines[k] % 4 != 0)
          return fresh_line(k);
        if (!hot_line_set[k][which]) begin
          hot_line[k][which] = fresh_line(k);
          hot_line_set[k][which] = 1'b1;
        end else begin
          rewrites.push_back('{first_beat: hot_line_beat[k][which], second_beat: write_beats_pushed,
                               second_hint: hints_pushed});
        end
        hot_line_beat[k][which] = write_beats_pushed;
        return hot_line[k][which];
      end
      size = slice_history[k].size();
      if (size >= REWRITE_FARTHEST && below(100) < rewrite_percent) begin
        earlier = slice_history[k][size - REWRITE_NEAREST - below(REWRITE_FARTHEST - REWRITE_NEAREST + 1)];
        address = earlier.address;
        rewrites.push_back('{first_beat: earlier.beat, second_beat: write_beats_pushed, second_hint: hints_pushed});
      end else begin
        address = fresh_line(k);
      end
      slice_history[k].push_back('{address: address, beat: write_beats_pushed});
      if (slice_history[k].size() > REWRITE_FARTHEST)
        void'(slice_history[k].pop_front());
      return address;
    endfunction

    // lines written again among the beats taken from first_beat up to end_beat
    function string rewrite_summary(int first_beat, int end_beat);
      int count;
      int early;
      count = 0;
      early = 0;
      foreach (rewrites[i])
        if (rewrites[i].second_beat >= first_beat && rewrites[i].second_beat < end_beat) begin
          count++;
          if (hint_accept_cycle.exists(rewrites[i].second_hint) && write_accept_cycle.exists(rewrites[i].first_beat)
              && hint_accept_cycle[rewrites[i].second_hint] < write_accept_cycle[rewrites[i].first_beat])
            early++;
        end
      return $sformatf("%0d lines written again, %0d of them hinted again before their first write", count, early);
    endfunction

    // throughput workload
    task test_workload();
      localparam int WARM_BEATS = 400;
      localparam int WINDOW_CYCLES = 2200;
      localparam int TOTAL_BEATS = 2900;
      localparam int LEAD_BEATS = 56;
      localparam int MIN_LEAD = 32;
      address_t address [2];
      line_t data [2];
      logic [4:0] txn;
      int id;
      longint window_start;
      longint lines_start;
      real start_ns;
      real rate;
      longint idle_start;
      longint stall_start;
      longint hint_stall_start;
      int beats_start;

      watchdog_cycles = 30000;
      power_on();
      start_logging(1024);
      clear_rewrites();
      for (int i = 0; i < TOTAL_BEATS; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          address[lane] = workload_line((2 * i + lane) % 4, REWRITE_PERCENT);
          data[lane] = make_line(address[lane], 2 + below(5));
        end
        txn = 5'((i / 64) % 16);
        id = push_hint(2'b11, address[0], address[1], i - LEAD_BEATS);
        push_write(2'b11, address[0], address[1], txn, txn, data[0], data[1], id, MIN_LEAD);
      end
      push_commit(5'd0, 100);
      push_commit(5'd1, 200);

      wait (write_beats_taken >= WARM_BEATS);
      window_start = cycle;
      lines_start = lines_accepted;
      idle_start = port_idle_cycles;
      stall_start = port_stall_cycles;
      hint_stall_start = hint_stall_cycles;
      beats_start = write_beats_taken;
      start_ns = $realtime;
      wait_cycles(WINDOW_CYCLES);
      if (write_queue.size() == 0)
        fail("workload ran out of beats inside the measuring window");
      rate = real'(lines_accepted - lines_start) / real'(cycle - window_start);
      $display("FIGURE write_lines_per_cycle %0.4f", rate);
      $display("workload: %s", rewrite_summary(beats_start, write_beats_taken));
      if (rate < MIN_LINES_PER_CYCLE)
        fail($sformatf("workload: %0.4f lines a cycle, below %0.2f", rate, MIN_LINES_PER_CYCLE));
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", $realtime);
      $display("workload: %0d lines in %0d cycles, write port not ready in %0d, nothing offered in %0d, %s %0d",
             lines_accepted - lines_start, cycle - window_start, port_stall_cycles - stall_start,
             port_idle_cycles - idle_start, "hint port not ready in", hint_stall_cycles - hint_stall_start);

      drain_and_check(6000);
      for (int k = 0; k < 4; k++) begin
        register_check(slice_register(k, HINTS_EXPIRED), 32'h0, 32'hFFFF_FFFF, "HINTS_EXPIRED");
        $display("channel %0d: longest read answer %0d cycles, longest write-done %0d cycles", k,
                 max_read_latency[k], max_done_latency[k]);
      end
      register_check(REG_STATUS, 32'h1, 32'h0000_FF01, "STATUS after drain");
    endtask

    // same-line orders
    task test_same_line();
      address_t line;
      line_t first;
      line_t second;
      int id;
      int start [4];
      int count [4];

      watchdog_cycles = 40000;
      credit_percent = 60;
      power_on();
      start_logging(256, -1, 2048);

      // H1 W1 H2 W2 with the fill between
      line = fresh_line(0);
      void'(push_hint(2'b01, line, '0));
      push_write(2'b01, line, '0, 5'd1, 5'd0, make_line(line, 5), '0, hints_pushed - 1, 60);
      void'(push_hint(2'b01, line, '0, write_beats_pushed));
      push_write(2'b01, line, '0, 5'd1, 5'd0, make_line(line, 7), '0, hints_pushed - 1, 3);
      wait_writes();
      wait_cycles(40);

      // H1 W1 H2 W2 in consecutive cycles
      line = fresh_line(1);
      void'(push_hint(2'b01, line, '0));
      push_write(2'b01, line, '0, 5'd2, 5'd0, make_line(line, 3), '0, hints_pushed - 1, 1);
      void'(push_hint(2'b01, line, '0));
      push_write(2'b01, line, '0, 5'd2, 5'd0, make_line(line, 11), '0, hints_pushed - 1, 1);
      wait_writes();
      wait_cycles(40);

      // H1 H2 W1 W2, back to back and with the fill between
      line = fresh_line(2);
      void'(push_hint(2'b01, line, '0));
      id = push_hint(2'b01, line, '0);
      push_write(2'b01, line, '0, 5'd3, 5'd0, make_line(line, 4), '0, id, 1);
      push_write(2'b01, line, '0, 5'd3, 5'd0, make_line(line, 6), '0, id, 1);
      line = fresh_line(2);
      void'(push_hint(2'b01, line, '0));
      id = push_hint(2'b01, line, '0, 0, cycle + 60);
      push_write(2'b01, line, '0, 5'd3, 5'd0, make_line(line, 2), '0, id, 0);
      push_write(2'b01, line, '0, 5'd3, 5'd0, make_line(line, 9), '0, id, 0);
      wait_writes();
      wait_cycles(40);

      // both lanes of one beat on one line, hinted on both lanes and not hinted
      line = fresh_line(3);
      first = make_line(line, 5);
      second = make_line(line, 8);
      id = push_hint(2'b11, line, line);
      push_write(2'b11, line, line, 5'd4, 5'd4, first, second, id, 50);
      line = fresh_line(0);
      push_write(2'b11, line, line, 5'd4, 5'd4, make_line(line, 3), make_line(line, 11));
      line = fresh_line(1);
      id = push_hint(2'b11, line, fresh_line(2));
      push_write(2'b11, line, line, 5'd5, 5'd5, make_line(line, 6), make_line(line, 2), id, 0);

      // four writes of one line between two hints, in one transaction
      line = fresh_line(2);
      id = push_hint(2'b01, line, '0);
      for (int i = 0; i < 4; i++)
        push_write(2'b01, line, '0, 5'd6, 5'd0, make_line(line, 3 + 2 * i), '0, id, 2 * i);
      void'(push_hint(2'b01, line, '0));
      drain_and_check();

      // replay the whole log of each slice
      for (int k = 0; k < 4; k++) begin
        start[k] = session_start[k];
        count[k] = int'(frontier[k]);
      end
      set_mode(0);
      run_replay(start, count, 60);
    endtask

    // commits completing together
    task hold_and_release(input logic [3:0] slices, input int quiet);
      longint last_write;
      do begin
        wait_cycles(quiet);
        last_write = 0;
        for (int k = 0; k < 4; k++)
          if (slices[k] && last_block_write_cycle[k] > last_write)
            last_write = last_block_write_cycle[k];
      end while (cycle - last_write < quiet);
      @(posedge clk);
      for (int k = 0; k < 4; k++)
        if (slices[k])
          hold_all_done[k] <= 1'b0;
    endtask

    task test_commit();
      longint alone [4];
      longint together [4];
      longint longest;
      address_t line;
      logic [3:0] all;
      int t;

      watchdog_cycles = 40000;
      power_on();
      start_logging(256, 65535);
      wait_durable(2000, "first commit");

      // one commit alone in each slice
      for (int k = 0; k < 4; k++) begin
        hold_all_done[k] <= 1'b1;
        line = fresh_line(k);
        send_line(line, 5'(k), make_line(line, 4), 40);
        push_commit(5'(k), write_beats_pushed, cycle + 60);
        wait_commits();
        hold_and_release(4'(1 << k), 40);
        wait (!commit_pending[k]);
        alone[k] = last_durable_latency[k];
        $display("commit alone in slice %0d: acknowledged %0d cycles after its last write-done", k, alone[k]);
        if (alone[k] > REPORT_ALLOWANCE + ACK_BOUND)
          fail($sformatf("slice %0d alone: acknowledge %0d cycles after write-done, bound %0d", k, alone[k],
                         REPORT_ALLOWANCE + ACK_BOUND));
      end

      // four transactions, one per slice, whose write-done arrive in one cycle
      for (int k = 0; k < 4; k++)
        hold_all_done[k] <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        line = fresh_line(k);
        send_line(line, 5'(4 + k), make_line(line, 4), 40);
      end
      for (int k = 0; k < 4; k++)
        push_commit(5'(4 + k), write_beats_pushed, cycle + 80);
      wait_commits();
      hold_and_release(4'hF, 40);
      wait (!commit_pending[4] && !commit_pending[5] && !commit_pending[6] && !commit_pending[7]);
      for (int k = 0; k < 4; k++) begin
        together[k] = last_durable_latency[4 + k];
        $display("commit together in slice %0d: acknowledged %0d cycles after its last write-done (cycle %0d)", k,
                 together[k], last_ack_cycle[4 + k]);
        if (together[k] > alone[k] + ACK_BOUND - 4 || together[k] > REPORT_ALLOWANCE + ACK_BOUND)
          fail($sformatf("slice %0d: four commits together took %0d cycles from write-done, one alone %0d", k,
                         together[k], alone[k]));
      end

      // one transaction over all four slices
      for (int k = 0; k < 4; k++)
        hold_all_done[k] <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        line = fresh_line(k);
        send_line(line, 5'd8, make_line(line, 3 + k), 40);
      end
      push_commit(5'd8, write_beats_pushed, cycle + 80);
      wait_commits();
      hold_and_release(4'hF, 40);
      wait (!commit_pending[8]);
      $display("commit over four slices: acknowledged %0d cycles after its last write-done", last_durable_latency[8]);
      longest = alone[0];
      for (int k = 1; k < 4; k++)
        if (alone[k] > longest)
          longest = alone[k];
      if (last_durable_latency[8] > longest + ACK_BOUND - 4)
        fail($sformatf("commit over four slices took %0d cycles from write-done", last_durable_latency[8]));

      // ten transactions completed by one write-done
      hold_all_done[1] <= 1'b1;
      for (int i = 0; i < 10; i++) begin
        line = fresh_line(1);
        send_line(line, 5'(10 + i), make_line(line, 2), 40);
      end
      for (int i = 0; i < 10; i++)
        push_commit(5'(10 + i), write_beats_pushed, cycle + 100);
      wait_commits();
      hold_and_release(4'h2, 40);
      for (int i = 0; i < 10; i++)
        wait (!commit_pending[10 + i]);
      for (int i = 0; i < 10; i++)
        $display("ten together: transaction %0d acknowledged %0d cycles after write-done", 10 + i,
                 last_durable_latency[10 + i]);

      // commits with no line are acknowledged at once, without markers
      for (t = 20; t < 24; t++)
        push_commit(5'(t));
      wait_commits();
      wait_cycles(ACK_BOUND + 2);
      for (t = 20; t < 24; t++)
        if (commit_pending[t] || last_commit_latency[t] > ACK_BOUND)
          fail($sformatf("empty commit of transaction %0d not acknowledged within %0d cycles", t, ACK_BOUND));

      // the same transaction offered again while its commit is pending
      line = fresh_line(2);
      send_line(line, 5'd24, make_line(line, 5), 40);
      push_commit(5'd24, write_beats_pushed, cycle + 60);
      push_commit(5'd24);
      drain_and_check();
    endtask

    // commit under light traffic, the flush writing the partial block
    task test_light_commit();
      address_t line;
      address_t other;
      address_t alone;
      longint hinted;
      longint worst;
      int k;

      watchdog_cycles = 40000;
      power_on();
      start_logging(256, 65535);
      wait_durable(2000, "first commit");

      // A hint alone in slice 2 under a time-out above 8,192 cycles, which must still be live at the end. The
      // tick interval is then above 2,048 cycles.
      register_write(slice_register(2, HINT_TIMEOUT), 32'd8200);
      wait_cycles(300);
      alone = fresh_line(2);
      hinted = cycle;
      void'(push_hint(2'b01, alone, '0));
      worst = 0;
      for (int i = 0; i < 16; i++) begin
        k = i % 4;
        line = fresh_line(k);
        send_line(line, 5'(i), make_line(line, 2 + below(10)), 40);
        if (i >= 12) begin
          other = fresh_line((k + 1 + below(3)) % 4);
          send_line(other, 5'(i), make_line(other, 2 + below(10)), 40);
        end
        push_commit(5'(i), write_beats_pushed, cycle + 44 + below(6));
        wait_commits();
        wait (!commit_pending[i]);
        $display("light commit %0d: acknowledged %0d cycles after the request", i, last_commit_latency[i]);
        if (last_commit_latency[i] > worst)
          worst = last_commit_latency[i];
        if (last_commit_latency[i] > LIGHT_COMMIT_BOUND)
          fail($sformatf("light commit %0d took %0d cycles, bound %0d", i, last_commit_latency[i],
                         LIGHT_COMMIT_BOUND));
        wait_cycles(100 + below(100));
      end
      $display("light commit: longest %0d cycles", worst);
      if (cycle - hinted > 8200)
        fail("light commit: the long time-out check ran past HINT_TIMEOUT");
      register_check(slice_register(2, HINTS_EXPIRED), 32'd0, 32'hFFFF_FFFF, "HINTS_EXPIRED within a long time-out");
      register_check(slice_register(2, HINTS_LIVE), 32'd1, 32'hFFFF_FFFF, "HINTS_LIVE within a long time-out");
      discard(2);
      register_check(slice_register(2, HINTS_EXPIRED), 32'd1, 32'hFFFF_FFFF, "HINTS_EXPIRED after the discard");
      drain_and_check();
    endtask

    // write-done of block 11 before block 10
    task test_reorder();
      address_t line;
      longint position;
      address_t straddle_line;
      address_t second_line;
      int size;
      int lines;
      longint released;

      watchdog_cycles = 60000;
      power_on();
      start_logging(64, 65535);
      wait_durable(2000, "first commit");

      // slice 0 starts a fresh region so that block numbers are known
      set_mode(0);
      configure_slice(0, 64'h0200_0000, 64, 0, 0);
      set_mode(1);
      hold_address[0] <= 40'((64'h0200_0000 + 10) * 4);
      hold_block[0] <= 1'b1;

      // transaction 1 fills blocks 0 to 10, and its last record runs into block 11
      position = 0;
      lines = 0;
      while (position < 352 - 20) begin
        size = 2 + below(10);
        line = fresh_line(0);
        send_line(line, 5'd1, make_line(line, size), 40, 40);
        position += size;
        lines++;
      end
      while (352 - 6 - position >= 2) begin
        size = (352 - 6 - position >= 13) ? 11 : ((352 - 6 - position > 11) ? 2 : int'(352 - 6 - position));
        line = fresh_line(0);
        send_line(line, 5'd1, make_line(line, size), 40, 40);
        position += size;
        lines++;
      end
      line = fresh_line(0);
      send_line(line, 5'd1, make_line(line, 11), 40, 40);
      straddle_line = line;

      // transaction 2 starts in block 11
      line = fresh_line(0);
      second_line = line;
      send_line(line, 5'd2, make_line(line, 4), 40, 40);

      // commits only once block 10 is full, because a flush closes whatever block is open
      while (!media_image[0].exists(40'((64'h0200_0000 + 10) * 4)))
        @(posedge clk);
      wait_cycles(40);
      push_commit(5'd2);
      push_commit(5'd1, 0, cycle + 20);

      // block 11 done while block 10 is held
      while (!block_done_seen(0, 11))
        @(posedge clk);
      wait_cycles(200);
      if (!commit_pending[2] || !commit_pending[1])
        fail("a commit was acknowledged while block 10 was not written");
      register_check(slice_register(0, DURABLE), 32'd10, 32'hFFFF_FFFF, "DURABLE with block 10 held");
      released = cycle;
      hold_block[0] <= 1'b0;
      wait (!commit_pending[2] && !commit_pending[1]);
      $display("reorder: transactions 2 and 1 acknowledged %0d and %0d cycles after block 10 was released",
               last_ack_cycle[2] - released, last_ack_cycle[1] - released);
      if (!record_start_block[0].exists(straddle_line) || !record_start_block[0].exists(second_line))
        fail("reorder: planned records not found in the log");
      else if (record_start_block[0][straddle_line] != 10 || record_end_block[0][straddle_line] != 11
               || record_start_block[0][second_line] != 11)
        fail($sformatf("reorder layout: straddling record in blocks %0d to %0d, second transaction in block %0d",
                       record_start_block[0][straddle_line], record_end_block[0][straddle_line],
                       record_start_block[0][second_line]));
      drain_and_check();
    endtask

    function bit block_done_seen(int k, int index);
      logic [39:0] address;
      address = 40'((log_base[k] + index) * 4);
      return media_image[k].exists(address) && !address_sequence[k].exists(address);
    endfunction

    // replay of logs built by the reference packer
    task preload_block(input int k, input int index, input block_t data);
      logic [39:0] address;
      address = 40'((log_base[k] + wrap(index, log_blocks[k])) * 4);
      media_image[k][address] = data;
      @(posedge clk);
      preload_valid[k] <= 1'b1;
      preload_address[k] <= address;
      preload_data[k] <= data;
      @(posedge clk);
      preload_valid[k] <= 1'b0;
    endtask

    // line records until the next record starts at the given word of a block
    function void pad_log_to(log_writer log, int k, int offset, ref logic [23:0] seq);
      address_t line;
      int gap;
      int words;
      gap = wrap(offset - log.word_count(), BLOCK_WORDS);
      while (gap != 0) begin
        words = (gap >= 2 && gap <= MAX_RECORD_WORDS) ? gap : (gap == 12 ? 6 : MAX_RECORD_WORDS);
        line = fresh_line(k);
        log.add_record(encode_line(line, seq, 5'(below(32)), make_line(line, words), home_of(line)));
        seq++;
        gap = wrap(offset - log.word_count(), BLOCK_WORDS);
      end
    endfunction

    // damage: 0 none, 1 raw flag, 2 length 12, 3 descriptor run against tags
    function void build_log(log_writer log, int k, int records, int damage, ref logic [23:0] seq);
      address_t line;
      record_t record;
      line_t old_line;
      for (int i = 0; i < records; i++) begin
        // a well-formed log has a line record whose two header words lie in different blocks
        if (damage == 0 && i == records / 2)
          pad_log_to(log, k, BLOCK_WORDS - 1, seq);
        if (below(7) == 0) begin
          record = encode_marker(4'(1 << k) | 4'(below(16)), seq, 5'(below(32)));
        end else begin
          line = fresh_line(k);
          old_line = home_of(line);
          record = encode_line(line, seq, 5'(below(32)), make_line(line, (i % 9 == 0) ? 11 : 2 + below(10)), old_line);
        end
        if (damage != 0 && i == records / 2) begin
          line = fresh_line(k);
          old_line = home_of(line);
          record = encode_line(line, seq, 5'd9, make_line(line, 6), old_line);
          if (damage == 1)
            record.words[53] = 1'b1;
          else if (damage == 2)
            record.words[51:48] = 4'd12;
          else
            record.words[128 + 4] = ~record.words[128 + 4];
        end
        log.add_record(record);
        seq++;
        if (i == records / 3)
          log.close_block();
      end
      log.close_block();
    endfunction

    task test_replay();
      log_writer logs [4];
      int start [4];
      int count [4];
      int first_start [4];
      int first_count [4];
      log_writer first_logs [4];
      logic [23:0] seq;

      watchdog_cycles = 60000;
      power_on();
      for (int k = 0; k < 4; k++)
        configure_slice(k, 64'h0300_0000 + 64'h0001_0000 * k, 40, 0, 0);

      // well-formed logs that wrap from block 39 to block 0
      seq = 24'hFFFF00;
      for (int k = 0; k < 4; k++) begin
        logs[k] = new();
        build_log(logs[k], k, 48 + 8 * k, 0, seq);
        start[k] = 36 - k;
        count[k] = logs[k].block_count();
        for (int b = 0; b < count[k]; b++)
          preload_block(k, start[k] + b, logs[k].block(b));
      end
      run_replay(start, count, 60);
      first_start = start;
      first_count = count;
      for (int k = 0; k < 4; k++)
        first_logs[k] = logs[k];

      // A malformed record stops the replay of every slice. The ranges of slices 0 and 2 are 513 blocks, which
      // end there, so bit 9 of the count is tested without a long replay.
      for (int k = 0; k < 4; k++) begin
        logs[k] = new();
        build_log(logs[k], k, 40, k == 0 ? 2 : k, seq);
        start[k] = 10;
        count[k] = logs[k].block_count();
        for (int b = 0; b < count[k]; b++)
          preload_block(k, start[k] + b, logs[k].block(b));
      end
      rp_ready_percent = 100;
      for (int k = 0; k < 4; k++)
        if (k % 2 == 0)
          count[k] = 513;
      run_replay(start, count, 60);
      for (int k = 0; k < 4; k++)
        if (!replay_malformed[k])
          fail($sformatf("bench: malformed log of slice %0d not recognised by the reference parser", k));

      // the first logs again, with the replay port held off at random
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < first_count[k]; b++)
          preload_block(k, first_start[k] + b, first_logs[k].block(b));
      rp_ready_percent = 70;
      run_replay(first_start, first_count, 60);

      // Ranges that end inside a record, after its second header word in slices 0 and 2 and after its first in
      // slices 1 and 3. The record is dropped and the replay ends as done.
      rp_ready_percent = 100;
      for (int k = 0; k < 4; k++) begin
        address_t line;
        logs[k] = new();
        for (int i = 0; i < 12 + 3 * k; i++) begin
          line = fresh_line(k);
          logs[k].add_record(encode_line(line, seq, 5'(below(32)), make_line(line, 2 + below(10)), home_of(line)));
          seq++;
        end
        pad_log_to(logs[k], k, k % 2 == 0 ? BLOCK_WORDS - 2 : BLOCK_WORDS - 1, seq);
        start[k] = 20;
        count[k] = logs[k].word_count() / BLOCK_WORDS + 1;
        line = fresh_line(k);
        logs[k].add_record(encode_line(line, seq, 5'd9, make_line(line, 8), home_of(line)));
        seq++;
        logs[k].close_block();
        for (int b = 0; b < logs[k].block_count(); b++)
          preload_block(k, start[k] + b, logs[k].block(b));
      end
      run_replay(start, count, 60);
      for (int k = 0; k < 4; k++)
        if (replay_hints_left[k] != 1 - k % 2)
          fail($sformatf("bench: slice %0d's range is not cut where planned", k));
    endtask

    // resets, each alone
    task launch_command(input bit write, input logic [9:0] address, input logic [31:0] data);
      command_write = write;
      command_addr = address;
      command_wdata = data;
      command_valid = 1'b1;
    endtask

    task finish_command(output logic [31:0] rdata, output logic error, output bit aborted);
      do
        @(posedge reg_clk);
      while (!command_started);
      command_valid <= 1'b0;
      do
        @(posedge reg_clk);
      while (!command_done && !command_aborted);
      rdata = command_rdata;
      error = command_error;
      aborted = command_aborted;
    endtask

    task restart_logging();
      for (int k = 0; k < 4; k++)
        configure_slice(k, log_base[k], log_blocks[k], resume_tail[k], oldest[k]);
      set_mode(1);
    endtask

    task test_resets();
      logic [31:0] data;
      logic error;
      bit aborted;
      longint release_cycle;
      longint accepted_before;

      watchdog_cycles = 80000;
      done_latency_max = 96;
      power_on();
      start_logging(512);
      traffic_on = 1'b1;
      fork
        traffic(60);
      join_none

      // core reset in mid-traffic with line reads outstanding
      wait_cycles(500);
      wait (reads_outstanding[0] + reads_outstanding[1] + reads_outstanding[2] + reads_outstanding[3] >= 2);
      $display("core reset with %0d line reads outstanding", reads_outstanding[0] + reads_outstanding[1]
               + reads_outstanding[2] + reads_outstanding[3]);
      #0.31 rst_n = 1'b0;
      wait_cycles(14);
      for (int k = 0; k < 4; k++)
        if (!med_reset[k])
          fail($sformatf("med%0d_reset low during a core reset", k));
      accepted_before = write_beats_accepted;
      @(posedge reg_clk);
      #1.1 rst_n = 1'b1;
      launch_command(1'b0, REG_MODE, '0);
      finish_command(data, error, aborted);
      if (data != 0 || error)
        fail($sformatf("MODE reads %h (error %b) in the first access after a core reset", data, error));
      if (write_beats_accepted != accepted_before)
        fail("the write port took a beat after a core reset before the mode was set to logging");
      register_check(slice_register(0, TAIL), 32'h0, 32'hFFFF_FFFF, "TAIL after core reset");
      register_check(slice_register(1, LOG_BLOCKS), 32'h0, 32'hFFFF_FFFF, "LOG_BLOCKS after core reset");
      register_check(slice_register(2, HINT_TIMEOUT), 32'd1024, 32'hFFFF_FFFF, "HINT_TIMEOUT after core reset");
      register_check(slice_register(3, LINES_LOGGED), 32'h0, 32'hFFFF_FFFF, "LINES_LOGGED after core reset");
      restart_logging();
      register_write(slice_register(1, FLUSH_TIMEOUT), 32'd300);
      register_write(slice_register(2, HINT_TIMEOUT), 32'd700);
      register_write(slice_register(2, FLUSH_TIMEOUT), 32'd200);
      wait_cycles(400);

      // register reset in mid-handshake of a read, then a read in the first register cycle after it
      @(posedge reg_clk);
      launch_command(1'b0, slice_register(1, FLUSH_TIMEOUT), '0);
      @(posedge reg_req);
      #6.3 reg_rst_n = 1'b0;
      wait_registers(1);
      launch_command(1'b0, slice_register(2, HINT_TIMEOUT), '0);
      wait_registers(2);
      #0.7 reg_rst_n = 1'b1;
      finish_command(data, error, aborted);
      if (aborted || error || data != 32'd700)
        fail($sformatf("read after a register reset gave %h (error %b), expected 700", data, error));

      // register reset in mid-handshake of a write
      wait_registers(3);
      launch_command(1'b1, slice_register(1, HINT_TIMEOUT), 32'h321);
      @(posedge reg_req);
      #6.1 reg_rst_n = 1'b0;
      wait_registers(1);
      launch_command(1'b0, slice_register(2, FLUSH_TIMEOUT), '0);
      wait_registers(2);
      #1.9 reg_rst_n = 1'b1;
      finish_command(data, error, aborted);
      if (aborted || error || data != 32'd200)
        fail($sformatf("read after a register reset gave %h (error %b), expected 200", data, error));
      register_read(slice_register(1, HINT_TIMEOUT), data);
      if (data != 32'd1024 && data != 32'h321)
        fail($sformatf("HINT_TIMEOUT after a withdrawn write reads %h", data));
      register_check(REG_MODE, 32'h011, 32'h0000_0133, "MODE after a register reset");
      wait_cycles(300);

      // core reset in mid-handshake of a write
      @(posedge reg_clk);
      launch_command(1'b1, slice_register(0, FLUSH_TIMEOUT), 32'h77);
      @(posedge reg_req);
      #0.5 rst_n = 1'b0;
      wait_cycles(40);
      release_cycle = cycle;
      #0.4 rst_n = 1'b1;
      finish_command(data, error, aborted);
      if (aborted || error)
        fail("write held over a core reset failed");
      if (cycle <= release_cycle)
        fail("register access completed during a core reset");
      register_check(slice_register(0, FLUSH_TIMEOUT), 32'h77, 32'hFFFF_FFFF, "FLUSH_TIMEOUT written over a core reset");
      register_check(slice_register(0, TAIL), 32'h0, 32'hFFFF_FFFF, "TAIL after core reset");
      register_check(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after core reset");
      restart_logging();
      wait_cycles(600);
      traffic_on = 1'b0;
      drain_and_check();

      // short core resets a few cycles after the write-done of a lone record, between two clk edges and across one
      for (int delay = SHORT_RESET_FIRST; delay <= SHORT_RESET_LAST; delay++) begin
        short_reset(delay, 0, -1);
        short_reset(delay, 1, -1);
      end

      // every width up to one that outlasts the eight-edge hold
      for (int edges = 2; edges <= PULSE_EDGES_LAST; edges++)
        short_reset(SHORT_RESET_FIRST + edges % 5, edges, -1);

      // a second pulse inside the hold, just after its last edge, and one edge later
      short_reset(3, 0, 4);
      short_reset(3, 0, CORE_RESET_EDGES);
      short_reset(3, 0, CORE_RESET_EDGES + 1);
      drain_and_check();
    endtask

    // The pulse lands while slice 0's durable report of the record is on its way out, and nothing from before it
    // may reach the commit sequencer. A pulse with no edge inside falls 0.2 ns after one edge and rises before
    // the next. A second pulse, when asked for, falls that many edges after the first and spans one edge.
    // Between two edges it would rest on the first synchronizer flop's asynchronous clear alone, which Verilator
    // loses on the netlist that the mutant check simulates, where that clear comes through an assign.
    task short_reset(input int delay, input int edges, input int second_after);
      address_t line;
      longint written_before;
      line = fresh_line(0);
      hold_all_done[0] <= 1'b1;
      written_before = blocks_written_count[0];

      // no commit, so the flush time-out writes the block alone, and its write-done is the only one
      send_line(line, 5'd20, make_line(line, 5), 40);
      while (blocks_written_count[0] == written_before)
        @(posedge clk);
      wait_cycles(20);
      @(posedge clk);
      hold_all_done[0] <= 1'b0;
      do begin
        @(posedge clk);
        #0.1;
      end while (!done_event[0]);

      repeat (delay) @(posedge clk);
      #0.2 rst_n = 1'b0;
      repeat (edges) @(posedge clk);
      #0.3 rst_n = 1'b1;
      if (second_after > 0) begin
        repeat (second_after - edges) @(posedge clk);
        #0.2 rst_n = 1'b0;
        @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      wait_cycles(8);
      register_check(REG_STATUS, 32'h1, 32'h0000_FF01,
                     $sformatf("STATUS after a core reset of %0d edges %0d cycles after write-done", edges, delay));
      register_check(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after a short core reset");
      restart_logging();
    endtask

    task test_mode_change();
      logic [31:0] status;
      int done_slices;
      longint accepted;
      address_t early;

      watchdog_cycles = 80000;
      power_on();
      early = fresh_line(1);
      push_write(2'b01, early, '0, 5'd31, 5'd0, make_line(early, 4), '0);
      for (int k = 0; k < 4; k++) begin
        configure_slice(k, 64'h0400_0000 + 64'h0001_0000 * k, 512, 500 - 7 * k, 500 - 7 * k);
        register_write(slice_register(k, REPLAY_START), 32'(500 - 7 * k));
        register_write(slice_register(k, REPLAY_BLOCKS), 32'd200);
        lazy_start[k] = 500 - 7 * k;
        lazy_count[k] = 200;
      end
      set_mode(1);
      traffic_on = 1'b1;
      fork
        traffic(80);
      join_none
      wait_cycles(900);

      replay_lazy = 1'b1;
      rp_ready_percent = 80;
      register_write(REG_MODE, 32'd2);
      accepted = write_beats_accepted;
      register_check(REG_MODE, 32'h2, 32'h3, "MODE requested");
      traffic_on = 1'b0;
      for (int i = 0; i < 200; i++) begin
        register_read(REG_MODE, status);
        if (status[5:4] == 2'd2 && !status[8])
          break;
        if (i == 199)
          fail($sformatf("mode change to replay did not finish, MODE reads %h", status));
      end
      for (int k = 0; k < 4; k++)
        session_active[k] = 1'b0;
      if (write_beats_accepted != accepted)
        fail("write beats taken after the mode change was acknowledged");
      if (replay_lazy)
        fail("engine in replay mode without reading a block");
      for (int i = 0; i < 200; i++) begin
        wait_cycles(50);
        done_slices = 0;
        for (int k = 0; k < 4; k++) begin
          register_read(slice_register(k, SLICE_STATUS), status);
          if (status[1])
            done_slices++;
          if (status[2])
            fail($sformatf("slice %0d found a malformed record in its own log", k));
        end
        if (done_slices == 4)
          break;
        if (i == 199)
          fail($sformatf("replay after the mode change did not finish: %s", replay_progress()));
      end
      wait_cycles(20);
      for (int k = 0; k < 4; k++)
        if (replay_expected[k].size() != 0)
          fail($sformatf("slice %0d replay finished with %0d beats missing", k, replay_expected[k].size()));
      set_mode(0);
      if (write_beats_accepted != accepted)
        fail("write beats taken after the mode change");
    endtask

    function bit requested_after(int k, address_t address, longint after);
      foreach (requests_seen[k][i])
        if (requests_seen[k][i].address == address && requests_seen[k][i].kind == 1'b0
            && requests_seen[k][i].when >= after)
          return 1'b1;
      return 1'b0;
    endfunction

    task test_hints();
      address_t alone;
      address_t line;
      address_t kept [5];
      longint when;
      logic [31:0] data;

      watchdog_cycles = 60000;
      credit_percent = 60;
      power_on();
      start_logging(256);
      wait_durable(2000, "first commit");

      // at the reset value of HINT_TIMEOUT, because a new value waits for the running tick interval to end
      hints_before_writes();
      hint_occupancy('{62, 55, 61, 48});
      discard_held_lines(57);

      // a hint alone, dropped after HINT_TIMEOUT and counted
      register_write(slice_register(1, HINT_TIMEOUT), 32'd400);
      alone = fresh_line(1);
      when = cycle;
      void'(push_hint(2'b01, alone, '0));
      wait_cycles(120);
      register_check(slice_register(1, HINTS_LIVE), 32'd1, 32'hFFFF_FFFF, "HINTS_LIVE with one hint");
      register_check(slice_register(1, HINTS_EXPIRED), 32'd0, 32'hFFFF_FFFF, "HINTS_EXPIRED before the time-out");
      if (!requested_after(1, alone, when))
        fail("a hint alone did not fetch its line");
      wait_cycles(450);
      register_check(slice_register(1, HINTS_EXPIRED), 32'd1, 32'hFFFF_FFFF, "HINTS_EXPIRED after the time-out");
      register_check(slice_register(1, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after the time-out");

      // the expired line written later fetches it again
      when = cycle;
      push_write(2'b01, alone, '0, 5'd3, 5'd0, make_line(alone, 5), '0);
      wait_writes();
      wait_cycles(60);
      if (!requested_after(1, alone, when))
        fail("a write after its hint expired did not fetch its line");

      // writes alone fetch on demand, single lanes and both lanes
      when = cycle;
      for (int i = 0; i < 6; i++) begin
        line = fresh_line(2);
        push_write(2'b01, line, '0, 5'd4, 5'd0, make_line(line, 2 + i), '0);
      end
      for (int i = 0; i < 6; i++) begin
        address_t first;
        address_t second;
        first = fresh_line(2);
        second = fresh_line(3);
        push_write(2'b11, first, second, 5'd4, 5'd5, make_line(first, 3 + i), make_line(second, 8 - i), '0);
      end
      wait_writes();
      wait_cycles(100);
      for (int k = 2; k < 4; k++)
        if (requests_seen[k].size() == 0 || requests_seen[k][$].when < when)
          fail($sformatf("writes alone in slice %0d fetched no line", k));

      // more unclaimed hints than entries, all dropped in time
      register_write(slice_register(0, HINT_TIMEOUT), 32'd64);
      for (int i = 0; i < 70; i++)
        void'(push_hint(2'b01, fresh_line(0), '0));
      wait_hints();
      wait_cycles(400);
      register_check(slice_register(0, HINTS_EXPIRED), 32'd70, 32'hFFFF_FFFF, "HINTS_EXPIRED after 70 hints alone");
      register_check(slice_register(0, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after 70 hints alone");
      line = fresh_line(0);
      send_line(line, 5'd6, make_line(line, 4), 40);

      // discard drops unclaimed hints at once
      register_write(slice_register(3, HINT_TIMEOUT), 32'd65535);
      for (int i = 0; i < 5; i++) begin
        kept[i] = fresh_line(3);
        void'(push_hint(2'b01, kept[i], '0));
      end
      void'(push_hint(2'b11, kept[4], kept[4]));
      wait_cycles(150);
      register_check(slice_register(3, HINTS_LIVE), 32'd5, 32'hFFFF_FFFF, "HINTS_LIVE with five hinted lines");
      push_write(2'b01, kept[0], '0, 5'd7, 5'd0, make_line(kept[0], 6), '0);
      wait_writes();
      wait_cycles(80);
      register_check(slice_register(3, HINTS_LIVE), 32'd4, 32'hFFFF_FFFF, "HINTS_LIVE after one write");
      register_write(slice_register(3, HINT_DISCARD), 32'd1);
      register_check(slice_register(3, HINT_DISCARD), 32'd0, 32'hFFFF_FFFF, "HINT_DISCARD read");
      register_check(slice_register(3, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after discard");
      register_check(slice_register(3, HINTS_EXPIRED), 32'd4, 32'hFFFF_FFFF, "HINTS_EXPIRED after discard");
      when = cycle;
      push_write(2'b01, kept[1], '0, 5'd7, 5'd0, make_line(kept[1], 3), '0);
      push_write(2'b01, kept[4], '0, 5'd7, 5'd0, make_line(kept[4], 9), '0);
      wait_writes();
      wait_cycles(80);
      if (!requested_after(3, kept[1], when) || !requested_after(3, kept[4], when))
        fail("a write after HINT_DISCARD did not fetch its line");

      // a write clears the count
      register_write(slice_register(3, HINTS_EXPIRED), 32'd5);
      register_check(slice_register(3, HINTS_EXPIRED), 32'd0, 32'hFFFF_FFFF, "HINTS_EXPIRED after a write");

      entry_depths('{45, 3, 31, 62}, '{17, 15, 16, 2});
      entry_depths('{52, 17, 8, 38}, '{2, 16, 3, 15});
      drain_and_check();
    endtask

    // Each slice holds a number of hinted entries whose reads are held, so that its writes alone, a hint that
    // joins a waiting write and a line with many hints all use the entry at that depth of the tag array. Every
    // line is then written home and written again, and must be fetched anew.
    task entry_depths(input int depth [4], input int repeats [4]);
      localparam int WRITES = 6;
      address_t occupied [4][$];
      address_t alone [4][$];
      address_t lines [$];
      address_t waiting [4];
      address_t crowded [4];
      int crowded_live [4];
      longint since;

      // no time-out may end in this section, and the running tick interval is at most 16,384 cycles
      for (int k = 0; k < 4; k++)
        register_write(slice_register(k, HINT_TIMEOUT), 32'd65535);
      clear_hint_counts();
      case_start = cycle;
      for (int k = 0; k < 4; k++)
        hold_marked[k] <= 1'b1;
      for (int i = 0; i < 62; i++)
        for (int k = 0; k < 4; k++)
          if (i < depth[k]) begin
            occupied[k].push_back(marked_line(k));
            void'(push_hint(2'b01, occupied[k][i], '0));
          end
      wait_hints();
      for (int k = 0; k < 4; k++)
        foreach (occupied[k][i])
          wait_request(occupied[k][i]);

      // writes alone, one after another through the entry at the depth
      for (int i = 0; i < WRITES; i++)
        for (int k = 0; k < 4; k++) begin
          alone[k].push_back(fresh_line(k));
          push_write(2'b01, alone[k][i], '0, 5'd11, 5'd0, make_line(alone[k][i], 3 + (i + k) % 9), '0);
        end
      wait_writes();
      for (int k = 0; k < 4; k++)
        foreach (alone[k][i])
          wait_request(alone[k][i]);
      wait_cycles(60);

      // with no hint and no discard between, each of those lines written home is fetched again
      commit_and_wait(5'd11);
      for (int i = 0; i < WRITES; i++)
        for (int k = 0; k < 4; k++)
          write_home(alone[k][i]);
      since = cycle;
      for (int i = 0; i < WRITES; i++)
        for (int k = 0; k < 4; k++)
          push_write(2'b01, alone[k][i], '0, 5'd11, 5'd0, make_line(alone[k][i], 2 + (i + k) % 10), '0);
      wait_writes();
      commit_and_wait(5'd11);
      for (int k = 0; k < 4; k++)
        foreach (alone[k][i])
          if (line_reads(alone[k][i], since) != 1)
            fail($sformatf("slice %0d: line %h written alone again after a home write: %0d line reads, expected 1", k,
                           alone[k][i], line_reads(alone[k][i], since)));

      // a hint that joins a write waiting for its line stays after the write has read it
      for (int k = 0; k < 4; k++) begin
        waiting[k] = marked_line(k);
        push_write(2'b01, waiting[k], '0, 5'd11, 5'd0, make_line(waiting[k], 5), '0);
      end
      for (int k = 0; k < 4; k++)
        wait_request(waiting[k]);
      for (int k = 0; k < 4; k++)
        void'(push_hint(2'b01, waiting[k], '0));
      wait_hints();
      wait_cycles(20);
      for (int k = 0; k < 4; k++)
        hold_marked[k] <= 1'b0;
      wait_cycles(100);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'(depth[k] + 1), 32'hFFFF_FFFF,
                       "HINTS_LIVE with a hint that joined a waiting write");
      since = cycle;
      for (int k = 0; k < 4; k++)
        push_write(2'b01, waiting[k], '0, 5'd11, 5'd0, make_line(waiting[k], 7), '0);
      wait_writes();
      wait_cycles(60);
      for (int k = 0; k < 4; k++) begin
        if (line_reads(waiting[k], since) != 0)
          fail($sformatf("slice %0d: a line kept by a joined hint was fetched again", k));
        register_check(slice_register(k, HINTS_LIVE), 32'(depth[k]), 32'hFFFF_FFFF,
                       "HINTS_LIVE after the joined hint was claimed");
      end

      // a line with many hints, which saturate at 15, and its write
      for (int i = 0; i < 17; i++)
        for (int k = 0; k < 4; k++) begin
          if (i == 0)
            crowded[k] = fresh_line(k);
          if (i < repeats[k])
            void'(push_hint(2'b01, crowded[k], '0));
        end
      wait_hints();
      wait_cycles(60);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'(depth[k] + 1), 32'hFFFF_FFFF,
                       $sformatf("HINTS_LIVE with a line hinted %0d times", repeats[k]));
      since = cycle;
      for (int k = 0; k < 4; k++)
        push_write(2'b01, crowded[k], '0, 5'd11, 5'd0, make_line(crowded[k], 9), '0);
      wait_writes();
      wait_cycles(60);
      for (int k = 0; k < 4; k++) begin
        crowded_live[k] = repeats[k] > 1 ? 1 : 0;
        if (line_reads(crowded[k], since) != 0)
          fail($sformatf("slice %0d: a line hinted %0d times was fetched again by its write", k, repeats[k]));
        register_check(slice_register(k, HINTS_LIVE), 32'(depth[k] + crowded_live[k]), 32'hFFFF_FFFF,
                       $sformatf("HINTS_LIVE after one write of a line hinted %0d times", repeats[k]));
      end

      // the discard frees every filled entry, and each line written home is fetched anew
      commit_and_wait(5'd11);
      for (int k = 0; k < 4; k++)
        discard(k);
      wait_cycles(10);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_EXPIRED), 32'(depth[k] + crowded_live[k]), 32'hFFFF_FFFF,
                       "HINTS_EXPIRED after a discard of filled lines");
      for (int k = 0; k < 4; k++) begin
        occupied[k].push_back(waiting[k]);
        occupied[k].push_back(crowded[k]);
        foreach (alone[k][i])
          occupied[k].push_back(alone[k][i]);
      end
      for (int i = 0; i < 70; i++)
        for (int k = 0; k < 4; k++)
          if (i < occupied[k].size())
            lines.push_back(occupied[k][i]);
      foreach (lines[i])
        write_home(lines[i]);
      since = cycle;
      foreach (lines[i])
        push_write(2'b01, lines[i], '0, 5'd12, 5'd0, make_line(lines[i], 2 + i % 10), '0);
      wait_writes();
      commit_and_wait(5'd12);
      foreach (lines[i])
        if (line_reads(lines[i], since) != 1)
          fail($sformatf("line %h written home and written again: %0d line reads, expected 1", lines[i],
                         line_reads(lines[i], since)));
    endtask

    task clear_hint_counts();
      for (int k = 0; k < 4; k++) begin
        discard(k);
        register_write(slice_register(k, HINTS_EXPIRED), 32'd0);
        register_check(slice_register(k, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after a discard");
      end
    endtask

    // a write looks up only after the hints taken before it, so it claims its own line's hint at the back of
    // a queue of others, whichever queue slot it lands in
    task hints_before_writes();
      localparam int OTHERS = 3;
      address_t target [4];
      int id [4];
      longint since;
      clear_hint_counts();
      for (int round = 0; round < 7; round++) begin
        since = cycle;
        for (int k = 0; k < 4; k++) begin
          for (int i = 0; i < OTHERS; i++)
            void'(push_hint(2'b01, fresh_line(k), '0));
          target[k] = fresh_line(k);
          id[k] = push_hint(2'b01, target[k], '0);
        end
        for (int k = 0; k < 4; k++)
          push_write(2'b01, target[k], '0, 5'd8, 5'd0, make_line(target[k], 3 + k), '0, id[k], 0);
        wait_written();
        wait_cycles(60);
        for (int k = 0; k < 4; k++) begin
          if (line_reads(target[k], since) != 1)
            fail($sformatf("slice %0d: hint and write of one line, %0d line reads", k, line_reads(target[k], since)));
          register_check(slice_register(k, HINTS_LIVE), 32'(OTHERS), 32'hFFFF_FFFF,
                         $sformatf("HINTS_LIVE after a write behind %0d other hints, round %0d", OTHERS, round));
        end
        for (int k = 0; k < 4; k++)
          discard(k);
      end
    endtask

    // Unclaimed hints on many entries, their reads held for more than five ticks. None may expire before its
    // fill has aged HINT_TIMEOUT, and every one must expire within the bound after it.
    task hint_occupancy(input int count [4]);
      localparam int TIMEOUT = 1024;
      int most;
      clear_hint_counts();
      for (int k = 0; k < 4; k++)
        hold_reads[k] <= 1'b1;
      most = 0;
      for (int k = 0; k < 4; k++)
        if (count[k] > most)
          most = count[k];
      // The last hint of every slice goes in the last round and names the slice's line with tag zero, which the
      // idle spine pins carry as well.
      for (int i = 0; i < most; i++)
        for (int k = 0; k < 4; k++)
          if (i >= most - count[k])
            void'(push_hint(2'b01, i == most - 1 ? address_t'(k) : fresh_line(k), '0));
      wait_hints();
      wait_cycles(6 * TIMEOUT / 4 + 100);
      for (int k = 0; k < 4; k++)
        hold_reads[k] <= 1'b0;
      wait_cycles(160);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_EXPIRED), 32'd0, 32'hFFFF_FFFF, "HINTS_EXPIRED just after held fills");
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'(count[k]), 32'hFFFF_FFFF, "HINTS_LIVE after held fills");
      wait_cycles(5 * TIMEOUT / 4 + 40);
      for (int k = 0; k < 4; k++) begin
        register_check(slice_register(k, HINTS_EXPIRED), 32'(count[k]), 32'hFFFF_FFFF, "HINTS_EXPIRED after held fills aged");
        register_check(slice_register(k, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after held fills aged");
      end
    endtask

    // A discard while reads are held marks every hinted entry and leaves the entry of a waiting write alone.
    // Software may then write the hinted lines home, and their next writes must fetch the new copies.
    task discard_held_lines(input int count);
      address_t hinted [4][$];
      address_t waiting [4];
      clear_hint_counts();
      for (int k = 0; k < 4; k++)
        hold_marked[k] <= 1'b1;
      for (int i = 0; i < count; i++)
        for (int k = 0; k < 4; k++) begin
          hinted[k].push_back(marked_line(k));
          void'(push_hint(2'b01, hinted[k][i], '0));
        end
      wait_hints();
      wait_cycles(40);
      case_start = cycle;
      for (int k = 0; k < 4; k++) begin
        waiting[k] = marked_line(k);
        push_write(2'b01, waiting[k], '0, 5'd9, 5'd0, make_line(waiting[k], 6), '0);
      end
      for (int k = 0; k < 4; k++)
        wait_request(waiting[k]);
      for (int k = 0; k < 4; k++)
        discard(k);
      for (int k = 0; k < 4; k++)
        hold_marked[k] <= 1'b0;
      wait_cycles(200);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_EXPIRED), 32'(count), 32'hFFFF_FFFF, "HINTS_EXPIRED after a discard of held lines");
      for (int k = 0; k < 4; k++)
        foreach (hinted[k][i])
          write_home(hinted[k][i]);
      for (int i = 0; i < count; i++)
        for (int k = 0; k < 4; k += 2)
          push_write(2'b11, hinted[k][i], hinted[k + 1][i], 5'd10, 5'd10, make_line(hinted[k][i], 2 + i % 10),
                     make_line(hinted[k + 1][i], 11 - i % 10), '0);
      wait_writes();
      clear_hint_counts();
    endtask

    task test_log_full();
      logic [31:0] status;
      address_t line;
      int durable_index;
      int advance;
      int stalls;
      longint written_before;

      watchdog_cycles = 80000;
      power_on();
      for (int k = 1; k < 4; k++)
        configure_slice(k, 64'h0500_0000 + 64'h0001_0000 * k, 512, 100, 100);
      // the last block index, 8, has its low three bits clear, unlike the other runs' regions
      configure_slice(0, 64'h0500_0000, 9, 5, 5);
      register_write(slice_register(0, FLUSH_TIMEOUT), 32'd16);
      set_mode(1);

      for (int i = 0; i < 100; i++) begin
        line = fresh_line(0);
        send_line(line, 5'(i / 20), make_line(line, next_size(0)), 40);
        if (i % 4 == 0) begin
          line = fresh_line(1 + i % 3);
          send_line(line, 5'(i / 20), make_line(line, 4), 40);
        end
      end
      for (int t = 0; t < 5; t++)
        push_commit(5'(t), write_beats_pushed, cycle + 100);

      // Beat credits are held while the first blocks fill, so the packer stops with both output registers
      // full, and the beats must leave intact once credits return.
      hold_beat_credits[0] <= 1'b1;
      wait_cycles(400);
      hold_beat_credits[0] <= 1'b0;

      // advance OLDEST over durable blocks at each stall until every record is durable
      stalls = 0;
      while (!all_durable()) begin
        for (int i = 0; i < 100; i++) begin
          register_read(slice_register(0, SLICE_STATUS), status);
          if (status[3] || all_durable())
            break;
        end
        if (all_durable())
          break;
        if (!status[3])
          fail("slice 0 neither stalled on OLDEST nor finished its records");
        stalls++;
        ready_low_longest = 0;
        wait_cycles(150);
        if (write_queue.size() != 0 && ready_low_longest < 100)
          fail($sformatf("slice 0 stalled on OLDEST but the write port was low for only %0d cycles", ready_low_longest));
        durable_index = wrap(session_start[0] + frontier[0], log_blocks[0]);
        advance = wrap(durable_index - oldest[0], log_blocks[0]);
        if (advance > 3)
          advance = 3;
        if (advance == 0)
          fail("slice 0 stalled with no durable block to retire");
        $display("log full: stall %0d with %0d blocks written, OLDEST %0d advanced by %0d", stalls,
                 blocks_written_count[0], oldest[0], advance);
        written_before = blocks_written_count[0];
        oldest[0] = wrap(oldest[0] + advance, log_blocks[0]);
        register_write(slice_register(0, OLDEST), 32'(oldest[0]));
        wait_cycles(200);
        if (blocks_written_count[0] == written_before && !all_durable())
          fail("logging did not resume after OLDEST advanced");
      end
      if (stalls < 2)
        fail($sformatf("slice 0 stalled on OLDEST %0d times with twice the records its region holds", stalls));
      drain_and_check();
      carry_region();
    endtask

    // logging and replay across media block 2^32 and the wrap
    task carry_region();
      localparam int REGION_BLOCKS = 12;
      longint base [4] = '{64'hFFFF_FFFF, 64'hFFFF_FFFE, 64'hFFFF_FFF6, 64'hFFFF_FFF5};
      int first [4] = '{9, 10, 8, 8};
      int words [4];
      longint written_before [4];
      int start [4];
      int count [4];
      address_t line;
      logic [39:0] address;
      int size;
      int index;
      bit more;
      bit carried;
      bit wrapped;

      set_mode(0);
      for (int k = 0; k < 4; k++) begin
        configure_slice(k, base[k], REGION_BLOCKS, first[k], first[k]);
        register_write(slice_register(k, FLUSH_TIMEOUT), 32'd65535);
        written_before[k] = blocks_written_count[k];
        words[k] = 0;
      end
      set_mode(1);

      // more than four blocks of lines in every slice, well inside the eleven blocks that the region holds
      do begin
        more = 1'b0;
        for (int k = 0; k < 4; k++)
          if (words[k] <= 4 * BLOCK_WORDS) begin
            size = 2 + below(10);
            line = fresh_line(k);
            send_line(line, 5'(8 + k), make_line(line, size), 40);
            words[k] += size;
            more = 1'b1;
          end
      end while (more);
      drain_and_check();

      // every block of the session at line address 4 x (LOG_BASE + b), and nowhere else
      for (int k = 0; k < 4; k++) begin
        carried = 1'b0;
        wrapped = 1'b0;
        if (blocks_written_count[k] - written_before[k] != frontier[k])
          fail($sformatf("slice %0d wrote %0d blocks, its log holds %0d", k,
                         blocks_written_count[k] - written_before[k], frontier[k]));
        for (int n = 0; n < frontier[k]; n++) begin
          index = wrap(session_start[k] + n, log_blocks[k]);
          address = 40'((log_base[k] + index) * 4);
          if (!media_image[k].exists(address))
            fail($sformatf("slice %0d: block %0d not written at line address %h", k, index, address));
          if (n > 0 && index == 0)
            wrapped = 1'b1;
          if (n > 0 && log_base[k] + index == 64'h1_0000_0000)
            carried = 1'b1;
        end
        if (!carried || !wrapped)
          fail($sformatf("bench: slice %0d's blocks %0d to %0d miss the carry or the wrap", k, session_start[k],
                         index));
        $display("carry region: slice %0d wrote blocks %0d to %0d at line addresses %h to %h", k, session_start[k],
                 index, 40'((log_base[k] + session_start[k]) * 4), address);
      end

      for (int k = 0; k < 4; k++) begin
        start[k] = session_start[k];
        count[k] = int'(frontier[k]);
      end
      set_mode(0);
      run_replay(start, count, 60);
    endtask

    task test_block_carry();
      watchdog_cycles = 40000;
      power_on();
      carry_region();
    endtask

    // register port
    task test_registers();
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      logic [31:0] reset_values [15];
      address_t line;
      logic [31:0] open_mask;
      int open_count;

      watchdog_cycles = 120000;
      power_on();

      // reset values
      register_check(REG_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID");
      register_check(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE");
      register_check(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
      register_check(REG_PROTOCOL_ERRORS, 32'h0, 32'hFFFF_FFFF, "PROTOCOL_ERRORS");
      register_check(REG_OPEN_TXNS, 32'h0, 32'hFFFF_FFFF, "OPEN_TXNS");
      reset_values = '{0, 0, 0, 0, 0, 0, 0, 1, 1024, 0, 0, 0, 256, 0, 0};
      for (int k = 0; k < 4; k++)
        for (int offset = 0; offset < 15; offset++)
          register_check(slice_register(k, offset), reset_values[offset], 32'hFFFF_FFFF,
                         $sformatf("slice %0d offset %0d at reset", k, offset));

      // undecoded addresses
      register_error_read(10'h005);
      register_error_read(10'h0FF);
      register_error_read(10'h110);
      register_error_read(10'h13F);
      register_error_read(10'h1D7);
      register_error_read(10'h200);
      register_error_read(10'h3FF);
      register_write(10'h005, 32'h1, 1'b1);
      register_write(10'h250, 32'h1, 1'b1);
      register_write(slice_register(2, 16), 32'h1, 1'b1);

      // read-only registers refuse writes and keep their value
      register_write(REG_ID, 32'h0, 1'b1);
      register_write(REG_STATUS, 32'h0, 1'b1);
      register_write(REG_OPEN_TXNS, 32'hFFFF, 1'b1);
      foreach (reset_values[offset])
        if (offset == DURABLE || offset == SLICE_STATUS || offset == HINTS_LIVE || offset == LINES_LOGGED
            || offset == WORDS_LOGGED)
          register_write(slice_register(offset % 4, offset), 32'h5, 1'b1);
      register_check(REG_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID after a write");
      for (int k = 0; k < 4; k++)
        for (int offset = 0; offset < 15; offset++)
          if (offset == DURABLE || offset == SLICE_STATUS || offset == HINTS_LIVE || offset == LINES_LOGGED
              || offset == WORDS_LOGGED)
            register_check(slice_register(k, offset), reset_values[offset], 32'hFFFF_FFFF, "read-only after a write");

      // read and write in idle
      for (int k = 0; k < 4; k++)
        foreach (reset_values[offset])
          if (offset == LOG_BASE || offset == LOG_BLOCKS || offset == TAIL || offset == OLDEST
              || offset == REPLAY_START || offset == REPLAY_BLOCKS || offset == HINT_TIMEOUT || offset == FLUSH_TIMEOUT) begin
            value = (offset == HINT_TIMEOUT || offset == FLUSH_TIMEOUT) ? 32'(16 + below(65520)) : 32'(below(1 << 20));
            register_write(slice_register(k, offset), value);
            register_check(slice_register(k, offset), value, 32'hFFFF_FFFF, "written in idle");
          end

      // mode errors
      register_write(REG_MODE, 32'd3, 1'b1);
      register_check(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after a write of 3");
      for (int k = 0; k < 4; k++)
        configure_slice(k, 64'h0600_0000 + 64'h0001_0000 * k, 128, 20 + k, 20 + k);
      register_write(slice_register(2, LOG_BLOCKS), 32'd1);
      register_write(REG_MODE, 32'd1, 1'b1);
      register_check(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after refusing logging");
      if (port_state != PORT_CLOSED)
        fail("bench port state");
      register_write(slice_register(2, LOG_BLOCKS), 32'd128);
      for (int k = 0; k < 4; k++)
        register_write(slice_register(k, FLUSH_TIMEOUT), 32'd64);
      line = fresh_line(1);
      push_write(2'b01, line, '0, 5'd30, 5'd0, make_line(line, 3), '0);
      wait_cycles(100);
      if (write_beats_accepted != 0)
        fail("write port took a beat before the mode was set to logging");
      set_mode(1);
      register_check(REG_MODE, 32'h011, 32'hFFFF_FFFF, "MODE in logging");

      // registers written only in idle refuse writes while logging
      for (int k = 0; k < 4; k++) begin
        register_write(slice_register(k, LOG_BASE), 32'h1234, 1'b1);
        register_write(slice_register(k, LOG_BLOCKS), 32'd77, 1'b1);
        register_write(slice_register(k, TAIL), 32'd3, 1'b1);
        register_write(slice_register(k, REPLAY_START), 32'd3, 1'b1);
        register_write(slice_register(k, REPLAY_BLOCKS), 32'd3, 1'b1);
        register_check(slice_register(k, LOG_BASE), 32'(64'h0600_0000 + 64'h0001_0000 * k), 32'hFFFF_FFFF,
                       "LOG_BASE after a refused write");
        register_check(slice_register(k, LOG_BLOCKS), 32'd128, 32'hFFFF_FFFF, "LOG_BLOCKS after a refused write");
        register_write(slice_register(k, HINT_TIMEOUT), 32'd900);
        register_check(slice_register(k, HINT_TIMEOUT), 32'd900, 32'hFFFF_FFFF, "HINT_TIMEOUT written in logging");
      end

      // open transactions
      for (int t = 5; t < 8; t++) begin
        line = fresh_line(t % 4);
        send_line(line, 5'(t + 4 * (t == 7)), make_line(line, 4), 40);
      end
      wait_writes();
      wait_cycles(10);
      open_mask = '0;
      open_count = 0;
      for (int t = 0; t < 32; t++)
        if (txn_open[t]) begin
          open_mask[t] = 1'b1;
          open_count++;
        end
      if (open_count != 4)
        fail("bench: four transactions should be open");
      register_check(REG_OPEN_TXNS, open_mask, 32'hFFFF_FFFF, "OPEN_TXNS");
      register_check(REG_STATUS, 32'(open_count) << 8, 32'h0000_FF00, "STATUS open transactions");
      commit_open_transactions();
      wait_durable(2000, "open transactions");

      // a line of a transaction with its commit pending
      line = fresh_line(1);
      send_line(line, 5'd3, make_line(line, 5), 40);
      push_commit(5'd3, write_beats_pushed, cycle + 44);
      wait_commits();
      line = fresh_line(2);
      push_write(2'b01, line, '0, 5'd3, 5'd0, make_line(line, 3), '0);
      wait_writes();
      if (!commit_pending[3])
        fail("bench: the commit of transaction 3 finished before the second line was taken");
      wait (!commit_pending[3]);
      register_check(REG_PROTOCOL_ERRORS, 32'd1, 32'hFFFF_FFFF, "PROTOCOL_ERRORS after a line during a commit");
      register_write(REG_PROTOCOL_ERRORS, 32'd0);
      protocol_errors_expected = 0;
      register_check(REG_PROTOCOL_ERRORS, 32'd0, 32'hFFFF_FFFF, "PROTOCOL_ERRORS after a write");

      // counters once durable, then idle again
      wait_cycles(400);
      wait_durable(4000, "registers");
      check_slice_counters();
      set_mode(0);
      register_check(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE back in idle");
      register_check(REG_STATUS, 32'h1, 32'h0000_0001, "STATUS empty in idle");
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, SLICE_STATUS), 32'h1, 32'h0000_0009, "SLICE_STATUS in idle");
      register_write(slice_register(1, TAIL), 32'd9);
      register_check(slice_register(1, TAIL), 32'd9, 32'hFFFF_FFFF, "TAIL written in idle again");
    endtask

    // counterexamples of the ordering models, each replayed at the ports

    task case_begin(input string name);
      wait_cycles(4);
      if (!all_durable())
        wait_durable(4000, name);
      for (int k = 0; k < 4; k++)
        discard(k);
      $display("case %s", name);
      case_start = cycle;
    endtask

    function int line_reads(address_t address, longint since);
      int count;
      int k;
      k = int'(address[1:0]);
      count = 0;
      foreach (requests_seen[k][i])
        if (requests_seen[k][i].address == address && requests_seen[k][i].kind == 1'b0 && requests_seen[k][i].when >= since)
          count++;
      return count;
    endfunction

    task expect_line_reads(input address_t address, input int count, input string what);
      if (line_reads(address, case_start) != count)
        fail($sformatf("%s: %0d line reads of %h, expected %0d", what, line_reads(address, case_start), address, count));
    endtask

    task wait_request(input address_t address);
      for (int i = 0; i < 400 && line_reads(address, case_start) == 0; i++)
        @(posedge clk);
      if (line_reads(address, case_start) == 0)
        fail($sformatf("no line read of %h", address));
    endtask

    task wait_written();
      while (write_beats_taken < write_beats_pushed || hint_beats_taken < hints_pushed)
        @(posedge clk);
    endtask

    task commit_and_wait(input logic [4:0] txn);
      wait_written();
      push_commit(txn);
      wait_commits();
      while (commit_pending[txn])
        @(posedge clk);
    endtask

    // software writes the line home once its records are retired
    task write_home(input address_t address);
      int k;
      k = int'(address[1:0]);
      home_version[address] = version_of(address) + 1;
      @(posedge clk);
      home_write_valid[k] <= 1'b1;
      home_write_address[k] <= address;
      @(posedge clk);
      home_write_valid[k] <= 1'b0;
    endtask

    // the software rule before a home write: HINTS_LIVE reads 0, after a discard where it does not
    task clear_hints_before_home_write(input string what);
      logic [31:0] live;
      register_read(slice_register(0, HINTS_LIVE), live);
      if (live != 0) begin
        $display("%s: HINTS_LIVE reads %0d before the home write, so software discards", what, live);
        discard(0);
        register_check(slice_register(0, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, {what, ": HINTS_LIVE after a discard"});
      end
    endtask

    function address_t marked_line(int k);
      return fresh_line(k) | (40'h1 << 38);
    endfunction

    // hinted lines whose reads are held, filling all but two of the slice's entries
    task occupy(input int k, input int count);
      int seen;
      hold_marked[k] <= 1'b1;
      for (int i = 0; i < count; i++)
        void'(push_hint(2'b01, marked_line(k), '0));
      seen = 0;
      for (int i = 0; i < 2000 && seen < count; i++) begin
        @(posedge clk);
        seen = 0;
        foreach (requests_seen[k][j])
          if (requests_seen[k][j].address[38] && requests_seen[k][j].when >= case_start)
            seen++;
      end
      if (seen < count)
        fail($sformatf("only %0d of %0d held hints fetched their lines", seen, count));
    endtask

    task discard(input int k);
      register_write(slice_register(k, HINT_DISCARD), 32'd1);
    endtask

    // replay ranges that start at each slice's next block, programmed in idle
    task prepare_replay(input int blocks);
      set_mode(0);
      for (int k = 0; k < 4; k++) begin
        lazy_start[k] = wrap(session_start[k] + frontier[k], log_blocks[k]);
        lazy_count[k] = blocks;
        register_write(slice_register(k, REPLAY_START), 32'(lazy_start[k]));
        register_write(slice_register(k, REPLAY_BLOCKS), 32'(blocks));
      end
      set_mode(1);
    endtask

    task request_replay(output longint acknowledged);
      for (int k = 0; k < 4; k++)
        first_block_read[k] = -1;
      replay_lazy = 1'b1;
      register_write(REG_MODE, 32'd2);
      acknowledged = cycle;
    endtask

    task finish_replay(input string what);
      logic [31:0] status;
      int done_slices;
      for (int i = 0; i < 60; i++) begin
        register_read(REG_MODE, status);
        if (status[5:4] == 2'd2 && !status[8])
          break;
        if (i == 59)
          fail($sformatf("%s: engine did not switch to replay", what));
      end
      for (int k = 0; k < 4; k++)
        session_active[k] = 1'b0;
      for (int i = 0; i < 60; i++) begin
        wait_cycles(20);
        done_slices = 0;
        for (int k = 0; k < 4; k++) begin
          register_read(slice_register(k, SLICE_STATUS), status);
          done_slices += int'(status[1]);
        end
        if (done_slices == 4)
          break;
        if (i == 59)
          fail($sformatf("%s: replay did not finish: %s", what, replay_progress()));
      end
      wait_cycles(20);
      for (int k = 0; k < 4; k++)
        if (replay_expected[k].size() != 0)
          fail($sformatf("%s: slice %0d replay finished with %0d beats missing", what, k, replay_expected[k].size()));
      for (int k = 1; k < 4; k++)
        if (first_block_read[k] != first_block_read[0])
          fail($sformatf("%s: slices began replay in cycles %0d, %0d, %0d and %0d, not together", what,
                         first_block_read[0], first_block_read[1], first_block_read[2], first_block_read[3]));
    endtask

    task case_both_lanes();
      address_t a;
      int id;
      case_begin("both_lanes");
      a = fresh_line(0);
      id = push_hint(2'b11, a, a);
      push_write(2'b11, a, a, 5'd1, 5'd1, make_line(a, 5), make_line(a, 7), id, 40);
      commit_and_wait(5'd1);
      expect_line_reads(a, 1, "both_lanes");
    endtask

    task case_discard_after_hint();
      address_t a;
      case_begin("discard_after_hint");
      a = fresh_line(0);
      hold_reads[0] <= 1'b1;
      push_write(2'b01, a, '0, 5'd2, 5'd0, make_line(a, 6), '0);
      void'(push_hint(2'b01, a, '0, 0, cycle + 2));
      wait_written();
      wait_cycles(4);
      discard(0);
      hold_reads[0] <= 1'b0;
      wait_cycles(60);
      commit_and_wait(5'd2);
      clear_hints_before_home_write("discard_after_hint");
      write_home(a);
      push_write(2'b01, a, '0, 5'd2, 5'd0, make_line(a, 9), '0);
      commit_and_wait(5'd2);
      expect_line_reads(a, 2, "discard_after_hint");
    endtask

    task case_discard_unfilled();
      address_t a;
      address_t b;
      case_begin("discard_unfilled");
      register_write(slice_register(0, HINTS_EXPIRED), 32'd0);
      occupy(0, 62);
      hold_reads[0] <= 1'b1;
      a = fresh_line(0);
      void'(push_hint(2'b01, a, '0));
      wait_request(a);
      discard(0);
      b = fresh_line(0);
      push_write(2'b01, b, '0, 5'd3, 5'd0, make_line(b, 5), '0);
      wait_request(b);
      hold_reads[0] <= 1'b0;
      wait_cycles(60);
      hold_marked[0] <= 1'b0;
      commit_and_wait(5'd3);
      register_check(slice_register(0, HINTS_EXPIRED), 32'd63, 32'hFFFF_FFFF, "discard_unfilled: HINTS_EXPIRED");
    endtask

    task case_fill_back_to_back();
      address_t a;
      address_t b;
      case_begin("fill_back_to_back");
      a = fresh_line(0);
      b = fresh_line(0);
      hold_reads[0] <= 1'b1;
      void'(push_hint(2'b01, a, '0));
      push_write(2'b01, b, '0, 5'd4, 5'd0, make_line(b, 4), '0, -1, 0, cycle + 1);
      wait_request(a);
      wait_request(b);
      hold_reads[0] <= 1'b0;
      wait_cycles(40);
      push_write(2'b01, a, '0, 5'd4, 5'd0, make_line(a, 8), '0);
      commit_and_wait(5'd4);
      expect_line_reads(a, 1, "fill_back_to_back");
    endtask

    task case_flush_until_durable();
      address_t a;
      case_begin("flush_until_durable");
      a = fresh_line(3);
      send_line(a, 5'd5, make_line(a, 6), 40);
      push_commit(5'd5, write_beats_pushed);
      wait_commits();
      while (commit_pending[5])
        @(posedge clk);
      if (last_commit_latency[5] > 100)
        fail($sformatf("flush_until_durable: acknowledged %0d cycles after the commit", last_commit_latency[5]));
    endtask

    task case_late_line();
      address_t a;
      case_begin("late_line");
      register_write(REG_PROTOCOL_ERRORS, 32'd0);
      protocol_errors_expected = 0;
      a = fresh_line(0);
      push_commit(5'd6);
      push_write(2'b01, a, '0, 5'd6, 5'd0, make_line(a, 6), '0);
      wait_written();
      while (commit_pending[6])
        @(posedge clk);
      if (protocol_errors_expected != 0)
        $display("late_line: line taken before the empty commit was acknowledged");
      else
        $display("late_line: line taken after the empty commit was acknowledged");
      register_check(REG_PROTOCOL_ERRORS, 32'(protocol_errors_expected), 32'hFFFF_FFFF, "late_line: PROTOCOL_ERRORS");
      commit_and_wait(5'd6);
    endtask

    task case_marker_behind_lines();
      address_t a;
      case_begin("marker_behind_lines");
      a = fresh_line(1);
      send_line(a, 5'd8, make_line(a, 11), 40);
      a = fresh_line(1);
      send_line(a, 5'd7, make_line(a, 6), 40);
      a = fresh_line(1);
      send_line(a, 5'd7, make_line(a, 6), 40);
      push_commit(5'd7, write_beats_pushed);
      wait_commits();
      while (commit_pending[7])
        @(posedge clk);
      commit_and_wait(5'd8);
    endtask

    task case_marker_every_slice();
      address_t a;
      int e;
      case_begin("marker_every_slice");
      e = txn_epoch[9];
      a = fresh_line(1);
      send_line(a, 5'd9, make_line(a, 11), 40);
      a = fresh_line(1);
      send_line(a, 5'd10, make_line(a, 11), 40);
      a = fresh_line(1);
      send_line(a, 5'd10, make_line(a, 10), 40);
      for (int i = 0; i < 600 && get_count(undurable, key3(9, e, 1)) != 0; i++)
        @(posedge clk);
      if (get_count(undurable, key3(9, e, 1)) != 0)
        fail("marker_every_slice: the full block with the line was not written");
      commit_and_wait(5'd9);
      commit_and_wait(5'd10);
    endtask

    task case_mode_flush();
      address_t a;
      longint acknowledged;
      case_begin("mode_flush");
      prepare_replay(2);
      a = fresh_line(0);
      push_write(2'b01, a, '0, 5'd11, 5'd0, make_line(a, 5), '0);
      wait_written();
      wait_cycles(5);
      request_replay(acknowledged);
      while (replay_lazy && cycle < acknowledged + 200)
        @(posedge clk);
      if (replay_lazy || first_block_read[0] > acknowledged + 100)
        fail("mode_flush: the switch to replay waited more than 100 cycles after the MODE write");
      finish_replay("mode_flush");
      set_mode(1);
      commit_and_wait(5'd11);
    endtask

    task case_mode_hint_in_flight();
      address_t a;
      address_t b;
      longint acknowledged;
      int hints_before;
      logic [31:0] status;
      case_begin("mode_hint_in_flight");
      prepare_replay(1);
      hold_reads[0] <= 1'b1;
      a = fresh_line(0);
      void'(push_hint(2'b01, a, '0));
      wait_request(a);
      request_replay(acknowledged);
      hints_before = hint_beats_taken;
      b = fresh_line(0);
      void'(push_hint(2'b01, b, '0));
      wait_cycles(50);
      register_read(REG_MODE, status);
      if (!replay_lazy || status[5:4] != 2'd1)
        fail("mode_hint_in_flight: switched to replay with a line read unanswered");
      hold_reads[0] <= 1'b0;
      finish_replay("mode_hint_in_flight");
      if (hint_beats_taken != hints_before)
        fail("mode_hint_in_flight: hint taken outside logging");
      set_mode(1);
      wait_written();
    endtask

    task case_mode_line_in_ingress();
      address_t a;
      longint acknowledged;
      int writes_before;
      case_begin("mode_line_in_ingress");
      prepare_replay(2);
      a = fresh_line(0);
      push_write(2'b01, a, '0, 5'd12, 5'd0, make_line(a, 7), '0);
      wait_written();
      request_replay(acknowledged);
      writes_before = write_beats_taken;
      a = fresh_line(0);
      push_write(2'b01, a, '0, 5'd12, 5'd0, make_line(a, 3), '0);
      finish_replay("mode_line_in_ingress");
      if (write_beats_taken != writes_before)
        fail("mode_line_in_ingress: line taken outside logging");
      set_mode(1);
      commit_and_wait(5'd12);
    endtask

    task case_mode_line_on_spine();
      address_t a;
      longint acknowledged;
      case_begin("mode_line_on_spine");
      prepare_replay(2);
      hold_reads[1] <= 1'b1;
      a = fresh_line(1);
      void'(push_hint(2'b01, a, '0));
      push_write(2'b01, a, '0, 5'd13, 5'd0, make_line(a, 6), '0, -1, 0, cycle + 2);
      wait_written();
      a = fresh_line(0);
      push_write(2'b01, a, '0, 5'd13, 5'd0, make_line(a, 4), '0);
      fork
        request_replay(acknowledged);
      join_none
      wait_cycles(30);
      hold_reads[1] <= 1'b0;
      wait fork;
      finish_replay("mode_line_on_spine");
      set_mode(1);
      commit_and_wait(5'd13);
    endtask

    task case_mode_open_txn();
      address_t a;
      longint acknowledged;
      case_begin("mode_open_txn");
      prepare_replay(2);
      a = fresh_line(0);
      push_write(2'b01, a, '0, 5'd14, 5'd0, make_line(a, 5), '0);
      a = fresh_line(1);
      push_write(2'b01, a, '0, 5'd14, 5'd0, make_line(a, 5), '0, -1, 0, cycle + 2);
      wait_written();
      request_replay(acknowledged);
      push_commit(5'd14);
      finish_replay("mode_open_txn");
      register_check(REG_OPEN_TXNS, 32'h1 << 14, 32'h1 << 14, "mode_open_txn: OPEN_TXNS in replay");
      if (!cm_req_valid || commit_pending[14])
        fail("mode_open_txn: commit taken outside logging");
      set_mode(1);
      wait_commits();
      while (commit_pending[14])
        @(posedge clk);
    endtask

    // the hint follows the writes by one to eight cycles from either phase, since the outcome depends on both
    task case_no_writeback();
      address_t a;
      case_begin("no_writeback");
      for (int gap = 1; gap <= 8; gap++) begin
        a = fresh_line(0);
        wait_cycles(gap % 2);
        hold_reads[0] <= 1'b1;
        push_write(2'b11, a, a, 5'd15, 5'd15, make_line(a, 6), make_line(a, 9), '0);
        void'(push_hint(2'b01, a, '0, write_beats_pushed, cycle + (gap + 1) / 2));
        wait_written();
        wait_cycles(4);
        hold_reads[0] <= 1'b0;
        commit_and_wait(5'd15);
        expect_line_reads(a, 1, $sformatf("no_writeback with the hint %0d cycles after the writes", (gap + 1) / 2));
      end
    endtask

    // the last of the first transaction's records runs from the current block into the next, where the second
    // transaction follows, and the current block's write-done is held
    task case_straddle_reorder(input string name, input int sizes [4], input logic [4:0] txns [4],
                                         input bit commit_first);
      address_t a;
      int block;
      logic [39:0] held;
      case_begin(name);
      block = wrap(session_start[0] + frontier[0], log_blocks[0]);
      held = 40'((log_base[0] + block) * 4);
      hold_address[0] <= held;
      hold_block[0] <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        a = fresh_line(0);
        send_line(a, txns[i], make_line(a, sizes[i]), 40);
      end
      while (!media_image[0].exists(held) && cycle < case_start + 2000)
        @(posedge clk);
      wait_cycles(30);
      if (commit_first)
        push_commit(txns[0]);
      push_commit(txns[3]);
      wait_commits();
      wait_cycles(200);
      if (!commit_pending[txns[3]])
        fail($sformatf("%s: acknowledged while block %0d was not written", name, block));
      hold_block[0] <= 1'b0;
      while (commit_pending[txns[3]] || (commit_pending[txns[0]] && commit_first))
        @(posedge clk);
      commit_open_transactions();
    endtask

    task case_reserve_hint_alloc();
      address_t a;
      address_t b;
      case_begin("reserve_hint_alloc");
      register_write(slice_register(0, HINTS_EXPIRED), 32'd0);
      occupy(0, 62);
      a = fresh_line(0);
      b = fresh_line(0);
      push_write(2'b01, a, '0, 5'd16, 5'd0, make_line(a, 5), '0);
      void'(push_hint(2'b01, b, '0, write_beats_pushed, cycle + 1));
      wait_written();
      discard(0);
      wait_cycles(40);
      void'(push_hint(2'b01, a, '0));
      push_write(2'b01, b, '0, 5'd16, 5'd0, make_line(b, 7), '0, -1, 0, cycle + 2);
      wait_written();
      wait_cycles(60);
      hold_marked[0] <= 1'b0;
      commit_and_wait(5'd16);
      discard(0);
      expect_line_reads(b, 1, "reserve_hint_alloc");
    endtask

    task case_reserve_join();
      address_t a;
      address_t b;
      case_begin("reserve_join");
      register_write(slice_register(0, HINTS_EXPIRED), 32'd0);
      occupy(0, 62);
      a = fresh_line(0);
      b = fresh_line(0);
      void'(push_hint(2'b01, a, '0));
      push_write(2'b01, b, '0, 5'd17, 5'd0, make_line(b, 4), '0, -1, 0, cycle + 1);
      wait_written();
      wait_request(b);
      discard(0);
      void'(push_hint(2'b01, b, '0));
      wait_written();
      wait_cycles(40);
      push_write(2'b01, a, '0, 5'd17, 5'd0, make_line(a, 8), '0);
      wait_written();
      wait_cycles(60);
      hold_marked[0] <= 1'b0;
      commit_and_wait(5'd17);
      discard(0);
      expect_line_reads(a, 2, "reserve_join");
    endtask

    task case_same_line_hhww();
      address_t a;
      case_begin("same_line_hhww");
      a = fresh_line(0);
      void'(push_hint(2'b01, a, '0));
      void'(push_hint(2'b01, a, '0, 0, cycle + 30));
      push_write(2'b01, a, '0, 5'd18, 5'd0, make_line(a, 4), '0, hints_pushed - 1, 1);
      push_write(2'b01, a, '0, 5'd18, 5'd0, make_line(a, 10), '0, hints_pushed - 1, 3);
      commit_and_wait(5'd18);
      expect_line_reads(a, 1, "same_line_hhww");
    endtask

    task case_same_line_hwhw();
      address_t a;
      case_begin("same_line_hwhw");
      a = fresh_line(0);
      send_line(a, 5'd19, make_line(a, 5), 40);
      wait_written();
      wait_cycles(20);
      send_line(a, 5'd19, make_line(a, 8), 40);
      commit_and_wait(5'd19);
      expect_line_reads(a, 2, "same_line_hwhw");
    endtask

    task case_write_before_hint();
      address_t a;
      case_begin("write_before_hint");
      a = fresh_line(0);
      void'(push_hint(2'b01, a, '0, 0, cycle + 2));
      push_write(2'b01, a, '0, 5'd20, 5'd0, make_line(a, 6), '0, -1, 0, cycle + 2);
      commit_and_wait(5'd20);
      clear_hints_before_home_write("write_before_hint");
      write_home(a);
      push_write(2'b01, a, '0, 5'd20, 5'd0, make_line(a, 7), '0);
      commit_and_wait(5'd20);
      expect_line_reads(a, 2, "write_before_hint");
    endtask

    task run_case(input string name);
      case (name)
        "same_line_hwhw": case_same_line_hwhw();
        "same_line_hhww": case_same_line_hhww();
        "both_lanes": case_both_lanes();
        "no_writeback": case_no_writeback();
        "write_before_hint": case_write_before_hint();
        "fill_back_to_back": case_fill_back_to_back();
        "discard_after_hint": case_discard_after_hint();
        "discard_unfilled": case_discard_unfilled();
        "reserve_hint_alloc": case_reserve_hint_alloc();
        "reserve_join": case_reserve_join();
        "flush_until_durable": case_flush_until_durable();
        "late_line": case_late_line();
        "marker_behind_lines": case_marker_behind_lines();
        "marker_every_slice": case_marker_every_slice();
        "reorder_straddle":
          case_straddle_reorder("reorder_straddle", '{11, 11, 11, 11}, '{5'd21, 5'd21, 5'd21, 5'd22}, 1'b1);
        "report_in_log_order":
          case_straddle_reorder("report_in_log_order", '{11, 11, 10, 11}, '{5'd23, 5'd23, 5'd23, 5'd24}, 1'b0);
        "mode_flush": case_mode_flush();
        "mode_line_in_ingress": case_mode_line_in_ingress();
        "mode_line_on_spine": case_mode_line_on_spine();
        "mode_open_txn": case_mode_open_txn();
        "mode_hint_in_flight": case_mode_hint_in_flight();
        default: fail($sformatf("no case named %s", name));
      endcase
    endtask

    task test_murphi();
      int start [4];
      int count [4];
      string only_case;
      string murphi_cases [$] = '{"same_line_hwhw", "same_line_hhww", "both_lanes", "write_before_hint",
                                  "fill_back_to_back", "discard_after_hint", "discard_unfilled", "reserve_join",
                                  "flush_until_durable", "marker_behind_lines", "marker_every_slice",
                                  "reorder_straddle", "report_in_log_order", "mode_flush", "mode_line_in_ingress",
                                  "mode_line_on_spine", "mode_open_txn", "mode_hint_in_flight", "no_writeback",
                                  "reserve_hint_alloc", "late_line"};
      watchdog_cycles = 150000;
      power_on();
      start_logging(512, 65535, 65535);
      wait_durable(2000, "first commit");
      for (int k = 0; k < 4; k++)
        first_block[k] = wrap(session_start[k] + frontier[k], log_blocks[k]);

      if ($value$plusargs("case=%s", only_case)) begin
        run_case(only_case);
      end else begin
        foreach (murphi_cases[i])
          run_case(murphi_cases[i]);
      end
      drain_and_check();

      // the whole log once more through replay
      for (int k = 0; k < 4; k++) begin
        start[k] = first_block[k];
        count[k] = wrap(session_start[k] + frontier[k] - first_block[k], log_blocks[k]);
      end
      set_mode(0);
      run_replay(start, count, 60);
    endtask

    // A write claims every hint of its line taken before it or in its own cycle. Once the write's record is
    // retired by OLDEST, software may write the line home without a discard, and the next write of the line is
    // encoded against the new home copy.
    task test_hint_retire();
      address_t line [4];
      int id;
      longint paired;
      int start [4];
      int count [4];

      watchdog_cycles = 20000;
      power_on();
      start_logging(256, -1, 65535);
      wait_durable(2000, "first commit");

      // two hints of each line, looked up and filled long before the first write (three in slice 3, both lanes
      // of one beat in slice 1)
      for (int k = 0; k < 4; k++)
        line[k] = fresh_line(k);
      void'(push_hint(2'b01, line[0], '0));
      void'(push_hint(2'b11, line[1], line[1]));
      void'(push_hint(2'b01, line[2], '0));
      void'(push_hint(2'b01, line[3], '0));
      void'(push_hint(2'b01, line[0], '0, -1, cycle + 30));
      void'(push_hint(2'b01, line[3], '0, -1, cycle + 30));
      void'(push_hint(2'b01, line[3], '0, -1, cycle + 40));
      wait_hints();
      wait_cycles(100);

      // in slice 2 the second hint is taken in the same cycle as the first write
      paired = cycle + 4;
      id = push_hint(2'b01, line[2], '0, -1, paired);
      push_write(2'b01, line[2], '0, 5'd7, 5'd0, make_line(line[2], 6), '0, -1, 0, paired);
      wait_written();
      if (hint_accept_cycle[id] != line_taken_cycle)
        fail($sformatf("bench: hint taken in cycle %0d and write in cycle %0d, planned together",
                       hint_accept_cycle[id], line_taken_cycle));
      for (int k = 0; k < 4; k++)
        if (k != 2)
          push_write(2'b01, line[k], '0, 5'd7, 5'd0, make_line(line[k], 3 + k), '0);
      commit_and_wait(5'd7);

      // retiring every record so far retires each hint with its write, so the home copies may change
      for (int k = 0; k < 4; k++) begin
        oldest[k] = wrap(session_start[k] + frontier[k], log_blocks[k]);
        register_write(slice_register(k, OLDEST), 32'(oldest[k]));
      end
      for (int k = 0; k < 4; k++)
        write_home(line[k]);

      // second writes, the one in slice 1 behind a hint of its own
      id = push_hint(2'b01, line[1], '0);
      push_write(2'b01, line[1], '0, 5'd8, 5'd0, make_line(line[1], 3), '0, id, 40);
      for (int k = 0; k < 4; k++)
        if (k != 1)
          push_write(2'b01, line[k], '0, 5'd8, 5'd0, make_line(line[k], 3 + k % 2), '0);
      commit_and_wait(5'd8);
      drain_and_check();
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after the second writes");

      // the log from OLDEST replays the second writes against the new home copies
      for (int k = 0; k < 4; k++) begin
        start[k] = oldest[k];
        count[k] = wrap(session_start[k] + frontier[k] - oldest[k], log_blocks[k]);
      end
      set_mode(0);
      run_replay(start, count, 60);
    endtask

    // ten-word lines of slice k, each behind a hint of its own, for about the given number of blocks, committed
    task fill_blocks(input int k, input int blocks, input logic [4:0] txn);
      address_t line;
      for (int i = 0; i < (blocks * BLOCK_WORDS + 9) / 10; i++) begin
        line = fresh_line(k);
        send_line(line, txn, make_line(line, 10), 40);
      end
      commit_and_wait(txn);
    endtask

    // two hints of a line, looked up and filled, then its first write, committed, which leaves one hint on the entry
    task serve_line(input address_t line, input logic [4:0] txn, output line_t data);
      void'(push_hint(2'b01, line, '0));
      void'(push_hint(2'b01, line, '0, -1, cycle + 30));
      wait_hints();
      wait_cycles(100);
      data = make_line(line, 4);
      push_write(2'b01, line, '0, txn, 5'd0, data, '0);
      commit_and_wait(txn);
    endtask

    function int tail_block(int k);
      return wrap(session_start[k] + frontier[k], log_blocks[k]);
    endfunction

    // the block in which the line's latest durable record begins
    function int record_block(int k, address_t line);
      if (!record_start_block[k].exists(line))
        return -1;
      return wrap(session_start[k] + record_start_block[k][line], log_blocks[k]);
    endfunction

    function int blocks_between(int k, int from, int to);
      return wrap(to - from, log_blocks[k]);
    endfunction

    // RECORD_START after a commit, which closed the tail block, names the next one
    task read_record_start(input int k, output int block);
      logic [31:0] data;
      register_read(slice_register(k, RECORD_START), data);
      block = int'(data);
      if (block != tail_block(k))
        fail($sformatf("slice %0d: RECORD_START reads %0d after a commit, expected the tail's block %0d", k, block,
                       tail_block(k)));
    endtask

    task check_hint_counts(input int k, input int live, input int expired, input string what);
      register_check(slice_register(k, HINTS_LIVE), 32'(live), 32'hFFFF_FFFF, {what, ", HINTS_LIVE"});
      register_check(slice_register(k, HINTS_EXPIRED), 32'(expired), 32'hFFFF_FFFF, {what, ", HINTS_EXPIRED"});
    endtask

    // whether a replay of the range gives the line, its record decoded against the present home copy
    function bit replay_gives(int k, int start, int count, address_t address, line_t data);
      expect_replay(k, start, count);
      for (int i = 0; i + 1 < replay_expected[k].size(); i++)
        if (!replay_expected[k][i].commit && replay_expected[k][i].address == address && !replay_expected[k][i].half
            && {replay_expected[k][i + 1].data, replay_expected[k][i].data} == data)
          return 1'b1;
      return 1'b0;
    endfunction

    // A served entry of slice k, then traffic, then OLDEST moved to the block after the first write's record,
    // which retires that record and both hints. Software writes the line home, and the second write must fetch
    // the new home copy.
    task dropped_case(input string name, input int k, input int traffic_blocks, output address_t line,
                      output line_t second);
      line_t first;
      int target;
      int behind;
      $display("case %s", name);
      case_start = cycle;
      line = fresh_line(k);
      serve_line(line, 5'(2 * k + 1), first);
      read_record_start(k, target);
      fill_blocks(k, traffic_blocks, 5'(2 * k + 2));
      behind = blocks_between(k, target, tail_block(k));
      $display("case %s: OLDEST to block %0d, %0d blocks behind the tail, %0d after the first write's record", name,
               target, behind, blocks_between(k, record_block(k, line), target));
      if (blocks_between(k, record_block(k, line), target) == 0)
        fail($sformatf("bench: %s: OLDEST planned at the first write's record", name));
      if ((behind >= 64) != (traffic_blocks >= 64))
        fail($sformatf("bench: %s: OLDEST planned at %0d blocks behind the tail", name, behind));
      check_hint_counts(k, 1, 0, {name, ", before OLDEST"});
      oldest[k] = target;
      register_write(slice_register(k, OLDEST), 32'(target));
      check_hint_counts(k, 0, 1, {name, ", after OLDEST"});
      write_home(line);
      second = make_line(line, 5);
      push_write(2'b01, line, '0, 5'(2 * k + 1), 5'd0, second, '0);
      commit_and_wait(5'(2 * k + 1));
      expect_line_reads(line, 2, {name, ": the two writes"});
    endtask

    // How a write of OLDEST treats an entry that a write has read and that keeps a hint for a later write of the
    // line, one slice for each case. A new value at least 16 blocks before the first write's record keeps the
    // line. A new value past that record drops it, fewer than 64 blocks behind the tail (dated) and 64 or more,
    // with the entry first read four epochs back (undated). A write of the present value keeps an undated line.
    task test_oldest_epochs();
      address_t line [4];
      line_t first [4];
      line_t second [4];
      int target;
      int start [4];
      int count [4];

      watchdog_cycles = 40000;
      power_on();
      start_logging(512, -1, 65535);
      wait_durable(2000, "first commit");

      // kept, in slice 0
      $display("case kept");
      case_start = cycle;
      fill_blocks(0, 4, 5'd1);
      read_record_start(0, target);
      fill_blocks(0, 24, 5'd1);
      line[0] = fresh_line(0);
      serve_line(line[0], 5'd2, first[0]);
      $display("case kept: OLDEST to block %0d, %0d blocks behind the tail, %0d before the first write's record",
               target, blocks_between(0, target, tail_block(0)), blocks_between(0, target, record_block(0, line[0])));
      if (blocks_between(0, target, record_block(0, line[0])) < 20 || blocks_between(0, target, tail_block(0)) >= 64)
        fail("bench: kept: OLDEST not planned 20 blocks before the record and fewer than 64 behind the tail");
      check_hint_counts(0, 1, 0, "kept, before OLDEST");
      oldest[0] = target;
      register_write(slice_register(0, OLDEST), 32'(target));
      check_hint_counts(0, 1, 0, "kept, after OLDEST");
      second[0] = make_line(line[0], 5);
      push_write(2'b01, line[0], '0, 5'd2, 5'd0, second[0], '0);
      commit_and_wait(5'd2);
      expect_line_reads(line[0], 1, "kept: the two writes");

      // dropped, in slices 1 and 2
      dropped_case("dated", 1, 20, line[1], second[1]);
      dropped_case("undated", 2, 68, line[2], second[2]);

      // unchanged value, in slice 3, with OLDEST still where logging started
      $display("case unchanged");
      case_start = cycle;
      line[3] = fresh_line(3);
      serve_line(line[3], 5'd7, first[3]);
      fill_blocks(3, 68, 5'd8);
      $display("case unchanged: OLDEST at block %0d, %0d blocks behind the tail, first write's record %0d behind",
               oldest[3], blocks_between(3, oldest[3], tail_block(3)),
               blocks_between(3, record_block(3, line[3]), tail_block(3)));
      if (blocks_between(3, record_block(3, line[3]), tail_block(3)) < 66)
        fail("bench: unchanged: the first write's record is not 66 blocks behind the tail");
      check_hint_counts(3, 1, 0, "unchanged, before OLDEST");
      register_write(slice_register(3, OLDEST), 32'(oldest[3]));
      check_hint_counts(3, 1, 0, "unchanged, after OLDEST");
      second[3] = make_line(line[3], 5);
      push_write(2'b01, line[3], '0, 5'd7, 5'd0, second[3], '0);
      commit_and_wait(5'd7);
      expect_line_reads(line[3], 1, "unchanged: the two writes");

      drain_and_check();
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after the second writes");

      // The log from OLDEST gives every second write, and the first writes of slices 0 and 3, against the home
      // copies in place now, which are those their records were encoded against.
      for (int k = 0; k < 4; k++) begin
        start[k] = oldest[k];
        count[k] = blocks_between(k, oldest[k], tail_block(k));
        if (!replay_gives(k, start[k], count[k], line[k], second[k]))
          fail($sformatf("slice %0d: the log from OLDEST does not give the second write of %h", k, line[k]));
      end
      if (!replay_gives(0, start[0], count[0], line[0], first[0]))
        fail("kept: the log from OLDEST does not give the first write");
      if (!replay_gives(3, start[3], count[3], line[3], first[3]))
        fail("unchanged: the log from OLDEST does not give the first write");
      set_mode(0);
      run_replay(start, count, 100);
    endtask

    // A line that two writes read, the second more than four epochs (70 blocks) after the first, keeps one hint for
    // a third write. In slice 0 OLDEST is then written at least 16 blocks before the second write's record and past
    // the first's, fewer than 64 blocks behind the tail: the line is kept, and the third write reads it. In slice 1
    // OLDEST is written past the second write's record, which retires every record of the line: the line is
    // dropped, software writes it home, and the third write fetches the new home copy.
    task test_oldest_latest();
      string names [2] = '{"latest_kept", "latest_dropped"};
      address_t line [2];
      line_t third [2];
      int target;
      int before_second;
      int start [4];
      int count [4];

      watchdog_cycles = 60000;
      power_on();
      start_logging(512, -1, 65535);
      wait_durable(2000, "first commit");
      for (int k = 0; k < 2; k++) begin
        $display("case %s", names[k]);
        case_start = cycle;
        line[k] = fresh_line(k);
        void'(push_hint(2'b01, line[k], '0));
        void'(push_hint(2'b01, line[k], '0, -1, cycle + 30));
        void'(push_hint(2'b01, line[k], '0, -1, cycle + 60));
        wait_hints();
        wait_cycles(100);
        push_write(2'b01, line[k], '0, 5'(2 * k + 1), 5'd0, make_line(line[k], 4), '0);
        commit_and_wait(5'(2 * k + 1));
        fill_blocks(k, 70, 5'(2 * k + 2));
        if (k == 0) begin
          read_record_start(k, target);
          fill_blocks(k, 24, 5'(2 * k + 2));
        end
        push_write(2'b01, line[k], '0, 5'(2 * k + 1), 5'd0, make_line(line[k], 4), '0);
        commit_and_wait(5'(2 * k + 1));
        if (k == 1) begin
          fill_blocks(k, 4, 5'(2 * k + 2));
          read_record_start(k, target);
          fill_blocks(k, 20, 5'(2 * k + 2));
        end
        before_second = blocks_between(k, target, record_block(k, line[k]));
        $display("case %s: OLDEST to block %0d, %0d blocks behind the tail, second write's record %0d blocks after it",
                 names[k], target, blocks_between(k, target, tail_block(k)),
                 before_second < log_blocks[k] / 2 ? before_second : before_second - log_blocks[k]);
        if (blocks_between(k, target, tail_block(k)) >= 64)
          fail($sformatf("bench: %s: OLDEST planned 64 or more blocks behind the tail", names[k]));
        if (k == 0 && (before_second < 16 || before_second >= log_blocks[k] / 2))
          fail("bench: latest_kept: OLDEST not planned 16 blocks before the second write's record");
        if (k == 1 && (before_second == 0 || before_second < log_blocks[k] / 2))
          fail("bench: latest_dropped: OLDEST not planned past the second write's record");
        check_hint_counts(k, 1, 0, {names[k], ", before OLDEST"});
        oldest[k] = target;
        register_write(slice_register(k, OLDEST), 32'(target));
        if (k == 0) begin
          check_hint_counts(k, 1, 0, {names[k], ", after OLDEST"});
        end else begin
          check_hint_counts(k, 0, 1, {names[k], ", after OLDEST"});
          write_home(line[k]);
        end
        third[k] = make_line(line[k], 5);
        push_write(2'b01, line[k], '0, 5'(2 * k + 1), 5'd0, third[k], '0);
        commit_and_wait(5'(2 * k + 1));
        expect_line_reads(line[k], k == 0 ? 1 : 2, {names[k], ": the three writes"});
      end
      drain_and_check();
      for (int k = 0; k < 2; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE after the third writes");

      // The log from OLDEST gives each third write against the home copy in place now.
      for (int k = 0; k < 4; k++) begin
        start[k] = oldest[k];
        count[k] = blocks_between(k, oldest[k], tail_block(k));
      end
      for (int k = 0; k < 2; k++)
        if (!replay_gives(k, start[k], count[k], line[k], third[k]))
          fail($sformatf("slice %0d: the log from OLDEST does not give the third write of %h", k, line[k]));
      set_mode(0);
      run_replay(start, count, 100);
    endtask

    // The two-free rule at exactly three free entries. For every node of the buffer's counting tree at levels 2 to 6,
    // the three free entries are the first of its left half and the first two of its right half, and every other
    // entry is busy. With HINT_TIMEOUT at 600, the buffer is built for each node from empty: one hint for each of
    // entries 0 to 62 in turn, a line whose read the media holds for each entry that stays busy and a plain line for
    // each of the three, then, unless entry 63 is one of the three, a write that misses with its read held, which
    // takes entry 63. The three filled entries then expire alone, since an entry waiting for its fill or held by a
    // write does not age, a hint of the held write's line joins its entry, and the reads are let go. A write that
    // misses then takes the lowest free entry, and a hint of a new line is taken in the next cycle, once with the
    // write in an even cycle and once in an odd one, so that in one of the two the hint acts in the cycle after the
    // allocation, when the buffer decides on the hint from the count before it. Two entries are still free, so the
    // hint must take an entry; its write then frees it. The other entries expire before the next node, and
    // HINTS_EXPIRED must count exactly the time-outs.
    task test_free_entries();
      localparam int FREE_TIMEOUT = 600;
      address_t held [4][64];
      address_t missed [4];
      address_t hinted [4];
      longint start_cycle;
      int free_entries [3];
      bit is_free [64];
      int expected_expired;
      int nodes;

      watchdog_cycles = 80000;
      power_on();
      start_logging(512, -1, FREE_TIMEOUT);
      wait_durable(2000, "first commit");
      served_begin("free_entries");
      expected_expired = 0;
      nodes = 0;
      for (int level = 2; level <= 6; level++) begin
        for (int node = 0; node < (64 >> level); node++) begin
          free_entries[0] = node << level;
          free_entries[1] = (node << level) + (1 << (level - 1));
          free_entries[2] = free_entries[1] + 1;
          is_free = '{default: 1'b0};
          foreach (free_entries[f])
            is_free[free_entries[f]] = 1'b1;
          for (int k = 0; k < 4; k++)
            hold_marked[k] <= 1'b1;

          // entries 0 to 62, two slices a beat
          for (int e = 0; e < 63; e++) begin
            for (int k = 0; k < 4; k++)
              held[k][e] = is_free[e] ? fresh_line(k) : marked_line(k);
            void'(push_hint(2'b11, held[0][e], held[1][e]));
            void'(push_hint(2'b11, held[2][e], held[3][e]));
          end
          wait_hints();
          if (!is_free[63])
            for (int k = 0; k < 4; k++) begin
              held[k][63] = marked_line(k);
              push_write(2'b01, held[k][63], '0, 5'd5, 5'd0, make_line(held[k][63], 4), '0);
            end
          wait_written();
          wait_cycles(5 * FREE_TIMEOUT / 4 + 100);
          if (!is_free[63]) begin
            for (int k = 0; k < 4; k++)
              void'(push_hint(2'b01, held[k][63], '0));
            wait_hints();
          end
          wait_cycles(10);
          for (int k = 0; k < 4; k++)
            hold_marked[k] <= 1'b0;
          wait_cycles(200);

          // the slices' writes 8 cycles apart, each hint a cycle after its slice's write and the hint's own write
          // after it
          for (int parity = 0; parity < 2; parity++) begin
            start_cycle = cycle + 10;
            if (start_cycle % 2 != parity)
              start_cycle++;
            for (int k = 0; k < 4; k++) begin
              missed[k] = fresh_line(k);
              hinted[k] = fresh_line(k);
              push_write(2'b01, missed[k], '0, 5'd7, 5'd0, make_line(missed[k], 4), '0, -1, 0, start_cycle + 8 * k);
              void'(push_hint(2'b01, hinted[k], '0, -1, start_cycle + 8 * k + 1));
            end
            for (int k = 0; k < 4; k++)
              push_write(2'b01, hinted[k], '0, 5'd7, 5'd0, make_line(hinted[k], 4), '0, -1, 0,
                         start_cycle + 8 * k + 4);
            wait_written();
            wait_cycles(30);
          end

          // the three free entries and the 61 busy ones expire, one drop each
          expected_expired += is_free[63] ? 63 : 64;
          wait_cycles(5 * FREE_TIMEOUT / 4 - 200);
          nodes++;
        end
        commit_and_wait(5'd7);
        if (level != 6)
          commit_and_wait(5'd5);
        served_counts(0, expected_expired, $sformatf("free_entries, after the nodes of level %0d", level));
      end
      $display("free_entries: %0d nodes, %0d hints expired in each slice", nodes, expected_expired);
      drain_and_check();
    endtask

    // latest data written to each line of the served-entry test
    line_t served_data [address_t];

    task served_begin(input string name);
      wait_durable(4000, name);
      for (int k = 0; k < 4; k++)
        register_write(slice_register(k, HINTS_EXPIRED), 32'd0);
      for (int k = 0; k < 4; k++)
        check_hint_counts(k, 0, 0, {name, ", at the start"});
      $display("case %s", name);
      case_start = cycle;
    endtask

    task served_counts(input int live, input int expired, input string what);
      for (int k = 0; k < 4; k++)
        check_hint_counts(k, live, expired, what);
    endtask

    function void new_lines(ref address_t lines [4][$], input int count);
      for (int k = 0; k < 4; k++) begin
        lines[k].delete();
        for (int i = 0; i < count; i++)
          lines[k].push_back(fresh_line(k));
      end
    endfunction

    // ten-word lines in every slice, hinted only while the buffers hold no served entry
    task plain_lines(input int count [4], input bit hinted, input logic [4:0] txn);
      address_t line;
      int most;
      most = 0;
      for (int k = 0; k < 4; k++)
        if (count[k] > most)
          most = count[k];
      for (int i = 0; i < most; i++)
        for (int k = 0; k < 4; k++)
          if (i < count[k]) begin
            line = fresh_line(k);
            if (hinted)
              send_line(line, txn, make_line(line, 10), 40);
            else
              push_write(2'b01, line, '0, txn, 5'd0, make_line(line, 10), '0);
          end
      commit_and_wait(txn);
    endtask

    task plain_blocks(input int blocks, input bit hinted);
      int count [4];
      for (int k = 0; k < 4; k++)
        count[k] = (blocks * BLOCK_WORDS + 9) / 10;
      plain_lines(count, hinted, 5'd4);
    endtask

    // Hinted traffic that brings each slice's tail exactly the given number of blocks past start. A line may
    // take a block of its own while the commit's flush is held, so each step writes fewer lines than blocks.
    task pad_to(input int start [4], input int offset);
      int remaining [4];
      int count [4];
      bit done;
      for (int round = 0; round < 40; round++) begin
        done = 1'b1;
        for (int k = 0; k < 4; k++) begin
          remaining[k] = offset - blocks_between(k, start[k], tail_block(k));
          if (remaining[k] < 0 || remaining[k] > offset)
            fail($sformatf("bench: slice %0d tail already %0d blocks past %0d", k, offset - remaining[k], start[k]));
          count[k] = remaining[k] > 1 ? remaining[k] - 1 : remaining[k];
          if (count[k] != 0)
            done = 1'b0;
        end
        if (done)
          break;
        plain_lines(count, 1'b1, 5'd4);
      end
    endtask

    // two hints of each line, the first of every line ahead of the second, all looked up and filled
    task hint_lines(ref address_t lines [4][$], input int first, input int last);
      for (int pass = 0; pass < 2; pass++)
        for (int i = first; i < last; i++)
          for (int k = 0; k < 4; k++)
            void'(push_hint(2'b01, lines[k][i], '0));
      wait_hints();
      for (int k = 0; k < 4; k++)
        for (int i = first; i < last; i++)
          wait_request(lines[k][i]);
      wait_cycles(100);
    endtask

    // one write of each line, or of group 0 or 1 only (lines whose index plus the slice number is even or odd)
    task write_lines(ref address_t lines [4][$], input int first, input int last, input int words, input int group);
      for (int i = first; i < last; i++)
        for (int k = 0; k < 4; k++)
          if (group < 0 || (i + k) % 2 == group) begin
            served_data[lines[k][i]] = make_line(lines[k][i], words);
            push_write(2'b01, lines[k][i], '0, 5'd3, 5'd0, served_data[lines[k][i]], '0);
          end
      commit_and_wait(5'd3);
    endtask

    task expect_group_reads(ref address_t lines [4][$], input int group, input int count, input string what);
      for (int k = 0; k < 4; k++)
        foreach (lines[k][i])
          if (group < 0 || (i + k) % 2 == group)
            expect_line_reads(lines[k][i], count, $sformatf("%s, slice %0d line %0d", what, k, i));
    endtask

    task move_oldest(input int k, input int target);
      oldest[k] = target;
      register_write(slice_register(k, OLDEST), 32'(target));
    endtask

    // Entries 0 to 62 hold served lines of every slice. A write that misses takes entry 63 and waits for its
    // held fill, and a hint of its line is dropped, since no other entry is free. The write of OLDEST to target
    // drops the 63 served entries and keeps the waiting write's, and a second hint then joins it, so entry 63
    // is served after the read. In the slices of drop_second a write of OLDEST past that read drops it and the
    // next write fetches the line; in the others that write takes the last hint and frees the entry, and the
    // write after it fetches the line.
    task held_entry(input string name, input int target [4], input bit drop_second [4]);
      address_t held [4];
      int second;
      for (int k = 0; k < 4; k++) begin
        held[k] = marked_line(k);
        hold_marked[k] <= 1'b1;
        push_write(2'b01, held[k], '0, 5'd5, 5'd0, make_line(held[k], 5), '0);
      end
      wait_writes();
      for (int k = 0; k < 4; k++)
        wait_request(held[k]);
      for (int k = 0; k < 4; k++)
        void'(push_hint(2'b01, held[k], '0));
      wait_hints();
      wait_cycles(20);
      served_counts(63, 1, {name, ", hint of a waiting write in entry 63"});
      for (int k = 0; k < 4; k++)
        move_oldest(k, target[k]);
      served_counts(0, 64, {name, ", after OLDEST with a write waiting"});
      for (int k = 0; k < 4; k++)
        void'(push_hint(2'b01, held[k], '0));
      wait_hints();
      wait_cycles(20);
      served_counts(1, 64, {name, ", hint joined the waiting write"});
      for (int k = 0; k < 4; k++)
        hold_marked[k] <= 1'b0;
      wait_cycles(100);
      commit_and_wait(5'd5);
      served_counts(1, 64, {name, ", entry 63 served"});
      for (int k = 0; k < 4; k++)
        if (drop_second[k]) begin
          read_record_start(k, second);
          move_oldest(k, second);
        end
      for (int k = 0; k < 4; k++)
        check_hint_counts(k, drop_second[k] ? 0 : 1, drop_second[k] ? 65 : 64,
                          {name, drop_second[k] ? ", entry 63 after OLDEST" : ", entry 63 kept"});
      for (int k = 0; k < 4; k++) begin
        push_write(2'b01, held[k], '0, 5'd5, 5'd0, make_line(held[k], 6), '0);
        if (!drop_second[k])
          push_write(2'b01, held[k], '0, 5'd5, 5'd0, make_line(held[k], 7), '0);
      end
      commit_and_wait(5'd5);
      for (int k = 0; k < 4; k++)
        expect_line_reads(held[k], 2, $sformatf("%s, slice %0d: writes of the line in entry 63", name, k));
      for (int k = 0; k < 4; k++)
        check_hint_counts(k, 0, drop_second[k] ? 65 : 64, {name, ", after the writes of entry 63"});
    endtask

    // 63 served lines per slice, then a write of OLDEST at least 15 blocks before the block in which the tail
    // stood at their first writes and fewer than 48 blocks behind it, which keeps every one
    task kept_round(input string name, input int target [4], output int start [4]);
      address_t lines [4][$];
      served_begin(name);
      for (int k = 0; k < 4; k++) begin
        start[k] = tail_block(k);
        if (blocks_between(k, target[k], start[k]) < 15)
          fail($sformatf("bench: %s: OLDEST planned %0d blocks before the first writes", name,
                         blocks_between(k, target[k], start[k])));
      end
      new_lines(lines, 63);
      hint_lines(lines, 0, 63);
      write_lines(lines, 0, 63, 3, -1);
      served_counts(63, 0, {name, ", served"});
      plain_blocks(16, 1'b0);
      for (int k = 0; k < 4; k++)
        if (blocks_between(k, start[k], tail_block(k)) >= 48)
          fail($sformatf("bench: %s: first writes %0d blocks behind the tail", name,
                         blocks_between(k, start[k], tail_block(k))));
      $display("case %s: first writes from block %0d, OLDEST to block %0d, tail at %0d (slice 0)", name, start[0],
               target[0], tail_block(0));
      for (int k = 0; k < 4; k++)
        move_oldest(k, target[k]);
      served_counts(63, 0, {name, ", after OLDEST"});
      write_lines(lines, 0, 63, 3, -1);
      expect_group_reads(lines, -1, 1, {name, ": two writes"});
      served_counts(0, 0, {name, ", after the second writes"});
    endtask

    // every entry of every slice served, kept or dropped by writes of OLDEST as their first reads are dated
    task test_served_entries();
      address_t lines [4][$];
      int target [4];
      int start [4];
      int group_a [4];

      watchdog_cycles = 150000;
      power_on();
      start_logging(512, -1, 65535);
      wait_durable(2000, "first commit");

      // kept twice, the second round's first reads 80 blocks after the first's, five epochs on
      plain_blocks(4, 1'b1);
      for (int k = 0; k < 4; k++)
        read_record_start(k, target[k]);
      plain_blocks(20, 1'b1);
      kept_round("kept", target, start);
      for (int k = 0; k < 4; k++)
        read_record_start(k, target[k]);
      pad_to(start, 80);
      kept_round("kept again", target, start);

      // dated drop, with entries 62 and 63 reached by writes that miss
      served_begin("dated");
      new_lines(lines, 63);
      hint_lines(lines, 0, 62);
      write_lines(lines, 0, 62, 4, -1);
      begin
        address_t claimed [4];
        for (int k = 0; k < 4; k++) begin
          claimed[k] = marked_line(k);
          hold_marked[k] <= 1'b1;
          push_write(2'b01, claimed[k], '0, 5'd5, 5'd0, make_line(claimed[k], 5), '0);
        end
        wait_writes();
        for (int k = 0; k < 4; k++)
          wait_request(claimed[k]);
        for (int k = 0; k < 4; k++)
          void'(push_hint(2'b01, claimed[k], '0));
        wait_hints();
        wait_cycles(20);
        for (int k = 0; k < 4; k++)
          hold_marked[k] <= 1'b0;
        wait_cycles(100);
        commit_and_wait(5'd5);
        served_counts(63, 0, "dated, hint joined the write in entry 62");
        for (int k = 0; k < 4; k++) begin
          push_write(2'b01, claimed[k], '0, 5'd5, 5'd0, make_line(claimed[k], 6), '0);
          push_write(2'b01, claimed[k], '0, 5'd5, 5'd0, make_line(claimed[k], 7), '0);
        end
        commit_and_wait(5'd5);
        for (int k = 0; k < 4; k++)
          expect_line_reads(claimed[k], 2, $sformatf("dated, slice %0d: writes of the line in entry 62", k));
        served_counts(62, 0, "dated, entry 62 freed");
      end
      hint_lines(lines, 62, 63);
      write_lines(lines, 62, 63, 4, -1);
      served_counts(63, 0, "dated, served");
      for (int k = 0; k < 4; k++)
        read_record_start(k, target[k]);
      held_entry("dated", target, '{1'b0, 1'b0, 1'b1, 1'b1});
      foreach (lines[k])
        foreach (lines[k][i])
          write_home(lines[k][i]);
      write_lines(lines, 0, 63, 5, -1);
      expect_group_reads(lines, -1, 2, "dated: two writes with a home write between");

      // first reads of the two groups in different epochs, and OLDEST between them drops only the earlier group
      served_begin("epochs");
      new_lines(lines, 63);
      hint_lines(lines, 0, 63);
      write_lines(lines, 0, 63, 4, 0);
      for (int k = 0; k < 4; k++)
        read_record_start(k, target[k]);
      plain_blocks(16, 1'b0);
      for (int k = 0; k < 4; k++) begin
        start[k] = tail_block(k);
        if (blocks_between(k, target[k], start[k]) < 15)
          fail($sformatf("bench: epochs: OLDEST planned %0d blocks before the later group", blocks_between(k,
                         target[k], start[k])));
      end
      write_lines(lines, 0, 63, 4, 1);
      plain_blocks(16, 1'b0);
      served_counts(63, 0, "epochs, before OLDEST");
      for (int k = 0; k < 4; k++)
        move_oldest(k, target[k]);
      for (int k = 0; k < 4; k++) begin
        group_a[k] = k % 2 == 0 ? 32 : 31;
        check_hint_counts(k, 63 - group_a[k], group_a[k], "epochs, after OLDEST");
      end
      for (int k = 0; k < 4; k++)
        foreach (lines[k][i])
          if ((i + k) % 2 == 0)
            write_home(lines[k][i]);
      write_lines(lines, 0, 63, 5, -1);
      expect_group_reads(lines, 0, 2, "epochs: earlier group, two writes with a home write between");
      expect_group_reads(lines, 1, 1, "epochs: later group, two writes");
      for (int k = 0; k < 4; k++)
        check_hint_counts(k, 0, group_a[k], "epochs, after the second writes");

      // undated, OLDEST 64 or more blocks behind the tail
      served_begin("undated");
      new_lines(lines, 63);
      hint_lines(lines, 0, 63);
      write_lines(lines, 0, 63, 4, -1);
      for (int k = 0; k < 4; k++)
        read_record_start(k, target[k]);
      plain_blocks(68, 1'b0);
      for (int k = 0; k < 4; k++)
        if (blocks_between(k, target[k], tail_block(k)) < 64)
          fail($sformatf("bench: undated: OLDEST planned %0d blocks behind the tail",
                         blocks_between(k, target[k], tail_block(k))));
      held_entry("undated", target, '{1'b1, 1'b1, 1'b0, 1'b0});
      foreach (lines[k])
        foreach (lines[k][i])
          write_home(lines[k][i]);
      write_lines(lines, 0, 63, 5, -1);
      expect_group_reads(lines, -1, 2, "undated: two writes with a home write between");

      drain_and_check();
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_LIVE), 32'd0, 32'hFFFF_FFFF, "HINTS_LIVE at the end");

      // the log from OLDEST gives the second writes against the new home copies
      for (int k = 0; k < 4; k++) begin
        start[k] = oldest[k];
        target[k] = blocks_between(k, oldest[k], tail_block(k));
        foreach (lines[k][i])
          if (!replay_gives(k, start[k], target[k], lines[k][i], served_data[lines[k][i]]))
            fail($sformatf("slice %0d: the log from OLDEST does not give the second write of %h", k, lines[k][i]));
      end
      set_mode(0);
      run_replay(start, target, 400);
    endtask

    // Record lengths for one slice that straddle every block boundary but the one at block exact, which a record
    // ends exactly.
    function void plan_straddles(ref int sizes [$], input int exact, input int words);
      int position;
      int remaining;
      int size;
      position = 0;
      while (position < words) begin
        remaining = exact * BLOCK_WORDS - position;
        if (remaining >= 2 && remaining <= MAX_RECORD_WORDS) begin
          size = remaining;
        end else if (remaining > MAX_RECORD_WORDS && remaining <= MAX_RECORD_WORDS + 2) begin
          size = 6;
        end else begin
          do
            size = 2 + below(MAX_RECORD_WORDS - 1);
          while ((position + size) % BLOCK_WORDS == 0 || remaining - size == 1);
        end
        sizes.push_back(size);
        position += size;
      end
    endfunction

    // the planned lengths of each slice from first[k] up to last[k], one line of each slice in turn
    task send_in_parts(ref int sizes [4][$], ref address_t lines [4][$], input int first [4], input int last [4]);
      address_t line;
      int most;
      most = 0;
      for (int k = 0; k < 4; k++)
        if (last[k] - first[k] > most)
          most = last[k] - first[k];
      for (int i = 0; i < most; i++)
        for (int k = 0; k < 4; k++)
          if (first[k] + i < last[k]) begin
            line = fresh_line(k);
            lines[k].push_back(line);
            send_line(line, 5'd3, make_line(line, sizes[k][first[k] + i]), 40);
          end
    endtask

    task check_record_start(input int expected [4], input string what);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, RECORD_START), 32'(expected[k]), 32'hFFFF_FFFF, what);
    endtask

    // RECORD_START names the latest block known to begin with a record header. Each slice logs records that
    // straddle every block boundary but one, which a record ends exactly, and replay from the block after it
    // (OLDEST and REPLAY_START both set there) must give exactly the lines whose records start there or later.
    task test_record_start();
      int exact [4] = '{2, 3, 2, 3};
      int first [4];
      int sizes [4][$];
      address_t lines [4][$];
      int none [4];
      int crossed [4];
      int ended [4];
      int all [4];
      int position;
      int expected [4];
      int start [4];
      int count [4];
      address_t planned [$];
      address_t parsed [$];

      watchdog_cycles = 30000;
      power_on();

      // decoded, read-only, and the offsets above it undecoded
      for (int k = 0; k < 4; k++) begin
        register_error_read(slice_register(k, 16));
        register_error_read(slice_register(k, 63));
        register_write(slice_register(k, RECORD_START), 32'd1, 1'b1);
      end

      // a write of TAIL in idle sets it, and logging starts at a block's first word
      for (int k = 0; k < 4; k++) begin
        first[k] = 10 + 7 * k;
        configure_slice(k, 64'h0800_0000 + 64'h0001_0000 * k, 64, first[k], first[k]);
        register_write(slice_register(k, FLUSH_TIMEOUT), 32'd65535);
      end
      check_record_start(first, "RECORD_START after a write of TAIL in idle");
      set_mode(1);
      check_record_start(first, "RECORD_START when logging starts");

      // the lines in three parts: past the first boundary, up to the exact block end, and the rest
      for (int k = 0; k < 4; k++) begin
        plan_straddles(sizes[k], exact[k], 5 * BLOCK_WORDS + 12);
        none[k] = 0;
        crossed[k] = -1;
        ended[k] = -1;
        all[k] = sizes[k].size();
        position = 0;
        foreach (sizes[k][i]) begin
          position += sizes[k][i];
          if (crossed[k] < 0 && position > BLOCK_WORDS)
            crossed[k] = i + 1;
          if (position == exact[k] * BLOCK_WORDS)
            ended[k] = i + 1;
        end
        if (ended[k] < 0 || crossed[k] >= ended[k])
          fail($sformatf("bench: slice %0d's plan has no exact block end after its first boundary", k));
      end

      // A record across a boundary leaves it where logging started, and one that ends exactly at a block's end
      // moves it to the next block. Reads while later lines are still being encoded must find that block too.
      send_in_parts(sizes, lines, none, crossed);
      wait_writes();
      wait_cycles(40);
      check_record_start(first, "RECORD_START after records across a block boundary");
      send_in_parts(sizes, lines, crossed, ended);
      wait_writes();
      wait_cycles(40);
      for (int k = 0; k < 4; k++)
        expected[k] = wrap(first[k] + exact[k], log_blocks[k]);
      check_record_start(expected, "RECORD_START after a record that ends exactly at a block's end");
      send_in_parts(sizes, lines, ended, all);
      check_record_start(expected, "RECORD_START while later records are encoded");
      wait_writes();
      wait_cycles(40);
      check_record_start(expected, "RECORD_START after later records across block boundaries");

      // the commit's flush closes the last block, and the tail's next block then begins with a header
      push_commit(5'd3);
      wait_commits();
      while (commit_pending[3])
        @(posedge clk);
      for (int k = 0; k < 4; k++)
        expected[k] = wrap(session_start[k] + frontier[k], log_blocks[k]);
      check_record_start(expected, "RECORD_START after a close");
      set_mode(0);
      check_record_start(expected, "RECORD_START kept in idle");

      // the log as planned, every header block found by the bench
      for (int k = 0; k < 4; k++) begin
        position = 0;
        foreach (lines[k][i]) begin
          if (!record_start_block[k].exists(lines[k][i]))
            fail($sformatf("bench: slice %0d's line %0d has no record", k, i));
          else if (record_start_block[k][lines[k][i]] != position / BLOCK_WORDS)
            fail($sformatf("bench: slice %0d's line %0d does not start in block %0d as planned", k, i,
                           position / BLOCK_WORDS));
          position += sizes[k][i];
        end
        if (!header_blocks[k].exists(wrap(first[k] + exact[k], log_blocks[k])))
          fail($sformatf("bench: slice %0d's block %0d does not begin with a header", k, first[k] + exact[k]));
      end

      // software retires the records before the returned block and replays from it to TAIL
      for (int k = 0; k < 4; k++) begin
        start[k] = wrap(first[k] + exact[k], log_blocks[k]);
        count[k] = wrap(expected[k] - start[k], log_blocks[k]);
        oldest[k] = start[k];
        register_write(slice_register(k, OLDEST), 32'(start[k]));
        planned.delete();
        parsed.delete();
        foreach (lines[k][i])
          if (record_start_block[k][lines[k][i]] >= exact[k])
            planned.push_back(lines[k][i]);
        expect_replay(k, start[k], count[k]);
        foreach (replay_expected[k][j])
          if (!replay_expected[k][j].commit && !replay_expected[k][j].half)
            parsed.push_back(replay_expected[k][j].address);
        if (parsed.size() != planned.size())
          fail($sformatf("slice %0d: %0d lines from block %0d on, %0d parsed from the log", k, planned.size(),
                         start[k], parsed.size()));
        foreach (planned[i])
          if (parsed[i] != planned[i])
            fail($sformatf("slice %0d: replay line %0d from block %0d is %h, logged %h", k, i, start[k], parsed[i],
                           planned[i]));
        $display("record start: slice %0d replays %0d of its %0d lines from block %0d", k, planned.size(),
                 lines[k].size(), start[k]);
      end
      run_replay(start, count, 60);

      // a write of TAIL in idle sets it again
      for (int k = 0; k < 4; k++) begin
        expected[k] = 40 + k;
        register_write(slice_register(k, TAIL), 32'(expected[k]));
      end
      check_record_start(expected, "RECORD_START after a write of TAIL in idle");
    endtask

    // a pulse between two clk edges, starting offset_ps after the edge just passed
    task pulse_core_reset(input int offset_ps, input int width_ps);
      #(real'(offset_ps) / 1000.0) rst_n = 1'b0;
      #(real'(width_ps) / 1000.0) rst_n = 1'b1;
    endtask

    // the edge after which the given condition holds, with that edge's updates made
    task wait_offered(input int what, input int limit);
      bit found;
      found = 1'b0;
      for (int i = 0; i < limit && !found; i++) begin
        @(posedge clk);
        #0.05;
        case (what)
          0: found = wr_valid && wr_hint_valid;
          1: found = cm_req_valid;
          default: found = rp_valid;
        endcase
      end
      if (!found)
        fail($sformatf("bench: nothing offered for reset case %0d within %0d cycles", what, limit));
    endtask

    task reconfigure_after_reset(input int tail [4]);
      wait_cycles(12);
      register_check(REG_STATUS, 32'h1, 32'h0000_FF01, "STATUS after a core reset");
      for (int k = 0; k < 4; k++)
        configure_slice(k, log_base[k], log_blocks[k], tail[k], tail[k]);
    endtask

    // Core reset pulses of 50 to 350 ps between two clk edges: with write and hint beats offered, with a commit
    // request whose ready would rise at the next edge, just before an acknowledgement, and in mid-replay with a beat
    // offered. Every ready, valid and acknowledge output of the core domain must be low from the first edge that
    // sees the reset, so no transfer is taken as the reset drops it.
    task test_core_reset_outputs();
      int start [4];
      int count [4];
      longint committed;
      int latency;

      watchdog_cycles = 40000;
      power_on();
      start_logging(512);
      wait_durable(2000, "first commit");
      core_outputs_strict = 1'b1;

      // beats on both ports at the first edge of the reset
      traffic_on = 1'b1;
      fork
        traffic(70);
      join_none
      for (int i = 0; i < 6; i++) begin
        wait_cycles(150 + below(150));
        wait_offered(0, 4000);
        pulse_core_reset(60 + 70 * i, 50 + 60 * i);
        reconfigure_after_reset(resume_tail);
        set_mode(1);
      end
      traffic_on = 1'b0;
      drain_and_check();

      // a commit request offered in the cycle before the reset, so that its ready would be computed at the edge
      push_commit(5'd25);
      wait_offered(1, 100);
      @(posedge clk);
      pulse_core_reset(200, 300);
      reconfigure_after_reset(resume_tail);
      set_mode(1);
      wait_commits();
      while (commit_pending[25])
        @(posedge clk);

      // an empty commit's acknowledgement would fall on the first edge of the reset
      push_commit(5'd26);
      wait_commits();
      while (commit_pending[26])
        @(posedge clk);
      latency = int'(last_ack_cycle[26] - commit_accept_cycle[26]);
      committed = commits_taken;
      push_commit(5'd27);
      while (commits_taken == committed) begin
        @(posedge clk);
        #0.05;
      end
      repeat (latency - 1) @(posedge clk);
      pulse_core_reset(150, 250);
      reconfigure_after_reset(resume_tail);
      set_mode(1);

      // replay beats offered at the first edge of the reset, twice, then the whole replay
      for (int i = 0; i < 120; i++) begin
        address_t line;
        line = fresh_line(i % 4);
        send_line(line, 5'd28, make_line(line, 2 + below(10)), 40);
      end
      drain_and_check();
      for (int k = 0; k < 4; k++) begin
        start[k] = session_start[k];
        count[k] = int'(frontier[k]);
      end
      set_mode(0);
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 4; k++) begin
          register_write(slice_register(k, REPLAY_START), 32'(start[k]));
          register_write(slice_register(k, REPLAY_BLOCKS), 32'(count[k]));
          expect_replay(k, start[k], count[k]);
        end
        rp_ready_percent = 40;
        set_mode(2);
        wait_cycles(20 + 80 * i);
        wait_offered(2, 1000);
        pulse_core_reset(100 + 300 * i, 350 - 250 * i);
        reconfigure_after_reset(start);
      end
      rp_ready_percent = 100;
      run_replay(start, count, 60);
      core_outputs_strict = 1'b0;
    endtask

    // One register access with a register reset pulse between two reg_clk edges: just after reg_ack rose (phase 0),
    // while the request waits (1), or after the request fell with reg_ack still high (2). The requester samples
    // reg_rst_n only on its clock edges, so it never sees the pulse and holds its request over it.
    task pulsed_access(input bit write, input logic [9:0] address, input logic [31:0] wdata, input int phase,
                       input real offset_ns, input real width_ns, output logic [31:0] rdata, output logic error);
      int waited;
      launch_command(write, address, wdata);
      @(posedge reg_req);
      command_valid = 1'b0;
      case (phase)
        0: @(posedge reg_ack);
        1: @(posedge reg_clk);
        default: @(negedge reg_req);
      endcase
      #(offset_ns) reg_rst_n = 1'b0;
      #(width_ns) reg_rst_n = 1'b1;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!command_done && !command_aborted && waited < 200);
      if (!command_done)
        fail($sformatf("register access to %h not completed after a register reset pulse in phase %0d", address,
                       phase));
      rdata = command_rdata;
      error = command_error;
    endtask

    // Register reset pulses of 0.2 to 4.2 ns between two reg_clk edges while an access is acknowledged or about to
    // be, with traffic running. reg_ack and reg_error must be low at the first reg_clk edge that sees the reset, and
    // a request held over it is made again.
    task test_register_reset_outputs();
      logic [31:0] data;
      logic error;

      watchdog_cycles = 30000;
      power_on();
      start_logging(512);
      register_write(slice_register(1, HINT_TIMEOUT), 32'd700);
      traffic_on = 1'b1;
      fork
        traffic(50);
      join_none
      wait_cycles(200);
      register_outputs_strict = 1'b1;

      for (int i = 0; i < 3; i++) begin
        pulsed_access(1'b0, slice_register(1, HINT_TIMEOUT), '0, 0, 0.3 + 0.9 * i, 4.2 - 1.6 * i, data, error);
        if (error || data != 32'd700)
          fail($sformatf("HINT_TIMEOUT read over a register reset gave %h (error %b)", data, error));
      end
      pulsed_access(1'b0, 10'h005, '0, 0, 0.4, 2.0, data, error);
      if (!error)
        fail("read of an undecoded address over a register reset gave no reg_error");
      pulsed_access(1'b1, slice_register(2, FLUSH_TIMEOUT), 32'd333, 0, 0.2, 3.0, data, error);
      if (error)
        fail("write of FLUSH_TIMEOUT over a register reset gave reg_error");
      register_check(slice_register(2, FLUSH_TIMEOUT), 32'd333, 32'hFFFF_FFFF, "FLUSH_TIMEOUT written over a register reset");
      for (int i = 0; i < 2; i++) begin
        pulsed_access(1'b0, slice_register(1, HINT_TIMEOUT), '0, 1, 0.5 + 2.0 * i, 0.2 + 2.0 * i, data, error);
        if (error || data != 32'd700)
          fail($sformatf("HINT_TIMEOUT read over a register reset gave %h (error %b)", data, error));
        pulsed_access(1'b0, 10'h0FF, '0, 2, 0.3 + 2.5 * i, 1.0 + 0.5 * i, data, error);
        if (!error)
          fail("read of an undecoded address over a register reset gave no reg_error");
      end
      register_outputs_strict = 1'b0;

      wait_cycles(300);
      traffic_on = 1'b0;
      drain_and_check();
    endtask

    // The simulator's random start (+verilator+rand+reset+2 and a seed) leaves the reset stretch in an unknown
    // state, and the first rst_n pulse falls and rises before the first clk edge. The core must stay in reset for
    // eight edges all the same, which the medN_reset check at every edge follows.
    task test_power_up_reset();
      watchdog_cycles = 20000;
      if (cycle != 0)
        fail("power_up_reset must be the first test of its run");
      #0.1 reg_rst_n = 1'b0;
      #0.1 rst_n = 1'b0;
      #0.15 rst_n = 1'b1;
      if (cycle != 0)
        fail("bench: the first clk edge came before the end of the first rst_n pulse");
      wait_cycles(10);
      media_armed = 1'b1;
      wait_cycles(20);
      #0.3 reg_rst_n = 1'b1;
      wait_cycles(7);
      register_check(REG_STATUS, 32'h1, 32'h0000_FF01, "STATUS after the first core reset");
      start_logging(256);
      for (int k = 0; k < 4; k++) begin
        address_t line;
        line = fresh_line(k);
        send_line(line, 5'd2, make_line(line, 2 + 3 * k), 40);
      end
      drain_and_check();
    endtask

    // Replay left early. rp_ready is held low, MODE is written to 0 and must read 0x120, and rp_ready is released.
    // Each slice may still send the line pair under way and the beat in its output register, and each of the three
    // merges its two entries, while block reads already made are absorbed. MODE must then reach 0, and a second
    // replay of the same range must give all of it.
    task test_replay_exit();
      localparam int EXIT_BOUND = 4 * (2 + 1) + 3 * 2;
      localparam int EXIT_CYCLES = 300;
      log_writer logs [4];
      int start [4];
      int count [4];
      logic [23:0] seq;
      logic [31:0] data;
      longint beats_before;
      longint released;
      int hold_at;

      watchdog_cycles = 40000;
      power_on();
      seq = 24'h000100;
      for (int k = 0; k < 4; k++) begin
        configure_slice(k, 64'h0900_0000 + 64'h0001_0000 * k, 64, 0, 0);
        logs[k] = new();
        build_log(logs[k], k, 110, 0, seq);
        start[k] = 4 + 3 * k;
        count[k] = logs[k].block_count();
        for (int b = 0; b < count[k]; b++)
          preload_block(k, start[k] + b, logs[k].block(b));
      end

      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 4; k++) begin
          register_write(slice_register(k, REPLAY_START), 32'(start[k]));
          register_write(slice_register(k, REPLAY_BLOCKS), 32'(count[k]));
          expect_replay(k, start[k], count[k]);
        end
        hold_at = i == 0 ? 40 + below(20) : 95 + below(20);
        beats_before = replay_beats_seen;
        set_mode(2);
        while (replay_beats_seen - beats_before < hold_at)
          @(posedge clk);
        rp_ready_percent = 0;
        wait_cycles(30);
        register_write(REG_MODE, 32'd0);
        register_check(REG_MODE, 32'h120, 32'hFFFF_FFFF, "MODE after a write of 0 during replay");

        exit_beats = 0;
        exit_beat_bound = EXIT_BOUND;
        exit_watch = 1'b1;
        released = cycle;
        rp_ready_percent = 100;
        do
          register_read(REG_MODE, data);
        while (data != 0 && cycle < released + EXIT_CYCLES);
        if (data != 0)
          fail($sformatf("MODE reads %h %0d cycles after rp_ready was released, expected 0", data, cycle - released));
        wait_cycles(20);
        exit_watch = 1'b0;
        if (half_open)
          fail("replay left early between the two halves of a line");
        $display("replay exit: held after %0d beats, %0d beats after the release, MODE 0 after %0d cycles",
                 replay_beats_seen - beats_before - exit_beats, exit_beats, cycle - released);
        for (int k = 0; k < 4; k++)
          replay_expected[k].delete();
      end

      for (int k = 0; k < 4; k++)
        discard(k);
      rp_ready_percent = 80;
      run_replay(start, count, 60);
      rp_ready_percent = 100;
    endtask

    // An empty commit of T, then a line of T taken d cycles after the commit's transfer, for d from 1 to 10, which
    // takes in the cycle of the acknowledgement. The line is a protocol error exactly when it is taken while the
    // commit is pending, and it belongs to T's next commit either way.
    task test_protocol_errors();
      longint planned;
      int commit_delay;
      int write_delay;
      int latency;
      int offset;
      bit ack_cycle_seen;
      address_t line;
      logic [4:0] t;

      watchdog_cycles = 30000;
      power_on();
      start_logging(256);
      wait_durable(2000, "first commit");
      register_write(REG_PROTOCOL_ERRORS, 32'd0);
      protocol_errors_expected = 0;

      // the drivers' delays from a request's earliest cycle to its transfer, and an empty commit's latency
      planned = cycle + 10;
      push_commit(5'd4, -1, planned);
      wait_commits();
      while (commit_pending[4])
        @(posedge clk);
      commit_delay = int'(commit_accept_cycle[4] - planned);
      latency = int'(last_ack_cycle[4] - commit_accept_cycle[4]);
      planned = cycle + 10;
      line = fresh_line(0);
      push_write(2'b01, line, '0, 5'd4, 5'd0, make_line(line, 4), '0, -1, 0, planned);
      wait_writes();
      write_delay = int'(line_taken_cycle - planned);
      commit_and_wait(5'd4);
      $display("protocol errors: commit taken %0d and write %0d cycles after their earliest cycle, empty commit acknowledged %0d cycles after it was taken",
               commit_delay, write_delay, latency);

      ack_cycle_seen = 1'b0;
      for (int d = 1; d <= 10; d++) begin
        t = 5'(5 + d);
        planned = cycle + 10;
        push_commit(t, -1, planned);
        line = fresh_line(d % 4);
        push_write(2'b01, line, '0, t, 5'd0, make_line(line, 3), '0, -1, 0, planned + commit_delay + d - write_delay);
        wait_writes();
        wait_commits();
        while (commit_pending[t])
          @(posedge clk);
        offset = int'(line_taken_cycle - commit_accept_cycle[t]);
        if (offset != d)
          fail($sformatf("bench: line taken %0d cycles after the commit, planned %0d", offset, d));
        if (line_taken_cycle == last_ack_cycle[t])
          ack_cycle_seen = 1'b1;
        $display("protocol errors: line %0d cycles after the empty commit of %0d, acknowledged after %0d, %0d errors",
                 d, t, last_ack_cycle[t] - commit_accept_cycle[t], protocol_errors_expected);
        wait_cycles(4);
        register_check(REG_PROTOCOL_ERRORS, 32'(protocol_errors_expected), 32'hFFFF_FFFF,
                       $sformatf("PROTOCOL_ERRORS after a line %0d cycles after an empty commit", d));
        commit_and_wait(t);
      end
      if (!ack_cycle_seen)
        fail("bench: no line fell in the cycle of its acknowledgement");
      drain_and_check();
    endtask

    // record lengths of one mix, each line drawn on its own
    function int mix_size(int mix);
      int pick;
      if (mix == 0)
        return below(5) == 0 ? 10 : 2;
      if (mix == 2)
        return 2 + below(5);
      if (mix == 3)
        return 4;

      // 2 to 10 words in weights 9, 7, 5, 3, 2, 1, 1, 1, 1 of 30, which average four words
      pick = below(30);
      if (pick < 9)
        return 2;
      if (pick < 16)
        return 3;
      if (pick < 21)
        return 4;
      if (pick < 24)
        return 5;
      if (pick < 26)
        return 6;
      return 7 + pick - 26;
    endfunction

    // one beat of a rate window, its two lanes on two slices and its hint lead_beats beats ahead
    function void push_rate_beat(int first, int i, int mix, int rewrite_percent, int lead_beats);
      address_t address [2];
      line_t data [2];
      logic [4:0] txn;
      int id;
      for (int lane = 0; lane < 2; lane++) begin
        address[lane] = workload_line((2 * i + lane) % 4, rewrite_percent);
        data[lane] = make_line(address[lane], mix_size(mix));
      end
      txn = 5'((i / 64) % 16);
      id = push_hint(2'b11, address[0], address[1], first + i - lead_beats);
      hint_of_beat[write_beats_pushed] = id;

      // The window's first write waits while the hints get ahead, since the two ports take one beat a cycle
      // each and the lead would otherwise stay at what the start left it.
      push_write(2'b11, address[0], address[1], txn, txn, data[0], data[1], id, i == 0 ? lead_beats : 0);

      // the closes mix commits a transaction after its last beat once every 1024 beats, so every slice closes
      // a block each time
      if (mix == 2 && i % 1024 == 1023)
        push_commit(txn, first + i + 1);
    endfunction

    // Beats are made only a little ahead of their hints, so a window that runs slow leaves few beats behind
    // for the next one.
    task feed_rate_beats(input int first, ref int next, input int mix, input int rewrite_percent,
                         input int lead_beats);
      localparam int QUEUED_BEATS = 16;
      while (write_beats_pushed < write_beats_taken + lead_beats + QUEUED_BEATS) begin
        push_rate_beat(first, next, mix, rewrite_percent, lead_beats);
        next++;
      end
      @(posedge clk);
    endtask

    task rate_window(input string name, input int mix, input int rewrite_percent, input int lead_beats,
                     input int window_cycles, output real rate);
      localparam int WARM_BEATS = 400;
      int first;
      int next;
      int beats_start;
      longint window_start;
      longint lines_start;
      longint words_start;
      longint stall_start;
      real bytes;
      int lead;
      int lead_least;
      int lead_most;

      first = write_beats_pushed;
      next = 0;
      while (write_beats_taken < first + WARM_BEATS)
        feed_rate_beats(first, next, mix, rewrite_percent, lead_beats);
      window_start = cycle;
      lines_start = lines_accepted;
      words_start = words_accepted;
      stall_start = port_stall_cycles;
      beats_start = write_beats_taken;
      repeat (window_cycles)
        feed_rate_beats(first, next, mix, rewrite_percent, lead_beats);
      rate = real'(lines_accepted - lines_start) / real'(cycle - window_start);
      bytes = 8.0 * real'(words_accepted - words_start) / real'(lines_accepted - lines_start);
      $display("FIGURE %s_lines_per_cycle %0.4f", name, rate);
      $display("rate %s: %0d lines in %0d cycles, %0.1f bytes a record on average, write port not ready in %0d",
               name, lines_accepted - lines_start, cycle - window_start, bytes, port_stall_cycles - stall_start);
      lead_least = lead_beats;
      lead_most = 0;
      for (int b = beats_start; b < write_beats_taken; b++) begin
        lead = b - hint_accept_beats[hint_of_beat[b]];
        if (lead < lead_least)
          lead_least = lead;
        if (lead > lead_most)
          lead_most = lead;
      end
      $display("rate %s: hints %0d to %0d beats ahead, %s", name, lead_least, lead_most,
               rewrite_summary(beats_start, write_beats_taken));
    endtask

    // Sustained rate with each line's record length drawn on its own: a fifth ten-word records and the rest
    // all-zero deltas, then lengths of 2 to 10 words, then lengths of 2 to 6 words (32 bytes on average) with a
    // commit every 1024 beats. A fifth of each slice's lines are written again. Hints run 48 lines ahead of their
    // writes, and the media answers a line read 8 cycles after its request and sends write-done 8 cycles after a
    // block's last beat, with 64 request and beat credits.
    task test_rate_mixes();
      real rate [3];

      watchdog_cycles = 30000;
      read_delay = 8;
      done_delay = 8;
      request_capacity = 64;
      beat_capacity = 64;
      power_on();
      start_logging(4096);
      clear_rewrites();
      rate_window("ten_word", 0, REWRITE_PERCENT, 24, 6000, rate[0]);
      rate_window("two_to_ten", 1, REWRITE_PERCENT, 24, 6000, rate[1]);
      rate_window("closes", 2, REWRITE_PERCENT, 24, 6000, rate[2]);
      if (rate[0] < MIN_LINES_PER_CYCLE)
        fail($sformatf("rate ten_word: %0.4f lines a cycle, below %0.2f", rate[0], MIN_LINES_PER_CYCLE));
      if (rate[1] < MIN_LINES_PER_CYCLE)
        fail($sformatf("rate two_to_ten: %0.4f lines a cycle, below %0.2f", rate[1], MIN_LINES_PER_CYCLE));
      if (rate[2] < MIN_LINES_PER_CYCLE)
        fail($sformatf("rate closes: %0.4f lines a cycle, below %0.2f", rate[2], MIN_LINES_PER_CYCLE));
      drain_and_check(6000);
    endtask

    // Sustained rate with four-word records while 5% and then 20% of each slice's lines repeat one of its lines
    // 4 to 40 lines back, first at the rate mixes' settings and then at the interface's bounds: hints 56 beats
    // ahead, line reads answered 47 cycles after the request and write-done 11 cycles after the block's last
    // beat. During the bound windows a checkpointing host advances OLDEST in every slice every 500 cycles to the
    // latest block that begins with a record header at least 40 blocks behind the tail. The blocks of each
    // slice's log that were durable last in the last window are then replayed.
    task test_rewrite_rate();
      localparam int WINDOW_CYCLES = 4000;
      localparam int REPLAY_BLOCKS = 12;
      localparam int OLDEST_EVERY = 500;
      localparam int OLDEST_LAG = 40;
      string names [4] = '{"rewrite_5", "rewrite_20", "rewrite_bound_5", "rewrite_bound_20"};
      real rate [4];
      longint replay_end [4];
      int start [4];
      int count [4];
      bit advancing;
      int oldest_writes;

      watchdog_cycles = 40000;
      read_delay = 8;
      done_delay = 8;
      request_capacity = 64;
      beat_capacity = 64;
      power_on();
      start_logging(4096);
      clear_rewrites();
      rate_window(names[0], 3, 5, 24, WINDOW_CYCLES, rate[0]);
      rate_window(names[1], 3, 20, 24, WINDOW_CYCLES, rate[1]);

      // the last beat of a line read 47 cycles after its request, write-done 11 cycles after a block's last beat
      read_delay = 45;
      done_delay = 10;
      advancing = 1'b1;
      oldest_writes = 0;
      fork
        while (advancing) begin
          wait_cycles(OLDEST_EVERY);
          for (int k = 0; k < 4 && advancing; k++) begin
            int target;
            target = -1;
            for (int back = OLDEST_LAG; back < OLDEST_LAG + 20 && target < 0; back++)
              if (header_blocks[k].exists(wrap(session_start[k] + frontier[k] - back, log_blocks[k])))
                target = wrap(session_start[k] + frontier[k] - back, log_blocks[k]);
            if (target >= 0 && target != oldest[k]) begin
              oldest[k] = target;
              register_write(slice_register(k, OLDEST), 32'(target));
              oldest_writes++;
            end
          end
        end
      join_none
      rate_window(names[2], 3, 5, 56, WINDOW_CYCLES, rate[2]);
      rate_window(names[3], 3, 20, 56, WINDOW_CYCLES, rate[3]);
      advancing = 1'b0;
      wait_registers(4);
      $display("rate rewrite_bound: %0d writes of OLDEST, each at least %0d blocks behind the tail", oldest_writes,
               OLDEST_LAG);
      for (int k = 0; k < 4; k++)
        replay_end[k] = frontier[k];
      for (int k = 0; k < 4; k++)
        $display("channel %0d: longest read answer %0d cycles, longest write-done %0d cycles", k,
                 max_read_latency[k], max_done_latency[k]);
      foreach (rate[i])
        if (rate[i] < MIN_LINES_PER_CYCLE)
          fail($sformatf("rate %s: %0.4f lines a cycle, below %0.2f", names[i], rate[i], MIN_LINES_PER_CYCLE));

      // a register access takes about 60 cycles, so a round of four slices comes every 750 cycles or so
      if (oldest_writes < 32)
        fail($sformatf("bench: only %0d writes of OLDEST in the bound windows", oldest_writes));

      // The rate rule holds only within the interface's bounds, which the model can pass by up to two cycles when
      // two line reads are asked for a cycle apart, because their answers share the inbound channel. A slice that
      // stalls asks for reads in bursts, so the rates are checked first.
      for (int k = 0; k < 4; k++)
        if (max_read_latency[k] > 48 || max_done_latency[k] > 12)
          fail($sformatf("bench: channel %0d answered beyond the interface's bounds of the rate", k));
      drain_and_check(6000);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_EXPIRED), 32'h0, 32'hFFFF_FFFF, "HINTS_EXPIRED");

      // from the latest block that begins with a record header at least REPLAY_BLOCKS blocks before the end
      for (int k = 0; k < 4; k++) begin
        count[k] = REPLAY_BLOCKS;
        while (count[k] < replay_end[k]
               && !header_blocks[k].exists(wrap(session_start[k] + replay_end[k] - count[k], log_blocks[k])))
          count[k]++;
        start[k] = wrap(session_start[k] + replay_end[k] - count[k], log_blocks[k]);
      end
      set_mode(0);
      run_replay(start, count, 60);
    endtask

    // Sustained rate at the interface's bounds (hints 56 beats ahead, line reads answered 47 cycles after the
    // request, write-done 11 cycles after a block's last beat) with four-word records while every fourth line of
    // each slice is one of two lines of that slice, so that each of them is written every eighth line of its
    // slice and its next hint is always taken before its latest write. A checkpointing host advances OLDEST in
    // every slice every 500 cycles to the latest block that begins with a record header at least 40 blocks
    // behind the tail in the first window and at least 64 in the second. Each window runs long enough for the
    // tail to pass more than 64 blocks, four epochs of the old-line buffer's dates, after the lines' first writes.
    // Each of the eight lines is read from the media once, at its first hint, and no hint is dropped. The
    // latency bounds are checked over the whole session, so this test runs first in its session.
    task test_rewrite_often();
      localparam int WINDOW_CYCLES = 4000;
      localparam int OLDEST_EVERY = 500;
      string names [2] = '{"rewrite_often_40", "rewrite_often_64"};
      int lags [2] = '{40, 64};
      real rate [2];
      longint start_cycle;
      longint tail_start [4];
      bit advancing;
      int lag;
      int oldest_writes;
      int reads;

      watchdog_cycles = 40000;
      read_delay = 45;
      done_delay = 10;
      request_capacity = 64;
      beat_capacity = 64;
      power_on();
      start_logging(4096);
      clear_rewrites();
      hot_lines = 1'b1;
      start_cycle = cycle;
      advancing = 1'b1;
      oldest_writes = 0;
      lag = lags[0];
      fork
        while (advancing) begin
          wait_cycles(OLDEST_EVERY);
          for (int k = 0; k < 4 && advancing; k++) begin
            int target;
            target = -1;
            for (int back = lag; back < lag + 20 && target < 0; back++)
              if (header_blocks[k].exists(wrap(session_start[k] + frontier[k] - back, log_blocks[k])))
                target = wrap(session_start[k] + frontier[k] - back, log_blocks[k]);
            if (target >= 0 && target != oldest[k]) begin
              oldest[k] = target;
              register_write(slice_register(k, OLDEST), 32'(target));
              oldest_writes++;
            end
          end
        end
      join_none
      for (int w = 0; w < 2; w++) begin
        lag = lags[w];
        for (int k = 0; k < 4; k++)
          tail_start[k] = frontier[k];
        rate_window(names[w], 3, 0, 56, WINDOW_CYCLES, rate[w]);
        for (int k = 0; k < 4; k++)
          if (frontier[k] - tail_start[k] <= 64)
            fail($sformatf("bench: slice %0d's tail passed only %0d blocks in window %s", k,
                           frontier[k] - tail_start[k], names[w]));
      end
      advancing = 1'b0;
      hot_lines = 1'b0;
      wait_registers(4);
      $display("rate rewrite_often: %0d writes of OLDEST, each at least %0d and then %0d blocks behind the tail",
               oldest_writes, lags[0], lags[1]);
      for (int k = 0; k < 4; k++)
        $display("channel %0d: longest read answer %0d cycles, longest write-done %0d cycles", k,
                 max_read_latency[k], max_done_latency[k]);
      foreach (rate[i])
        if (rate[i] < MIN_LINES_PER_CYCLE)
          fail($sformatf("rate %s: %0.4f lines a cycle, below %0.2f", names[i], rate[i], MIN_LINES_PER_CYCLE));
      for (int k = 0; k < 4; k++)
        for (int which = 0; which < 2; which++) begin
          reads = line_reads(hot_line[k][which], start_cycle);
          $display("rewrite_often: slice %0d line %h read %0d times", k, hot_line[k][which], reads);
          if (reads != 1)
            fail($sformatf("rewrite_often: line %h of slice %0d, written every eighth line, read %0d times",
                           hot_line[k][which], k, reads));
        end
      if (oldest_writes < 32)
        fail($sformatf("bench: only %0d writes of OLDEST", oldest_writes));
      for (int k = 0; k < 4; k++)
        if (max_read_latency[k] > 48 || max_done_latency[k] > 12)
          fail($sformatf("bench: channel %0d answered beyond the interface's bounds of the rate", k));
      drain_and_check(6000);
      for (int k = 0; k < 4; k++)
        register_check(slice_register(k, HINTS_EXPIRED), 32'h0, 32'hFFFF_FFFF, "HINTS_EXPIRED");
    endtask

    task run_test(input string name);
      case (name)
        "workload": test_workload();
        "same_line": test_same_line();
        "commit": test_commit();
        "light_commit": test_light_commit();
        "reorder": test_reorder();
        "replay": test_replay();
        "resets": test_resets();
        "mode_change": test_mode_change();
        "hints": test_hints();
        "log_full": test_log_full();
        "block_carry": test_block_carry();
        "registers": test_registers();
        "murphi": test_murphi();
        "hint_retire": test_hint_retire();
        "record_start": test_record_start();
        "core_reset_outputs": test_core_reset_outputs();
        "register_reset_outputs": test_register_reset_outputs();
        "power_up_reset": test_power_up_reset();
        "replay_exit": test_replay_exit();
        "protocol_errors": test_protocol_errors();
        "rate_mixes": test_rate_mixes();
        "rewrite_rate": test_rewrite_rate();
        "oldest_epochs": test_oldest_epochs();
        "served_entries": test_served_entries();
        "rewrite_often": test_rewrite_often();
        "oldest_latest": test_oldest_latest();
        "free_entries": test_free_entries();
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask

    // Tests named together (+test=a,b) run one after another in one session, each from its own power-on reset, so
    // that related tests share one of the sign-off command's twelve runs. The media and port settings go back to
    // their defaults in between.
    task main_sequence();
      string names [$];
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (names[i]) begin
        if (i > 0) begin
          credit_percent = 100;
          rp_ready_percent = 100;
          read_latency_max = 32;
          done_latency_max = 16;
          read_delay = 0;
          done_delay = 0;
          request_capacity = 8;
          beat_capacity = 16;
        end
        $display("test %s", names[i]);
        watchdog_start = cycle;
        run_test(names[i]);
      end
    endtask

  endclass

  bench run = new();

  always @(posedge clk)
    cycle <= cycle + 1;

  // a commit is never offered beside a write beat, so the order of the two within a cycle never matters
  always @(posedge clk) begin
    if (wr_hint_valid && wr_hint_ready)
      hint_accept_beats[hint_beats_taken] = write_beats_taken;
    if (wr_valid && wr_ready) begin
      write_accept_cycle[write_beats_taken] = cycle;
      write_beats_taken++;
    end
    if (cm_req_valid && cm_req_ready)
      commits_taken++;
    if (wr_hint_valid && wr_hint_ready) begin
      hint_accept_cycle[hint_beats_taken] = cycle;
      hint_beats_taken++;
    end
    write_held = wr_valid && !wr_ready;
    commit_held = cm_req_valid && !cm_req_ready;
    commit_go = !commit_held && !write_held && commit_queue.size() != 0 && commit_queue[0].not_before <= cycle
                && commit_queue[0].after_writes <= write_beats_taken;

    if (commit_held) begin
    end else if (commit_go) begin
      cm_req_valid <= 1'b1;
      cm_req_txn <= commit_queue[0].txn;
      void'(commit_queue.pop_front());
    end else begin
      cm_req_valid <= 1'b0;
    end

    if (write_held) begin
    end else if (!commit_held && !commit_go && write_queue.size() != 0 && run.write_eligible(write_queue[0])) begin
      wr_valid <= 1'b1;
      wr_lane_valid <= write_queue[0].lanes;
      wr_addr <= write_queue[0].addr;
      wr_txn <= write_queue[0].txn;
      wr_data <= write_queue[0].data;
      void'(write_queue.pop_front());
    end else begin
      wr_valid <= 1'b0;
    end

    if (wr_hint_valid && !wr_hint_ready) begin
    end else if (hint_queue.size() != 0 && hint_queue[0].not_before <= cycle
                 && hint_queue[0].after_writes <= write_beats_taken) begin
      wr_hint_valid <= 1'b1;
      wr_hint_lane_valid <= hint_queue[0].lanes;
      wr_hint_addr <= hint_queue[0].addr;
      void'(hint_queue.pop_front());
    end else begin
      wr_hint_valid <= 1'b0;
    end

    // ready is drawn afresh every cycle, so a waiting beat is taken in some later cycle
    rp_ready <= run.below(100) < rp_ready_percent;
  end

  // a pulse between two edges is seen by no edge, so its fall is caught here
  always @(negedge rst_n)
    rst_n_fell = 1'b1;

  // the core-domain monitor, in a fixed order within each edge
  always @(posedge clk) begin
    bit core_low;
    bit core_may_be_low;

    // Core reset from the first edge that finds rst_n low or fallen, for at least CORE_RESET_EDGES edges and
    // until the synchronizer releases it. It may last until the LATEST_RELEASE_EDGES-th edge with rst_n high
    // after the last pulse.
    if (!rst_n)
      pin_high_run = 0;
    else if (rst_n_fell)
      pin_high_run = 1;
    else
      pin_high_run++;
    if ((!rst_n || rst_n_fell) && !in_reset) begin
      in_reset = 1'b1;
      reset_edge = 0;
      pin_low_edges = 0;
      core_reset_length = 0;
      med_reset_rose = 1'b0;
      med_reset_fell = 1'b0;
      run.core_reset_scoreboard();
    end
    rst_n_fell = 1'b0;
    reset_edge++;
    if (!rst_n)
      pin_low_edges++;
    core_low = in_reset && (reset_edge <= CORE_RESET_EDGES || pin_high_run <= SYNC_RELEASE_EDGES);
    core_may_be_low = core_low || pin_high_run <= LATEST_RELEASE_EDGES;
    if (in_reset && !core_low) begin
      in_reset = 1'b0;
      core_reset_length = reset_edge - 1;
    end

    // The slice's rst_n comes through three registers that the core reset clears, then the slice's pin
    // register and the med_reset register. The bench sees each register's value from the edge before, and
    // follows the shortest and the longest core reset through them. medN_reset must be high while the shortest
    // keeps it high, low once the longest has let it fall, the same in all four slices, and must not rise again
    // before the next reset.
    for (int k = 0; k < 4; k++)
      if (model_edges >= 3 && (med_reset[k] !== med_reset[0] || (med_reset_model && med_reset[k] !== 1'b1)
                               || (!med_reset_late && med_reset[k] !== 1'b0)))
        run.fail($sformatf("med%0d_reset is %b at edge %0d of a core reset, expected %s (rst_n low at %0d edges, %s)",
                           k, med_reset[k], reset_edge, run.med_reset_expected(), pin_low_edges, run.reset_progress()));
    if (model_edges >= 3) begin
      if (med_reset[0] === 1'b1 && med_reset_fell)
        run.fail($sformatf("med0_reset rose again at edge %0d of a core reset", reset_edge));
      if (med_reset[0] === 1'b1)
        med_reset_rose = 1'b1;
      else if (med_reset_rose)
        med_reset_fell = 1'b1;
    end
    med_reset_model = !slice_pin_model;
    slice_pin_model = spine_reset_model[2];
    spine_reset_model = core_low ? 3'b000 : {spine_reset_model[1:0], 1'b1};
    med_reset_late = !slice_pin_late;
    slice_pin_late = spine_reset_late[2];
    spine_reset_late = core_may_be_low ? 3'b000 : {spine_reset_late[1:0], 1'b1};
    if (model_edges < 3)
      model_edges++;

    if (core_low) begin
      if (reset_edge >= 2 && (wr_ready || wr_hint_ready || cm_req_ready))
        run.fail("a write, hint or commit port is ready while the core is in reset");
      if (core_outputs_strict && (wr_ready || wr_hint_ready || cm_req_ready || cm_ack_valid || rp_valid))
        run.fail($sformatf("at edge %0d of a core reset: %s", reset_edge, run.handshake_outputs()));

      // blocks that reach the media while the slices still run are kept for replay
      for (int k = 0; k < 4; k++)
        if (written_valid[k])
          media_image[k][written_address[k]] = written_data[k];
    end else begin
      if (port_state == PORT_CLOSED && (wr_ready || wr_hint_ready || cm_req_ready))
        run.fail($sformatf("port ready while closed (wr %b hint %b commit %b)", wr_ready, wr_hint_ready, cm_req_ready));

      run.accept_acks();

      if (rp_hold && (!rp_valid || {rp_data, rp_addr, rp_half, rp_commit, rp_txn, rp_seq} != rp_held))
        run.fail("replay beat withdrawn or changed before it was taken");
      rp_hold = rp_valid && !rp_ready;
      rp_held = {rp_data, rp_addr, rp_half, rp_commit, rp_txn, rp_seq};
      if (rp_valid && rp_ready)
        run.accept_replay_beat();

      if (wr_valid && wr_ready) begin
        if (wr_lane_valid == 2'b00)
          run.fail("bench offered a write beat with no lane");
        run.accept_lines();
        write_beats_accepted++;
      end
      if (cm_req_valid && cm_req_ready)
        run.accept_commit();

      for (int k = 0; k < 4; k++) begin
        if (request_event[k])
          requests_seen[k].push_back('{address: request_address[k], kind: request_kind[k], when: cycle});
        if (written_valid[k])
          run.block_written_event(k, written_address[k], written_data[k]);
        if (done_event[k])
          run.block_done_event(k, done_address[k]);
      end

      for (int t = 0; t < 32; t++)
        if (commit_pending[t] && ack_deadline[t] >= 0 && cycle > ack_deadline[t])
          run.fail($sformatf("transaction %0d durable in cycle %0d but not acknowledged by cycle %0d", t,
                         durable_cycle[t], ack_deadline[t]));
    end
  end

  // a pulse between two register clock edges is seen by no edge either
  always @(negedge reg_rst_n)
    reg_rst_n_fell = 1'b1;

  always @(posedge reg_clk) begin
    if (in_reset)
      core_reset_register_cycles++;
    else
      core_reset_register_cycles = 0;
    if (reg_ack && !previous_ack && core_reset_register_cycles >= 3)
      run.fail("reg_ack rose while the core was in reset");
    if (register_outputs_strict && (!reg_rst_n || reg_rst_n_fell) && (reg_ack || reg_error))
      run.fail($sformatf("reg_ack %b and reg_error %b at a register clock edge in a register reset (reg_req %b)",
                         reg_ack, reg_error, reg_req));
    reg_rst_n_fell = 1'b0;
    previous_ack = reg_ack;
  end

  // the drain must be complete when the first block read goes out
  always @(posedge clk) begin
    if (rst_n)
      for (int k = 0; k < 4; k++)
        if (request_event[k] && request_kind[k] && first_block_read[k] < 0)
          first_block_read[k] = cycle;
    if (replay_lazy && rst_n)
      for (int k = 0; k < 4; k++)
        if (request_event[k] && request_kind[k] && replay_lazy) begin
          for (int j = 0; j < 4; j++)
            if (expected_lines[j].size() != 0 || expected_markers[j].size() != 0)
              run.fail($sformatf("replay read a block while slice %0d still had %0d lines and %0d markers not durable",
                             j, expected_lines[j].size(), expected_markers[j].size()));
          for (int t = 0; t < 32; t++)
            if (commit_pending[t])
              run.fail($sformatf("replay started with the commit of transaction %0d pending", t));
          for (int j = 0; j < 4; j++)
            run.expect_replay(j, lazy_start[j], lazy_count[j]);
          replay_lazy = 1'b0;
        end
  end

  always @(posedge clk) begin
    if (!wr_valid)
      port_idle_cycles++;
    if (wr_valid && !wr_ready)
      port_stall_cycles++;
    if (wr_hint_valid && !wr_hint_ready)
      hint_stall_cycles++;
    if (wr_valid && !wr_ready && port_state == PORT_OPEN) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    bench_random = {seed, 32'h0BE4C4};
    run.reference_self_test();
    watchdog_cycles = 100000;
    run.clear_transactions();
    for (int k = 0; k < 4; k++) begin
      run.clear_slice(k);
      log_blocks[k] = 1;
      blocks_written_count[k] = 0;
      last_block_write_cycle[k] = 0;
    end
    run.main_sequence();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (cycle > 0);
    wait (cycle > watchdog_start + watchdog_cycles);
    run.fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    $finish;
  end

endmodule
