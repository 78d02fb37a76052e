module write_ingress
  import rlog_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             wr_valid,
  output logic                             wr_ready,
  input  logic [1:0]                       wr_lane_valid,
  input  logic [2*ADDR_WIDTH-1:0]          wr_addr,
  input  logic [2*TXN_WIDTH-1:0]           wr_txn,
  input  logic [2*LINE_BITS-1:0]           wr_data,

  input  logic                             wr_hint_valid,
  output logic                             wr_hint_ready,
  input  logic [1:0]                       wr_hint_lane_valid,
  input  logic [2*ADDR_WIDTH-1:0]          wr_hint_addr,

  input  logic                             cm_req_valid,
  output logic                             cm_req_ready,
  input  logic [TXN_WIDTH-1:0]             cm_req_txn,

  input  logic                             ports_open,
  input  logic [TRANSACTIONS-1:0]          commit_pending,

  output logic [1:0]                       line_valid,
  output spine_line_t [1:0]                line_lane,
  output logic [1:0]                       hint_valid,
  output spine_hint_t [1:0]                hint_lane,
  input  logic [SLICES-1:0]                line_credit,
  input  logic [SLICES-1:0]                hint_credit,

  output logic [1:0]                       taken_valid,
  output logic [1:0][TXN_WIDTH-1:0]        taken_txn,
  output logic [1:0][1:0]                  taken_slice,
  output logic                             commit_valid,
  output logic [TXN_WIDTH-1:0]             commit_txn,
  input  logic                             marker_valid,
  input  logic [SLICES-1:0]                marker_mask,
  output logic                             marker_busy,

  output logic                             ingress_empty,
  output logic                             ingress_closed
);

  localparam int CREDIT_WIDTH = 3;
  localparam logic [CREDIT_WIDTH-1:0] LINE_CREDITS = CREDIT_WIDTH'(LINE_QUEUE_DEPTH);
  localparam logic [CREDIT_WIDTH-1:0] HINT_CREDITS = CREDIT_WIDTH'(HINT_QUEUE_DEPTH);

  // held write beat
  logic [1:0]                  beat_pending;
  logic                        beat_new;
  logic [1:0][ADDR_WIDTH-1:0]  beat_addr;
  logic [1:0][TXN_WIDTH-1:0]   beat_txn;
  logic [1:0][SEQ_WIDTH-1:0]   beat_seq;
  logic [1:0][LINE_BITS-1:0]   beat_data;

  // held hint beat
  logic [1:0]                  hint_pending;
  logic [1:0][ADDR_WIDTH-1:0]  hint_addr;

  // commit in progress
  logic                        commit_new;
  logic                        marker_wait;
  logic [SLICES-1:0]           marker_pending;
  logic [SLICES-1:0]           marker_held;
  logic [TXN_WIDTH-1:0]        commit_txn_held;
  logic [SEQ_WIDTH-1:0]        commit_seq_held;

  logic [SEQ_WIDTH-1:0]        sequence_number;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] line_credits;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] hint_credits;

  logic accept;
  logic hint_accept;
  logic commit_accept;

  assign accept = wr_valid && wr_ready;
  assign hint_accept = wr_hint_valid && wr_hint_ready;
  assign commit_accept = cm_req_valid && cm_req_ready;

  // sequence stamps, from the registered beat and commit in the cycle after capture
  logic [1:0]           taken_lanes;
  logic [SEQ_WIDTH-1:0] sequence_plus1;
  logic [SEQ_WIDTH-1:0] sequence_plus2;
  logic [SEQ_WIDTH-1:0] sequence_plus3;
  logic [SEQ_WIDTH-1:0] lane1_stamp;
  logic [SEQ_WIDTH-1:0] commit_stamp;
  logic [SEQ_WIDTH-1:0] sequence_next;
  logic [1:0][SEQ_WIDTH-1:0] beat_stamp;

  assign taken_lanes = beat_new ? beat_pending : 2'b00;
  assign sequence_plus1 = sequence_number + SEQ_WIDTH'(1);
  assign sequence_plus2 = sequence_number + SEQ_WIDTH'(2);
  assign sequence_plus3 = sequence_number + SEQ_WIDTH'(3);
  assign lane1_stamp = beat_pending[0] ? sequence_plus1 : sequence_number;

  always_comb begin
    case ({1'b0, taken_lanes[0]} + {1'b0, taken_lanes[1]})
      2'd0: commit_stamp = sequence_number;
      2'd1: commit_stamp = sequence_plus1;
      default: commit_stamp = sequence_plus2;
    endcase
    case ({1'b0, taken_lanes[0]} + {1'b0, taken_lanes[1]} + {1'b0, commit_new})
      2'd0: sequence_next = sequence_number;
      2'd1: sequence_next = sequence_plus1;
      2'd2: sequence_next = sequence_plus2;
      default: sequence_next = sequence_plus3;
    endcase
  end

  assign beat_stamp[0] = beat_new ? sequence_number : beat_seq[0];
  assign beat_stamp[1] = beat_new ? lane1_stamp : beat_seq[1];

  // credit state
  logic [SLICES-1:0] line_credit_ok;
  logic [SLICES-1:0] hint_credit_ok;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      line_credit_ok[k] = line_credits[k] != '0;
      hint_credit_ok[k] = hint_credits[k] != '0;
    end
  end

  // line lanes from the held beat
  logic [1:0] beat_destination0;
  logic [1:0] beat_destination1;
  logic [1:0] beat_go;
  logic [1:0] beat_left;
  logic       markers_turn;

  assign beat_destination0 = beat_addr[0][1:0];
  assign beat_destination1 = beat_addr[1][1:0];
  assign beat_go[0] = beat_pending[0] && line_credit_ok[beat_destination0];
  assign beat_go[1] = beat_pending[1] && line_credit_ok[beat_destination1]
                      && !(beat_pending[0] && beat_destination0 == beat_destination1);
  assign beat_left = beat_pending & ~beat_go;
  assign markers_turn = beat_pending == 2'b00;

  // commit markers take the lanes only when no beat is held
  logic [SLICES-1:0] marker_live;
  logic [SLICES-1:0] marker_mask_live;
  logic [SLICES-1:0] marker_ready;
  logic [SLICES-1:0] marker_first;
  logic [SLICES-1:0] marker_second;
  logic [SLICES-1:0] marker_sent;
  logic [SLICES-1:0] marker_left;
  logic [1:0]        marker_destination0;
  logic [1:0]        marker_destination1;

  assign marker_live = marker_valid ? marker_mask : marker_pending;
  assign marker_mask_live = marker_valid ? marker_mask : marker_held;
  assign marker_ready = markers_turn ? (marker_live & line_credit_ok) : '0;
  assign marker_first = marker_ready & (~marker_ready + SLICES'(1));
  assign marker_second = (marker_ready & ~marker_first) & (~(marker_ready & ~marker_first) + SLICES'(1));
  assign marker_sent = marker_first | marker_second;
  assign marker_left = marker_live & ~marker_sent;

  always_comb begin
    marker_destination0 = 2'd0;
    marker_destination1 = 2'd0;
    for (int k = 0; k < SLICES; k++) begin
      if (marker_first[k]) begin
        marker_destination0 = 2'(k);
      end
      if (marker_second[k]) begin
        marker_destination1 = 2'(k);
      end
    end
  end

  // spine lanes
  always_comb begin
    line_valid[0] = markers_turn ? (marker_first != '0) : beat_go[0];
    line_valid[1] = markers_turn ? (marker_second != '0) : beat_go[1];
    for (int i = 0; i < 2; i++) begin
      line_lane[i].kind = markers_turn ? ENTRY_COMMIT : ENTRY_LINE;
      line_lane[i].addr = markers_turn ? {{(ADDR_WIDTH-SLICES){1'b0}}, marker_mask_live} : beat_addr[i];
      line_lane[i].txn = markers_turn ? commit_txn_held : beat_txn[i];
      line_lane[i].seq = markers_turn ? commit_seq_held : beat_stamp[i];
      line_lane[i].data = beat_data[i];
    end
    line_lane[0].destination = markers_turn ? marker_destination0 : beat_destination0;
    line_lane[1].destination = markers_turn ? marker_destination1 : beat_destination1;
  end

  // hint lanes
  logic [1:0] hint_destination0;
  logic [1:0] hint_destination1;
  logic [1:0] hint_go;
  logic [1:0] hint_left;

  assign hint_destination0 = hint_addr[0][1:0];
  assign hint_destination1 = hint_addr[1][1:0];
  assign hint_go[0] = hint_pending[0] && hint_credit_ok[hint_destination0];
  assign hint_go[1] = hint_pending[1] && hint_credit_ok[hint_destination1]
                      && !(hint_pending[0] && hint_destination0 == hint_destination1);
  assign hint_left = hint_pending & ~hint_go;

  always_comb begin
    hint_valid = hint_go;
    for (int i = 0; i < 2; i++) begin
      hint_lane[i].addr = hint_addr[i];
    end
    hint_lane[0].destination = hint_destination0;
    hint_lane[1].destination = hint_destination1;
  end

  // credit counters
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] line_credits_next;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] hint_credits_next;
  logic [SLICES-1:0] line_credit_ok_next;
  logic [SLICES-1:0] hint_credit_ok_next;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic line_taken;
      logic hint_taken;
      line_taken = (line_valid[0] && line_lane[0].destination == 2'(k))
                   || (line_valid[1] && line_lane[1].destination == 2'(k));
      hint_taken = (hint_valid[0] && hint_destination0 == 2'(k))
                   || (hint_valid[1] && hint_destination1 == 2'(k));
      line_credits_next[k] = line_credits[k] - CREDIT_WIDTH'(line_taken) + CREDIT_WIDTH'(line_credit[k]);
      hint_credits_next[k] = hint_credits[k] - CREDIT_WIDTH'(hint_taken) + CREDIT_WIDTH'(hint_credit[k]);
      line_credit_ok_next[k] = line_credits_next[k] != '0;
      hint_credit_ok_next[k] = hint_credits_next[k] != '0;
    end
  end

  // readiness for the next cycle
  // the port register must be empty at the end of every cycle in which a beat is taken, so ready predicts
  // whether the beat held next cycle (taken now, or left over) will leave in that cycle. Both outcomes are
  // worked out before the port valid picks one, to keep it at the end of the path.
  function automatic logic lanes_drain(logic [1:0] lanes, logic [1:0] first, logic [1:0] second,
                                       logic [SLICES-1:0] credit_ok);
    return (!lanes[0] || credit_ok[first])
           && (!lanes[1] || credit_ok[second])
           && !(lanes == 2'b11 && first == second);
  endfunction

  logic markers_fit;
  logic beat_drains_taken;
  logic beat_drains_held;
  logic markers_finish_taken;
  logic markers_finish_held;
  logic hint_drains_taken;
  logic hint_drains_held;
  logic commit_busy_next;

  always_comb begin
    int marker_count;
    marker_count = 0;
    for (int k = 0; k < SLICES; k++) begin
      marker_count = marker_count + int'(marker_left[k]);
    end
    markers_fit = marker_count <= 2 && (marker_left & ~line_credit_ok_next) == '0;
  end

  assign beat_drains_taken = lanes_drain(wr_lane_valid, wr_addr[1:0], wr_addr[ADDR_WIDTH+1:ADDR_WIDTH],
                                         line_credit_ok_next);
  assign beat_drains_held = lanes_drain(beat_left, beat_destination0, beat_destination1, line_credit_ok_next);
  assign markers_finish_taken = marker_left == '0 || (wr_lane_valid == 2'b00 && markers_fit);
  assign markers_finish_held = marker_left == '0 || (beat_left == 2'b00 && markers_fit);

  assign hint_drains_taken = lanes_drain(wr_hint_lane_valid, wr_hint_addr[1:0],
                                         wr_hint_addr[ADDR_WIDTH+1:ADDR_WIDTH], hint_credit_ok_next);
  assign hint_drains_held = lanes_drain(hint_left, hint_destination0, hint_destination1, hint_credit_ok_next);

  assign commit_busy_next = commit_accept || commit_new || marker_left != '0;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pending <= 2'b00;
      beat_new <= 1'b0;
      hint_pending <= 2'b00;
      commit_new <= 1'b0;
      marker_wait <= 1'b0;
      marker_pending <= '0;
      sequence_number <= '0;
      wr_ready <= 1'b0;
      wr_hint_ready <= 1'b0;
      cm_req_ready <= 1'b0;
    end else begin
      beat_pending <= accept ? wr_lane_valid : beat_left;
      beat_new <= accept;
      hint_pending <= hint_accept ? wr_hint_lane_valid : hint_left;
      commit_new <= commit_accept;
      marker_wait <= commit_new;
      marker_pending <= marker_left;
      sequence_number <= sequence_next;
      wr_ready <= ports_open && (accept ? (beat_drains_taken && markers_finish_taken)
                                        : (beat_drains_held && markers_finish_held));
      wr_hint_ready <= ports_open && (hint_accept ? hint_drains_taken : hint_drains_held);
      // a request is taken no earlier than its second cycle, once its transaction has been looked at
      cm_req_ready <= ports_open && !commit_busy_next && cm_req_valid && !commit_accept
                      && !commit_pending[cm_req_txn];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credits <= {SLICES{LINE_CREDITS}};
      hint_credits <= {SLICES{HINT_CREDITS}};
    end else begin
      line_credits <= line_credits_next;
      hint_credits <= hint_credits_next;
    end
  end

  // payloads
  // A payload register loads in every cycle in which its port is ready, whether or not a transfer is offered,
  // because a port that is ready holds nothing after that cycle. The port valids then reach only a few control
  // flops instead of the enables of every payload bit.
  always_ff @(posedge clk) begin
    if (wr_ready) begin
      beat_addr <= wr_addr;
      beat_txn <= wr_txn;
      beat_data <= wr_data;
    end
    if (wr_hint_ready) begin
      hint_addr <= wr_hint_addr;
    end
    if (cm_req_ready) begin
      commit_txn_held <= cm_req_txn;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_new) begin
      beat_seq[0] <= sequence_number;
      beat_seq[1] <= lane1_stamp;
    end
    if (commit_new) begin
      commit_seq_held <= commit_stamp;
    end
    if (marker_valid) begin
      marker_held <= marker_mask;
    end
  end

  // reports to the commit sequencer, lines ahead of a commit taken in the same cycle
  always_comb begin
    taken_valid = beat_new ? beat_pending : 2'b00;
    taken_txn = beat_txn;
    taken_slice[0] = beat_destination0;
    taken_slice[1] = beat_destination1;
  end

  assign commit_valid = commit_new;
  assign commit_txn = commit_txn_held;
  assign marker_busy = marker_live != '0;

  assign ingress_empty = beat_pending == 2'b00
                         && hint_pending == 2'b00
                         && !commit_new
                         && !marker_wait
                         && marker_pending == '0
                         && line_credits == {SLICES{LINE_CREDITS}}
                         && hint_credits == {SLICES{HINT_CREDITS}};
  assign ingress_closed = !wr_ready && !wr_hint_ready && !cm_req_ready;

endmodule
