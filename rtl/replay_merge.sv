module replay_merge
  import rlog_pkg::*;
#(
  parameter int SOURCE_BIT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         in_valid,
  output logic [1:0]         in_ready,
  input  replay_beat_t [1:0] in_beat,

  output logic               out_valid,
  input  logic               out_ready,
  output replay_beat_t       out_beat
);

  logic         grant;
  logic         locked;
  logic         skid_valid;
  replay_beat_t skid_beat;

  // incoming beat, with the source written into a commit marker's address
  logic         taken;
  replay_beat_t granted_beat;
  logic         popped;

  assign taken = in_valid[grant] && in_ready[grant];
  assign popped = out_valid && out_ready;

  always_comb begin
    granted_beat = ({$bits(replay_beat_t){!grant}} & in_beat[0]) | ({$bits(replay_beat_t){grant}} & in_beat[1]);
    if (granted_beat.commit) begin
      granted_beat.addr[SOURCE_BIT] = grant;
    end
  end

  // the two halves of a line leave back to back, so the grant stays with a source between them
  logic locked_next;
  logic grant_next;
  logic other_valid;

  assign other_valid = in_valid[!grant];

  always_comb begin
    locked_next = locked;
    if (taken) begin
      locked_next = !granted_beat.half && !granted_beat.commit;
    end
    grant_next = grant;
    if (!locked_next && other_valid && (taken || !in_valid[grant])) begin
      grant_next = !grant;
    end
  end

  // two-entry buffer, head drives the output
  logic [1:0] held;
  logic [1:0] held_next;
  logic       head_load;
  logic       skid_load;

  assign held = {1'b0, out_valid} + {1'b0, skid_valid};
  assign held_next = held + {1'b0, taken} - {1'b0, popped};
  assign head_load = (!out_valid || popped) && (skid_valid || taken);
  assign skid_load = taken && out_valid && (!popped || skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      locked <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 2'b00;
    end else begin
      grant <= grant_next;
      locked <= locked_next;
      out_valid <= held_next != 2'd0;
      skid_valid <= held_next == 2'd2;
      in_ready[0] <= held_next != 2'd2 && !grant_next;
      in_ready[1] <= held_next != 2'd2 && grant_next;
    end
  end

  logic head_from_skid;
  logic head_from_input;
  logic head_hold;

  assign head_from_skid = head_load && skid_valid;
  assign head_from_input = head_load && !skid_valid;
  assign head_hold = !head_load;

  always_ff @(posedge clk) begin
    out_beat <= ({$bits(replay_beat_t){head_from_skid}} & skid_beat)
                | ({$bits(replay_beat_t){head_from_input}} & granted_beat)
                | ({$bits(replay_beat_t){head_hold}} & out_beat);
  end

  // the skid entry is written only under back-pressure
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= granted_beat;
  end

endmodule
