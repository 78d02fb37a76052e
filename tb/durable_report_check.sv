// Bound into every rlog_slice by make ci-durable-reports. The sign-off bench list leaves this file out, because
// signoff does not let the bench reach inside the design.
module durable_report_check (
  input logic       clk,
  input logic       rst_n,
  input logic       sp_dur_valid,
  input logic [4:0] sp_dur_txn,
  input logic [5:0] sp_dur_count
);

  // nothing is judged before the slice's first reset, so a random start passes
  bit reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && sp_dur_valid && (sp_dur_count < 6'd1 || sp_dur_count > 6'd8)) begin
      $display("BENCH FAIL");
      $error("%s, cycle %0d: %0d durable records of transaction %0d in one report, expected 1 to 8",
             rlog_tb.test_name, rlog_tb.cycle, sp_dur_count, sp_dur_txn);
    end
    if (!rst_n)
      reset_seen = 1'b1;
  end

endmodule

bind rlog_slice durable_report_check u_durable_report_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .sp_dur_valid (sp_dur_valid),
  .sp_dur_txn   (sp_dur_txn),
  .sp_dur_count (sp_dur_count)
);
