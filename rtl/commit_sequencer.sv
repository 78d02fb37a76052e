module commit_sequencer
  import rlog_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic [1:0]                                   taken_valid,
  input  logic [1:0][TXN_WIDTH-1:0]                    taken_txn,
  input  logic [1:0][1:0]                              taken_slice,
  input  logic                                         commit_valid,
  input  logic [TXN_WIDTH-1:0]                         commit_txn,
  output logic                                         marker_valid,
  output logic [SLICES-1:0]                            marker_mask,
  input  logic                                         marker_busy,

  input  logic [1:0]                                   sent_valid,
  input  logic [1:0][TXN_WIDTH-1:0]                    sent_txn,
  input  logic [1:0][1:0]                              sent_slice,

  input  logic [SLICES-1:0]                            durable_valid,
  input  logic [SLICES-1:0][TXN_WIDTH-1:0]             durable_txn,
  input  logic [SLICES-1:0][DURABLE_COUNT_WIDTH-1:0]   durable_count,

  input  logic                                         flush_all,
  output logic [SLICES-1:0]                            slice_flush,

  output logic                                         cm_ack_valid,
  output logic [TRANSACTIONS-1:0]                      cm_ack_mask,
  output logic [TRANSACTIONS-1:0]                      commit_pending,

  input  logic                                         error_clear,
  output logic [31:0]                                  protocol_errors,
  output logic [TRANSACTIONS-1:0]                      open_txns,
  output logic [5:0]                                   open_count,
  output logic                                         commits_idle
);

  // records in flight in a slice, plus its line queue, the spine and the encode stages ahead of allocation
  localparam int COUNT_WIDTH = 7;

  logic [TRANSACTIONS-1:0][SLICES-1:0][COUNT_WIDTH-1:0] outstanding;
  logic [TRANSACTIONS-1:0][SLICES-1:0]                  slice_mask;
  logic [TRANSACTIONS-1:0]                              pending;

  // entries sent to each slice, at most one a cycle
  logic [SLICES-1:0]                  slice_sent;
  logic [SLICES-1:0][TXN_WIDTH-1:0]   slice_sent_txn;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_sent[k] = 1'b0;
      slice_sent_txn[k] = sent_txn[0];
      for (int i = 0; i < 2; i++) begin
        if (sent_valid[i] && sent_slice[i] == 2'(k)) begin
          slice_sent[k] = 1'b1;
          slice_sent_txn[k] = sent_txn[i];
        end
      end
    end
  end

  // one-hot transaction decode, shared by the whole table
  logic [SLICES-1:0][TRANSACTIONS-1:0] sent_select;
  logic [SLICES-1:0][TRANSACTIONS-1:0] durable_select;
  logic [1:0][TRANSACTIONS-1:0]        taken_select;
  logic [TRANSACTIONS-1:0]             commit_select;
  logic [TRANSACTIONS-1:0]             marker_select;
  logic                                marker_busy_last;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      sent_select[k] = slice_sent[k] ? TRANSACTIONS'(1) << slice_sent_txn[k] : '0;
      durable_select[k] = durable_valid[k] ? TRANSACTIONS'(1) << durable_txn[k] : '0;
    end
    for (int i = 0; i < 2; i++) begin
      taken_select[i] = taken_valid[i] ? TRANSACTIONS'(1) << taken_txn[i] : '0;
    end
    commit_select = commit_valid ? TRANSACTIONS'(1) << commit_txn : '0;
    // markers are counted when they reach the bottom strip, one cycle after the ingress sends them
    marker_select = (marker_busy || marker_busy_last) ? TRANSACTIONS'(1) << commit_txn : '0;
  end

  // one durable report a slice, applied through one subtractor per slice
  logic [SLICES-1:0][COUNT_WIDTH-1:0] durable_result;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic [COUNT_WIDTH-1:0] selected;
      logic [COUNT_WIDTH-1:0] reported;
      selected = '0;
      for (int t = 0; t < TRANSACTIONS; t++) begin
        selected = selected | ({COUNT_WIDTH{durable_select[k][t]}} & outstanding[t][k]);
      end
      reported = COUNT_WIDTH'(durable_count[k])
                 - COUNT_WIDTH'(slice_sent[k] && slice_sent_txn[k] == durable_txn[k]);
      durable_result[k] = selected - reported;
    end
  end

  // table update
  logic [TRANSACTIONS-1:0][SLICES-1:0][COUNT_WIDTH-1:0] outstanding_next;
  logic [TRANSACTIONS-1:0][SLICES-1:0]                  slice_mask_next;
  logic [TRANSACTIONS-1:0][SLICES-1:0]                  busy;
  logic [TRANSACTIONS-1:0]                              complete;
  logic [TRANSACTIONS-1:0]                              pending_next;

  always_comb begin
    for (int t = 0; t < TRANSACTIONS; t++) begin
      for (int k = 0; k < SLICES; k++) begin
        logic taken;
        taken = (taken_select[0][t] && taken_slice[0] == 2'(k)) || (taken_select[1][t] && taken_slice[1] == 2'(k));
        outstanding_next[t][k] = ({COUNT_WIDTH{durable_select[k][t]}} & durable_result[k])
                                 | ({COUNT_WIDTH{!durable_select[k][t]}}
                                    & (outstanding[t][k] + COUNT_WIDTH'(sent_select[k][t])));
        slice_mask_next[t][k] = !commit_select[t] && (slice_mask[t][k] || taken);
        busy[t][k] = outstanding[t][k] != '0;
      end
      complete[t] = pending[t] && busy[t] == '0 && !marker_select[t];
      pending_next[t] = (pending[t] && !complete[t]) || commit_select[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      slice_mask <= '0;
      pending <= '0;
      marker_busy_last <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      slice_mask <= slice_mask_next;
      pending <= pending_next;
      marker_busy_last <= marker_busy;
    end
  end

  assign commit_pending = pending;

  // marker request, lines of the same cycle included
  logic [SLICES-1:0] commit_slices;

  always_comb begin
    commit_slices = slice_mask[commit_txn];
    for (int i = 0; i < 2; i++) begin
      if (taken_valid[i] && taken_txn[i] == commit_txn) begin
        commit_slices[taken_slice[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      marker_mask <= commit_slices;
    end
  end

  // acknowledge and flush
  logic [SLICES-1:0] flush_next;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      flush_next[k] = flush_all;
      for (int t = 0; t < TRANSACTIONS; t++) begin
        flush_next[k] = flush_next[k] || (pending[t] && busy[t][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_ack_valid <= 1'b0;
      cm_ack_mask <= '0;
      slice_flush <= '0;
      commits_idle <= 1'b0;
    end else begin
      cm_ack_valid <= complete != '0;
      cm_ack_mask <= complete;
      slice_flush <= flush_next;
      commits_idle <= pending == '0 && busy == '0;
    end
  end

  // protocol errors
  // A line is reported here one cycle after its port transfer, when a commit completed in the transfer cycle has
  // already left pending. Its acknowledge bit is set in exactly that cycle, so OR-ing the mask back in gives the
  // pending state of the transfer cycle.
  logic [TRANSACTIONS-1:0] pending_at_transfer;
  logic [1:0]              error_lines;
  logic [32:0]             error_sum;

  assign pending_at_transfer = pending | cm_ack_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_lines <= 2'b00;
    end else begin
      error_lines[0] <= taken_valid[0] && pending_at_transfer[taken_txn[0]];
      error_lines[1] <= taken_valid[1] && pending_at_transfer[taken_txn[1]];
    end
  end

  assign error_sum = {1'b0, protocol_errors} + 33'(error_lines[0]) + 33'(error_lines[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_errors <= '0;
    end else if (error_clear) begin
      protocol_errors <= '0;
    end else if (error_sum[32]) begin
      protocol_errors <= '1;
    end else begin
      protocol_errors <= error_sum[31:0];
    end
  end

  // open transactions
  logic [5:0] open_sum;

  always_comb begin
    open_sum = '0;
    for (int t = 0; t < TRANSACTIONS; t++) begin
      open_sum = open_sum + 6'(open_txns[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_txns <= '0;
      open_count <= '0;
    end else begin
      for (int t = 0; t < TRANSACTIONS; t++) begin
        open_txns[t] <= slice_mask[t] != '0 || pending[t];
      end
      open_count <= open_sum;
    end
  end

endmodule
