module stretch_check;

  localparam logic [3:0] PERIOD = 4'd8;
  localparam logic [2:0] PULSE_MIN = 3'd5;
  localparam logic [3:0] EDGES_MIN = 4'd8;

  // clock of eight steps, from any phase
  logic [3:0] phase;
  logic       clk;

  always @($global_clock) begin
    phase <= (phase == PERIOD - 4'd1) ? 4'd0 : phase + 4'd1;
  end

  always @* begin
    assume (phase < PERIOD);
  end

  assign clk = phase < PERIOD / 4'd2;

  // The reset pin is high for the first three steps, so every flop has seen it high. Each pulse then lasts at least
  // five steps, longer than the skew of the clears between two flops plus the delay of the data between them. A
  // shorter pulse can release a flop before its cleared neighbour's output reaches it, and no chain of flops whose
  // stages feed only the next one is safe from that.
  (* anyseq *) logic rst_n;
  logic [2:0] step = 3'd0;
  logic       rst_n_last = 1'b1;
  logic [2:0] low_steps = 3'd0;

  always @($global_clock) begin
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
    rst_n_last <= rst_n;
    if (rst_n) begin
      low_steps <= 3'd0;
    end else if (low_steps != 3'd7) begin
      low_steps <= low_steps + 3'd1;
    end
  end

  always @* begin
    if (step < 3'd3) begin
      assume (rst_n);
    end
    if (rst_n && !rst_n_last) begin
      assume (low_steps >= PULSE_MIN);
    end
  end

  logic core_rst_n;

  stretch u_stretch (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // the core reset as the core's registers sample it, in the step before each rising edge
  logic clk_last;
  logic core_last;
  logic edge_now;
  logic sample_low;

  always @($global_clock) begin
    clk_last <= clk;
    core_last <= core_rst_n;
  end

  assign edge_now = clk && !clk_last;
  assign sample_low = !core_last;

  // reset runs after a pulse
  logic       fall;
  logic       armed = 1'b0;
  logic [3:0] low_run = 4'd0;
  logic       unseen = 1'b0;
  logic       unseen_edge = 1'b0;

  assign fall = !rst_n && rst_n_last;

  always @($global_clock) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
    if (edge_now && armed) begin
      if (!sample_low) begin
        low_run <= 4'd0;
      end else if (low_run != 4'd15) begin
        low_run <= low_run + 4'd1;
      end
    end
    if (fall) begin
      unseen <= 1'b1;
      unseen_edge <= 1'b0;
    end else if (edge_now && unseen) begin
      unseen <= !sample_low;
      unseen_edge <= 1'b1;
    end
  end

  // A pulse shows by the second edge after it falls, as the skew may carry it past the first, and once the reset
  // shows it lasts at least eight edges.
  (* keep *) logic pulse_missed;
  (* keep *) logic reset_ends;

  assign pulse_missed = edge_now && unseen && !sample_low && unseen_edge;
  assign reset_ends = edge_now && armed && !sample_low && low_run != 4'd0;

  always @* begin
    assert (!pulse_missed);
    if (reset_ends) begin
      assert (low_run >= EDGES_MIN);
    end
  end

  // covers: a reset that ends, and one that ends after a pulse with no edge inside it
  logic edge_in_pulse = 1'b0;
  logic short_pulse = 1'b0;
  (* keep *) logic reset_ended = 1'b0;
  (* keep *) logic short_reset_ended = 1'b0;

  always @($global_clock) begin
    if (fall) begin
      edge_in_pulse <= edge_now;
    end else if (!rst_n && edge_now) begin
      edge_in_pulse <= 1'b1;
    end
    if (rst_n && !rst_n_last) begin
      short_pulse <= !edge_in_pulse && !edge_now;
    end
    if (reset_ends) begin
      reset_ended <= 1'b1;
      if (short_pulse) begin
        short_reset_ended <= 1'b1;
      end
    end
  end

endmodule
