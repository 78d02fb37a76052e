module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic              stage1;
  logic [STAGES-2:0] later_stages;

  // asserted asynchronously, released on the STAGES-th edge after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      later_stages <= '0;
    end else begin
      stage1 <= 1'b1;
      later_stages[0] <= stage1;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        later_stages[stage] <= later_stages[stage-1];
      end
    end
  end

  assign rst_n_sync = later_stages[STAGES-2];

endmodule
