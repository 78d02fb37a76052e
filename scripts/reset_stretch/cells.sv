// One formal step at a time. Each flop sees its data and its asynchronous input through delays of its own, up to two
// steps, which stand for the skew of the nets between the flops. A flop samples, at the first step with its clock
// high, the data that it saw in the step before.
module stretch_flop #(
  parameter logic ASYNC = 1'b0,
  parameter logic VALUE = 1'b0
) (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  (* anyconst *) logic [1:0] data_delay;
  (* anyconst *) logic [1:0] clear_delay;
  logic data_seen;
  logic clear_seen;
  logic clock_last;
  logic data_last;
  logic state;

  always @* begin
    assume (data_delay != 2'd3);
    assume (clear_delay != 2'd3);
  end

  stretch_delay u_data (
    .in    (D),
    .delay (data_delay),
    .out   (data_seen)
  );

  stretch_delay u_clear (
    .in    (R),
    .delay (clear_delay),
    .out   (clear_seen)
  );

  // the asynchronous input acts at once and holds the flop while it is low
  assign Q = (ASYNC && !clear_seen) ? VALUE : (C && !clock_last) ? data_last : state;

  always @($global_clock) begin
    clock_last <= C;
    data_last <= data_seen;
    state <= Q;
  end

endmodule

module stretch_dff (
  input  logic C,
  input  logic D,
  output logic Q
);

  stretch_flop u_flop (
    .C (C),
    .D (D),
    .R (1'b1),
    .Q (Q)
  );

endmodule

module stretch_dff_clear (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  stretch_flop #(
    .ASYNC (1'b1),
    .VALUE (1'b0)
  ) u_flop (
    .C (C),
    .D (D),
    .R (R),
    .Q (Q)
  );

endmodule

module stretch_dff_set (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  stretch_flop #(
    .ASYNC (1'b1),
    .VALUE (1'b1)
  ) u_flop (
    .C (C),
    .D (D),
    .R (R),
    .Q (Q)
  );

endmodule

module stretch_delay (
  input  logic       in,
  input  logic [1:0] delay,
  output logic       out
);

  logic [1:0] past;

  always @($global_clock) begin
    past <= {past[0], in};
  end

  assign out = (delay == 2'd0) ? in : (delay == 2'd1) ? past[0] : past[1];

endmodule
