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

  logic grant;
  logic locked;
  logic full;
  logic write_pointer;
  logic read_pointer;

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
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 2'b00;
    end else begin
      grant <= grant_next;
      locked <= locked_next;
      out_valid <= held_next != 2'd0;
      full <= held_next == 2'd2;
      write_pointer <= write_pointer ^ taken;
      read_pointer <= read_pointer ^ popped;
      in_ready[0] <= held_next != 2'd2 && !grant_next;
      in_ready[1] <= held_next != 2'd2 && grant_next;
    end
  end

  // The entries are written only from the input side, and the output reads the one at the read pointer. A
  // ready that arrives late in the cycle, as rp_ready does at the top's port, then moves one pointer flop and
  // the counts instead of loading every bit of an output register.
  replay_beat_t [1:0] entry;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (taken && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= granted_beat;
    end
  end

  assign out_beat = read_pointer ? entry[1] : entry[0];

endmodule
