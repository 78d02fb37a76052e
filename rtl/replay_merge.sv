module replay_merge
  import rlog_pkg::*;
#(
  parameter int SOURCE_BIT = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [1:0]         in_valid,
  output logic [1:0]         in_ready,
  input  replay_beat_t [1:0] in_beat,

  output logic               out_valid,
  input  logic               out_ready,
  output replay_beat_t       out_beat
);

  logic grant;
  logic locked;
  logic full;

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

  // two-entry buffer
  logic [1:0] held;
  logic [1:0] held_next;

  assign held = {1'b0, out_valid} + {1'b0, full};
  assign held_next = held + {1'b0, taken} - {1'b0, popped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      locked <= 1'b0;
      out_valid <= 1'b0;
      full <= 1'b0;
      in_ready <= 2'b00;
    end else begin
      grant <= grant_next;
      locked <= locked_next;
      out_valid <= held_next != 2'd0;
      full <= held_next == 2'd2;
      in_ready[0] <= held_next != 2'd2 && !grant_next;
      in_ready[1] <= held_next != 2'd2 && grant_next;
    end
  end

  // The output is a register of its own, with one skid entry behind it, so that out_beat leaves from flops. Run
  // top-p2 read the spine merge's output through a two-entry ring selected by its read pointer, whose 327 loads
  // put rp_data 310.9 ps late at SS. The order, out_valid and in_ready are the ring's, cycle for cycle: the output
  // register holds the oldest beat, the skid entry the one after it. Both registers load through enables rather
  // than clock gates: a late ready, as rp_ready is at the top's port, reaches a clock gate's enable ahead of the
  // gate's own early clock, and run top-p3 missed that check by 82.8 ps at SS.
  logic         out_load;
  logic         output_enable;
  logic         skid_enable;
  replay_beat_t skid;
  replay_beat_t output_next;

  assign out_load = !out_valid || out_ready;
  assign output_enable = out_load && (full || taken);
  assign skid_enable = taken && (full || !out_load);
  assign output_next = full ? skid : granted_beat;

  always_ff @(posedge clk) begin
    if (output_enable) begin
      out_beat <= output_next;
    end
    if (skid_enable) begin
      skid <= granted_beat;
    end
  end

endmodule
