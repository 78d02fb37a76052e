module spine_stage #(
  parameter int STAGES = 1,
  parameter int FORWARD_VALIDS = 1,
  parameter int FORWARD_WIDTH = 1,
  parameter int RETURN_VALIDS = 1,
  parameter int RETURN_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [FORWARD_VALIDS-1:0] forward_valid_in,
  input  logic [FORWARD_WIDTH-1:0]  forward_data_in,
  output logic [FORWARD_VALIDS-1:0] forward_valid_out,
  output logic [FORWARD_WIDTH-1:0]  forward_data_out,

  input  logic [RETURN_VALIDS-1:0]  return_valid_in,
  input  logic [RETURN_WIDTH-1:0]   return_data_in,
  output logic [RETURN_VALIDS-1:0]  return_valid_out,
  output logic [RETURN_WIDTH-1:0]   return_data_out
);

  logic [STAGES:0][FORWARD_VALIDS-1:0] forward_valid;
  logic [STAGES:0][FORWARD_WIDTH-1:0]  forward_data;
  logic [STAGES:0][RETURN_VALIDS-1:0]  return_valid;
  logic [STAGES:0][RETURN_WIDTH-1:0]   return_data;

  assign forward_valid[0] = forward_valid_in;
  assign forward_data[0] = forward_data_in;
  assign return_valid[0] = return_valid_in;
  assign return_data[0] = return_data_in;

  // valid bits reset, payloads are qualified by them and do not
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward_valid[s+1] <= '0;
        return_valid[s+1] <= '0;
      end else begin
        forward_valid[s+1] <= forward_valid[s];
        return_valid[s+1] <= return_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      forward_data[s+1] <= forward_data[s];
      return_data[s+1] <= return_data[s];
    end
  end

  assign forward_valid_out = forward_valid[STAGES];
  assign forward_data_out = forward_data[STAGES];
  assign return_valid_out = return_valid[STAGES];
  assign return_data_out = return_data[STAGES];

endmodule
