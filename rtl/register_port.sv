module register_port
  import rlog_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 reg_clk,
  input  logic                                 reg_rst_n,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [9:0]                           reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic                                 reg_ack,
  output logic [31:0]                          reg_rdata,
  output logic                                 reg_error,

  output logic [SLICES-1:0]                    slice_reg_valid,
  output logic                                 slice_reg_write,
  output logic [SLICE_REG_ADDR_WIDTH-1:0]      slice_reg_addr,
  output logic [31:0]                          slice_reg_wdata,
  input  logic [SLICES-1:0]                    slice_reg_ack,
  input  logic [SLICES-1:0][31:0]              slice_reg_rdata,
  input  logic [SLICES-1:0]                    slice_reg_error,
  input  logic [SLICES-1:0]                    slice_log_ready,
  input  logic [SLICES-1:0]                    slice_idle,

  input  logic                                 ingress_empty,
  input  logic                                 ingress_closed,
  input  logic                                 commits_idle,
  input  logic [31:0]                          protocol_errors,
  input  logic [TRANSACTIONS-1:0]              open_txns,
  input  logic [5:0]                           open_count,
  output logic                                 error_clear,

  output logic [1:0]                           mode,
  output logic                                 ports_open,
  output logic                                 flush_all
);

  localparam logic [31:0] ENGINE_ID = 32'h524C_4F47;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MODE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h03;
  localparam logic [7:0] ADDRESS_OPEN_TXNS = 8'h04;

  // register clock side
  logic        request_level;
  logic        acknowledge_seen;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_level;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        request_start;
  logic        request_done;

  sync_bit u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  assign request_start = reg_req && !request_level && !reg_ack && !acknowledge_seen;
  assign request_done = request_level && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (request_done) begin
        request_level <= 1'b0;
      end
      if (request_done) begin
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
        reg_error <= core_error;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held for the core while the request level is up, and kept through a register reset
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core clock side
  logic        request_seen;
  logic        access_capture;
  logic        access_decode;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        slice_wait;
  logic [1:0]  slice_target;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign access_capture = request_seen && !acknowledge_level && !access_decode && !slice_wait;

  always_ff @(posedge clk) begin
    if (access_capture) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // engine mode
  logic [1:0] requested_mode;
  logic       change_pending;
  logic       engine_empty;

  assign change_pending = requested_mode != mode;
  assign ports_open = mode == MODE_LOG && !change_pending;
  assign flush_all = change_pending;
  assign engine_empty = ingress_empty && slice_idle == '1 && commits_idle;

  // global register decode
  logic        is_global;
  logic        is_slice;
  logic [31:0] global_rdata;
  logic        global_error;
  logic        mode_write;

  assign is_global = access_addr[9:8] == 2'b00;
  assign is_slice = access_addr[9:8] == 2'b01;

  always_comb begin
    global_rdata = '0;
    global_error = 1'b0;
    mode_write = 1'b0;
    case (access_addr[7:0])
      ADDRESS_ID: begin
        global_rdata = ENGINE_ID;
        global_error = access_write;
      end
      ADDRESS_MODE: begin
        global_rdata = {23'd0, change_pending, 2'd0, mode, 2'd0, requested_mode};
        if (access_write) begin
          global_error = access_wdata[1:0] == 2'd3
                         || (access_wdata[1:0] == MODE_LOG && slice_log_ready != '1);
          mode_write = !global_error;
        end
      end
      ADDRESS_STATUS: begin
        global_rdata = {16'd0, 2'd0, open_count, 7'd0, engine_empty};
        global_error = access_write;
      end
      ADDRESS_PROTOCOL_ERRORS: begin
        global_rdata = protocol_errors;
      end
      ADDRESS_OPEN_TXNS: begin
        global_rdata = open_txns;
        global_error = access_write;
      end
      default: begin
        global_error = 1'b1;
      end
    endcase
    if (access_write) begin
      global_rdata = '0;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_decode <= 1'b0;
      slice_wait <= 1'b0;
      acknowledge_level <= 1'b0;
      slice_reg_valid <= '0;
      error_clear <= 1'b0;
      requested_mode <= MODE_IDLE;
      mode <= MODE_IDLE;
    end else begin
      access_decode <= access_capture;
      slice_reg_valid <= '0;
      error_clear <= 1'b0;
      if (access_decode) begin
        if (is_slice) begin
          slice_wait <= 1'b1;
          slice_reg_valid[access_addr[7:6]] <= 1'b1;
        end else begin
          acknowledge_level <= 1'b1;
          error_clear <= is_global && access_write && access_addr[7:0] == ADDRESS_PROTOCOL_ERRORS;
        end
        if (is_global && mode_write) begin
          requested_mode <= access_wdata[1:0];
        end
      end
      if (slice_wait && slice_reg_ack[slice_target]) begin
        slice_wait <= 1'b0;
        acknowledge_level <= 1'b1;
      end
      if (acknowledge_level && !request_seen) begin
        acknowledge_level <= 1'b0;
      end
      if (change_pending && engine_empty && ingress_closed) begin
        mode <= requested_mode;
      end
    end
  end

  // read data held for the register clock side, no reset so a core reset cannot disturb a completed read
  always_ff @(posedge clk) begin
    if (access_decode) begin
      slice_target <= access_addr[7:6];
      core_rdata <= is_global ? global_rdata : '0;
      core_error <= !is_slice && (!is_global || global_error);
    end
    if (slice_wait && slice_reg_ack[slice_target]) begin
      core_rdata <= access_write ? '0 : slice_reg_rdata[slice_target];
      core_error <= slice_reg_error[slice_target];
    end
  end

  assign slice_reg_write = access_write;
  assign slice_reg_addr = access_addr[SLICE_REG_ADDR_WIDTH-1:0];
  assign slice_reg_wdata = access_wdata;

endmodule
