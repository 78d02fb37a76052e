module lane_select
  import rlog_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0,
  parameter int         MODE_STAGES = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             line_valid,
  input  spine_line_t [1:0]      line_lane,
  input  logic [1:0]             hint_valid,
  input  spine_hint_t [1:0]      hint_lane,
  input  logic [1:0]             mode_in,
  input  logic                   slice_reset_in,

  output logic                   sp_wr_valid,
  output logic                   sp_wr_kind,
  output logic [ADDR_WIDTH-1:0]  sp_wr_addr,
  output logic [TXN_WIDTH-1:0]   sp_wr_txn,
  output logic [SEQ_WIDTH-1:0]   sp_wr_seq,
  output logic [LINE_BITS-1:0]   sp_wr_data,
  output logic                   sp_hint_valid,
  output logic [ADDR_WIDTH-1:0]  sp_hint_addr,
  output logic [1:0]             sp_mode,
  output logic                   slice_rst_n
);

  // lane for this slice
  logic [1:0] line_take;
  logic [1:0] hint_take;

  assign line_take[0] = line_valid[0] && line_lane[0].destination == SLICE;
  assign line_take[1] = line_valid[1] && line_lane[1].destination == SLICE;
  assign hint_take[0] = hint_valid[0] && hint_lane[0].destination == SLICE;
  assign hint_take[1] = hint_valid[1] && hint_lane[1].destination == SLICE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_wr_valid <= 1'b0;
      sp_hint_valid <= 1'b0;
    end else begin
      sp_wr_valid <= line_take != 2'b00;
      sp_hint_valid <= hint_take != 2'b00;
    end
  end

  // one-hot selects keep the lane choice to one and-or gate a bit
  always_ff @(posedge clk) begin
    sp_wr_kind <= (line_take[0] && line_lane[0].kind) || (line_take[1] && line_lane[1].kind);
    sp_wr_addr <= ({ADDR_WIDTH{line_take[0]}} & line_lane[0].addr) | ({ADDR_WIDTH{line_take[1]}} & line_lane[1].addr);
    sp_wr_txn <= ({TXN_WIDTH{line_take[0]}} & line_lane[0].txn) | ({TXN_WIDTH{line_take[1]}} & line_lane[1].txn);
    sp_wr_seq <= ({SEQ_WIDTH{line_take[0]}} & line_lane[0].seq) | ({SEQ_WIDTH{line_take[1]}} & line_lane[1].seq);
    sp_wr_data <= ({LINE_BITS{line_take[0]}} & line_lane[0].data) | ({LINE_BITS{line_take[1]}} & line_lane[1].data);
    sp_hint_addr <= ({ADDR_WIDTH{hint_take[0]}} & hint_lane[0].addr) | ({ADDR_WIDTH{hint_take[1]}} & hint_lane[1].addr);
  end

  // mode and reset delayed so that every slice sees them after the same number of registers
  logic [MODE_STAGES:0][2:0] mode_delay;

  assign mode_delay[0] = {slice_reset_in, mode_in};

  for (genvar s = 0; s < MODE_STAGES; s++) begin : g_mode
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mode_delay[s+1] <= '0;
      end else begin
        mode_delay[s+1] <= mode_delay[s];
      end
    end
  end

  assign sp_mode = mode_delay[MODE_STAGES][1:0];
  assign slice_rst_n = mode_delay[MODE_STAGES][2];

endmodule
