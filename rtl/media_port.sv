module media_port
  import rlog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // line reads from the old-line buffer
  input  logic                  fill_req_valid,
  output logic                  fill_req_ready,
  input  logic [ADDR_WIDTH-1:0] fill_req_addr,
  input  logic [5:0]            fill_req_tag,

  // block reads from the replay decoder
  input  logic                  block_req_valid,
  output logic                  block_req_ready,
  input  logic [ADDR_WIDTH-1:0] block_req_addr,
  input  logic [5:0]            block_req_tag,

  // block writes from the packer
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [3:0]            write_tag,
  input  logic                  write_last,
  input  logic [HALF_BITS-1:0]  write_data,

  // inbound beats, taken in the cycle they are valid
  output logic                  fill_valid,
  output logic                  block_valid,
  output logic [5:0]            in_tag,
  output logic                  in_last,
  output logic [HALF_BITS-1:0]  in_data,

  // write done to the packer, taken in the cycle it is valid
  output logic                  done_valid,
  output logic [3:0]            done_tag,

  output logic                  idle,

  // media channel
  output logic                  med_req_valid,
  output logic                  med_req_kind,
  output logic [ADDR_WIDTH-1:0] med_req_addr,
  output logic [5:0]            med_req_tag,
  input  logic                  med_req_credit,
  output logic                  med_out_valid,
  output logic [ADDR_WIDTH-1:0] med_out_addr,
  output logic [3:0]            med_out_tag,
  output logic                  med_out_last,
  output logic [HALF_BITS-1:0]  med_out_data,
  input  logic                  med_out_credit,
  input  logic                  med_in_valid,
  input  logic                  med_in_kind,
  input  logic [5:0]            med_in_tag,
  input  logic                  med_in_last,
  input  logic [HALF_BITS-1:0]  med_in_data,
  output logic                  med_in_credit,
  input  logic                  med_done_valid,
  input  logic [3:0]            med_done_tag,
  output logic                  med_done_credit,
  output logic                  med_reset
);

  localparam int CREDIT_WIDTH = 8;
  localparam int DONE_WIDTH = 5;

  // input pin registers
  logic                  req_credit_in;
  logic                  out_credit_in;
  logic                  in_valid_q;
  logic                  in_kind_q;
  logic [5:0]            in_tag_q;
  logic                  in_last_q;
  logic [HALF_BITS-1:0]  in_data_q;
  logic                  done_valid_q;
  logic [3:0]            done_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_in <= 1'b0;
      out_credit_in <= 1'b0;
      in_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      req_credit_in <= med_req_credit;
      out_credit_in <= med_out_credit;
      in_valid_q <= med_in_valid;
      done_valid_q <= med_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind_q <= med_in_kind;
    in_tag_q <= med_in_tag;
    in_last_q <= med_in_last;
    in_data_q <= med_in_data;
    done_tag_q <= med_done_tag;
  end

  // inbound steering by kind
  assign fill_valid = in_valid_q && (in_kind_q == KIND_LINE);
  assign block_valid = in_valid_q && (in_kind_q == KIND_BLOCK);
  assign in_tag = in_tag_q;
  assign in_last = in_last_q;
  assign in_data = in_data_q;

  assign done_valid = done_valid_q;
  assign done_tag = done_tag_q;

  // request credits and arbitration
  logic [CREDIT_WIDTH-1:0] req_credits;
  logic                    req_available;
  logic                    block_first;
  logic                    fill_grant;
  logic                    block_grant;
  logic                    req_send;

  assign req_available = (req_credits != '0);
  assign fill_grant = fill_req_valid && (!block_req_valid || !block_first);
  assign block_grant = block_req_valid && (!fill_req_valid || block_first);
  assign fill_req_ready = req_available && fill_grant;
  assign block_req_ready = req_available && block_grant;
  assign req_send = req_available && (fill_req_valid || block_req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credits <= '0;
      block_first <= 1'b0;
    end else begin
      req_credits <= req_credits + CREDIT_WIDTH'(req_credit_in) - CREDIT_WIDTH'(req_send);
      if (req_send) begin
        block_first <= fill_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      med_req_valid <= 1'b0;
      med_req_kind <= KIND_LINE;
      med_req_tag <= '0;
    end else begin
      med_req_valid <= req_send;
      if (req_send) begin
        med_req_kind <= block_grant ? KIND_BLOCK : KIND_LINE;
        med_req_tag <= block_grant ? block_req_tag : fill_req_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    med_req_addr <= block_grant ? block_req_addr : fill_req_addr;
  end

  // write beats
  logic [CREDIT_WIDTH-1:0] out_credits;
  logic                    out_send;

  assign write_ready = (out_credits != '0);
  assign out_send = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credits <= '0;
      med_out_valid <= 1'b0;
      med_out_tag <= '0;
      med_out_last <= 1'b0;
    end else begin
      out_credits <= out_credits + CREDIT_WIDTH'(out_credit_in) - CREDIT_WIDTH'(out_send);
      med_out_valid <= out_send;
      if (out_send) begin
        med_out_tag <= write_tag;
        med_out_last <= write_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    med_out_addr <= write_addr;
    med_out_data <= write_data;
  end

  // inbound credits are owed for every beat asked for, two per line and eight per block, and the consumers
  // take every beat, so a beat never arrives without room and the controller holds no spare credit
  logic [CREDIT_WIDTH-1:0] in_owed;
  logic [CREDIT_WIDTH-1:0] in_asked;
  logic                    in_grant;

  assign in_grant = (in_owed != '0);

  always_comb begin
    in_asked = '0;
    if (req_send) begin
      in_asked = block_grant ? CREDIT_WIDTH'(8) : CREDIT_WIDTH'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_owed <= '0;
      med_in_credit <= 1'b0;
    end else begin
      in_owed <= in_owed + in_asked - CREDIT_WIDTH'(in_grant);
      med_in_credit <= in_grant;
    end
  end

  // one write-done credit for every block sent
  logic [DONE_WIDTH-1:0] done_owed;
  logic                  done_grant;

  assign done_grant = (done_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_owed <= '0;
      med_done_credit <= 1'b0;
    end else begin
      done_owed <= done_owed + DONE_WIDTH'(out_send && write_last) - DONE_WIDTH'(done_grant);
      med_done_credit <= done_grant;
    end
  end

  // held for the reset and the cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      med_reset <= 1'b1;
    end else begin
      med_reset <= 1'b0;
    end
  end

  assign idle = !med_req_valid && !med_out_valid && !in_valid_q && !done_valid_q && !in_grant && !done_grant;

endmodule
