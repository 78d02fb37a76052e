`timescale 1ns/1ps
module register_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  // one access at a time from the bench
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [9:0]  command_addr,
  input  logic [31:0] command_wdata,
  output logic        command_started,
  output logic        command_done,
  output logic        command_aborted,
  output logic [31:0] command_rdata,
  output logic        command_error
);

  typedef enum logic [1:0] {IDLE, REQUEST, RELEASE} state_t;

  state_t state;
  logic ack_seen;
  logic [31:0] held_rdata;
  logic held_error;

  initial begin
    state = IDLE;
    ack_seen = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    command_started = 1'b0;
    command_done = 1'b0;
    command_aborted = 1'b0;
    command_rdata = '0;
    command_error = 1'b0;
  end

  always @(posedge reg_clk) begin
    command_started <= 1'b0;
    command_done <= 1'b0;
    command_aborted <= 1'b0;

    if (!reg_rst_n) begin
      // the requester belongs to the register domain, so its reset withdraws the request
      if (state != IDLE)
        command_aborted <= 1'b1;
      reg_req <= 1'b0;
      state <= IDLE;
      ack_seen <= reg_ack;
    end else begin
      case (state)
        IDLE: begin
          if (reg_ack && !ack_seen)
            $error("register port: reg_ack rose with no request");
          if (command_valid && !reg_ack) begin
            reg_req <= 1'b1;
            reg_write <= command_write;
            reg_addr <= command_addr;
            reg_wdata <= command_wdata;
            command_started <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (reg_ack) begin
            held_rdata <= reg_rdata;
            held_error <= reg_error;
            command_rdata <= reg_rdata;
            command_error <= reg_error;
            reg_req <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (reg_ack && (reg_rdata != held_rdata || reg_error != held_error))
            $error("register port: reg_rdata or reg_error changed while reg_ack was high");
          if (!reg_ack) begin
            command_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
      ack_seen <= reg_ack;
    end
  end

endmodule
