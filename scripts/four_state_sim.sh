#!/bin/sh
# Four-state simulation of rlog_top in Icarus: every control output is 0 or 1 from the fourth cycle of reset on.
# Usage: scripts/four_state_sim.sh [RTL_DIR]   (default rtl; run from the project root)
set -e

rtl=${1:-rtl}
out=build/tb/four_state
mkdir -p "$out"

# Icarus reads only part of SystemVerilog, so Yosys writes the RTL out as instances of its cell library, whose
# multiplexers pass an unknown select on as unknown rather than taking a default branch.
files="$rtl/rlog_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rlog_pkg.sv$' | tr '\n' ' ')"
yosys -q -l "$out/yosys.log" -p "
  read_slang $files tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
  hierarchy -top rlog_top
  proc
  opt_clean
  write_verilog -noattr -noexpr $out/rlog_top.v
"

cat > "$out/four_state_tb.v" <<'EOF'
`timescale 1ns/1ps
module four_state_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  integer cycle = 0;
  integer failures = 0;

  always #0.4545 clk = ~clk;
  initial begin
    #1.337;
    forever #2.5 reg_clk = ~reg_clk;
  end

  wire wr_ready;
  wire wr_hint_ready;
  wire cm_req_ready;
  wire cm_ack_valid;
  wire [31:0] cm_ack_mask;
  wire rp_valid;
  wire [255:0] rp_data;
  wire [39:0] rp_addr;
  wire rp_half;
  wire rp_commit;
  wire [4:0] rp_txn;
  wire [23:0] rp_seq;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;
  wire [19:0] scan_out;
  wire [3:0] req_valid;
  wire [3:0] req_kind;
  wire [159:0] req_addr;
  wire [23:0] req_tag;
  wire [3:0] out_valid;
  wire [159:0] out_addr;
  wire [15:0] out_tag;
  wire [3:0] out_last;
  wire [1023:0] out_data;
  wire [3:0] in_credit;
  wire [3:0] done_credit;
  wire [3:0] med_reset;

  // valids held low, data and addresses unknown
  rlog_top dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .scan_en(1'b0), .scan_in(20'h0), .scan_out(scan_out),
    .wr_valid(1'b0), .wr_ready(wr_ready), .wr_lane_valid(2'bx), .wr_addr({80{1'bx}}), .wr_txn({10{1'bx}}),
    .wr_data({1024{1'bx}}),
    .wr_hint_valid(1'b0), .wr_hint_ready(wr_hint_ready), .wr_hint_lane_valid(2'bx), .wr_hint_addr({80{1'bx}}),
    .cm_req_valid(1'b0), .cm_req_ready(cm_req_ready), .cm_req_txn(5'bx), .cm_ack_valid(cm_ack_valid),
    .cm_ack_mask(cm_ack_mask),
    .rp_valid(rp_valid), .rp_ready(1'b1), .rp_data(rp_data), .rp_addr(rp_addr), .rp_half(rp_half),
    .rp_commit(rp_commit), .rp_txn(rp_txn), .rp_seq(rp_seq),
    .reg_req(1'b0), .reg_write(1'bx), .reg_addr(10'bx), .reg_wdata(32'bx), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .med0_req_valid(req_valid[0]), .med0_req_kind(req_kind[0]), .med0_req_addr(req_addr[39:0]),
    .med0_req_tag(req_tag[5:0]), .med0_req_credit(1'b0), .med0_out_valid(out_valid[0]),
    .med0_out_addr(out_addr[39:0]), .med0_out_tag(out_tag[3:0]), .med0_out_last(out_last[0]),
    .med0_out_data(out_data[255:0]), .med0_out_credit(1'b0), .med0_in_valid(1'b0), .med0_in_kind(1'bx),
    .med0_in_tag(6'bx), .med0_in_last(1'bx), .med0_in_data({256{1'bx}}), .med0_in_credit(in_credit[0]),
    .med0_done_valid(1'b0), .med0_done_tag(4'bx), .med0_done_credit(done_credit[0]), .med0_reset(med_reset[0]),
    .med1_req_valid(req_valid[1]), .med1_req_kind(req_kind[1]), .med1_req_addr(req_addr[79:40]),
    .med1_req_tag(req_tag[11:6]), .med1_req_credit(1'b0), .med1_out_valid(out_valid[1]),
    .med1_out_addr(out_addr[79:40]), .med1_out_tag(out_tag[7:4]), .med1_out_last(out_last[1]),
    .med1_out_data(out_data[511:256]), .med1_out_credit(1'b0), .med1_in_valid(1'b0), .med1_in_kind(1'bx),
    .med1_in_tag(6'bx), .med1_in_last(1'bx), .med1_in_data({256{1'bx}}), .med1_in_credit(in_credit[1]),
    .med1_done_valid(1'b0), .med1_done_tag(4'bx), .med1_done_credit(done_credit[1]), .med1_reset(med_reset[1]),
    .med2_req_valid(req_valid[2]), .med2_req_kind(req_kind[2]), .med2_req_addr(req_addr[119:80]),
    .med2_req_tag(req_tag[17:12]), .med2_req_credit(1'b0), .med2_out_valid(out_valid[2]),
    .med2_out_addr(out_addr[119:80]), .med2_out_tag(out_tag[11:8]), .med2_out_last(out_last[2]),
    .med2_out_data(out_data[767:512]), .med2_out_credit(1'b0), .med2_in_valid(1'b0), .med2_in_kind(1'bx),
    .med2_in_tag(6'bx), .med2_in_last(1'bx), .med2_in_data({256{1'bx}}), .med2_in_credit(in_credit[2]),
    .med2_done_valid(1'b0), .med2_done_tag(4'bx), .med2_done_credit(done_credit[2]), .med2_reset(med_reset[2]),
    .med3_req_valid(req_valid[3]), .med3_req_kind(req_kind[3]), .med3_req_addr(req_addr[159:120]),
    .med3_req_tag(req_tag[23:18]), .med3_req_credit(1'b0), .med3_out_valid(out_valid[3]),
    .med3_out_addr(out_addr[159:120]), .med3_out_tag(out_tag[15:12]), .med3_out_last(out_last[3]),
    .med3_out_data(out_data[1023:768]), .med3_out_credit(1'b0), .med3_in_valid(1'b0), .med3_in_kind(1'bx),
    .med3_in_tag(6'bx), .med3_in_last(1'bx), .med3_in_data({256{1'bx}}), .med3_in_credit(in_credit[3]),
    .med3_done_valid(1'b0), .med3_done_tag(4'bx), .med3_done_credit(done_credit[3]), .med3_reset(med_reset[3])
  );

  wire [60:0] control = {wr_ready, wr_hint_ready, cm_req_ready, cm_ack_valid, cm_ack_mask, rp_valid,
                         req_valid, out_valid, in_credit, done_credit, med_reset};
  integer register_cycle = 0;

  // sampled between edges, from the fourth cycle of each domain's reset on
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 4 && ^control === 1'bx) begin
      failures = failures + 1;
      if (failures <= 5)
        $display("cycle %0d: unknown control output: wr_ready %b wr_hint_ready %b cm_req_ready %b cm_ack_valid %b cm_ack_mask %h rp_valid %b req_valid %b out_valid %b in_credit %b done_credit %b med_reset %b",
                 cycle, wr_ready, wr_hint_ready, cm_req_ready, cm_ack_valid, cm_ack_mask, rp_valid, req_valid,
                 out_valid, in_credit, done_credit, med_reset);
    end
  end

  always @(negedge reg_clk) begin
    register_cycle = register_cycle + 1;
    if (register_cycle >= 4 && reg_ack === 1'bx) begin
      failures = failures + 1;
      if (failures <= 5)
        $display("register cycle %0d: reg_ack unknown", register_cycle);
    end
  end

  initial begin
    #30 reg_rst_n = 1'b1;
    #10.2 rst_n = 1'b1;
    #400;
    if (failures == 0)
      $display("FOUR STATE PASS: no unknown control output in %0d cycles", cycle - 3);
    else
      $display("FOUR STATE FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
EOF

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "$out/four_state_tb.v" "$out/rlog_top.v" \
  "$(yosys-config --datdir)/simlib.v"
vvp -n "$out/four_state.vvp" > "$out/four_state.log"
cat "$out/four_state.log"
grep -q "^FOUR STATE PASS" "$out/four_state.log"
