`timescale 1ns/1ps
module media_channel #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic [31:0]  seed,
  input  int           read_latency_max,
  input  int           done_latency_max,
  input  int           credit_percent,
  input  int           read_delay,
  input  int           done_delay,
  input  int           request_capacity,
  input  int           beat_capacity,

  // slice side
  input  logic         armed,
  input  logic         med_reset,
  input  logic         req_valid,
  input  logic         req_kind,
  input  logic [39:0]  req_addr,
  input  logic [5:0]   req_tag,
  output logic         req_credit,
  input  logic         out_valid,
  input  logic [39:0]  out_addr,
  input  logic [3:0]   out_tag,
  input  logic         out_last,
  input  logic [255:0] out_data,
  output logic         out_credit,
  output logic         in_valid,
  output logic         in_kind,
  output logic [5:0]   in_tag,
  output logic         in_last,
  output logic [255:0] in_data,
  input  logic         in_credit,
  output logic         done_valid,
  output logic [3:0]   done_tag,
  input  logic         done_credit,

  // bench side
  input  logic         hold_reads,
  input  logic         hold_marked,
  input  logic         home_write_valid,
  input  logic [39:0]  home_write_address,
  input  logic         hold_all_done,
  input  logic         hold_block,
  input  logic [39:0]  hold_address,
  input  logic         hold_beat_credits,
  input  logic         preload_valid,
  input  logic [39:0]  preload_address,
  input  logic [2047:0] preload_data,
  output logic         written_valid,
  output logic [39:0]  written_address,
  output logic [2047:0] written_data,
  output logic         done_event,
  output logic [39:0]  done_address,
  output logic         request_event,
  output logic         request_kind,
  output logic [39:0]  request_address,
  output int           reads_outstanding,
  output int           max_read_latency,
  output int           max_done_latency
);

  import rlog_ref_pkg::*;

  typedef struct packed {
    logic kind;
    logic [39:0] address;
    logic [5:0] tag;
    longint accepted;
    longint due;
  } read_t;

  typedef struct packed {
    logic [39:0] address;
    logic [3:0] tag;
    longint written;
    longint due;
  } done_t;

  longint cycle;
  word_t random_state;
  bit seeded;


  int request_credits;
  int beat_credits;
  int inbound_credits;
  int done_credits;

  read_t reads[$];
  done_t dones[$];
  bit read_tag_busy [2][64];
  bit write_tag_busy [16];

  bit answering;
  read_t answer;
  int answer_beat;

  bit assembling;
  logic [39:0] assembly_address;
  logic [3:0] assembly_tag;
  int assembly_beats;
  block_t assembly_data;

  block_t store [logic [39:0]];
  int home_version [logic [39:0]];

  // lines with this address bit set are held back while hold_marked is high
  localparam int MARK_BIT = 38;

  // the state is stepped here rather than through an inout argument, which Verilator does not copy back
  // from a package function called in this scope
  function automatic int pick(int low, int high);
    word_t value;
    random_state = random_state + 64'h9E3779B97F4A7C15;
    value = mix64(random_state);
    if (high <= low)
      return low;
    return low + int'(value[31:0] % (high - low + 1));
  endfunction

  function automatic logic [255:0] answer_beat_data(read_t read, int beat);
    line_t line;
    block_t block;
    if (read.kind == 1'b0) begin
      line = home_line(read.address, home_seed(seed, home_version.exists(read.address) ? home_version[read.address] : 0));
      return line[256*beat +: 256];
    end
    // both arms of a conditional this wide are evaluated in Verilator, and reading a missing key adds it
    if (store.exists(read.address))
      block = store[read.address];
    else
      block = '0;
    return block[256*beat +: 256];
  endfunction

  function automatic void drop_everything();
    reads.delete();
    dones.delete();
    for (int t = 0; t < 64; t++) begin
      read_tag_busy[0][t] = 1'b0;
      read_tag_busy[1][t] = 1'b0;
    end
    for (int t = 0; t < 16; t++)
      write_tag_busy[t] = 1'b0;
    answering = 1'b0;
    assembling = 1'b0;
    request_credits = 0;
    beat_credits = 0;
    inbound_credits = 0;
    done_credits = 0;
  endfunction

  initial begin
    cycle = 0;
    seeded = 1'b0;

    drop_everything();
    max_read_latency = 0;
    max_done_latency = 0;
    reads_outstanding = 0;
    req_credit = 1'b0;
    out_credit = 1'b0;
    in_valid = 1'b0;
    in_kind = 1'b0;
    in_tag = '0;
    in_last = 1'b0;
    in_data = '0;
    done_valid = 1'b0;
    done_tag = '0;
    written_valid = 1'b0;
    written_address = '0;
    written_data = '0;
    done_event = 1'b0;
    done_address = '0;
    request_event = 1'b0;
    request_kind = 1'b0;
    request_address = '0;
  end

  always @(posedge clk) begin
    int index;
    int chosen;
    int delay;
    longint best;

    if (!seeded) begin
      random_state = {seed, 32'(CHANNEL)} ^ 64'h5DEECE66D;
      seeded = 1'b1;
    end
    cycle = cycle + 1;
    written_valid <= 1'b0;
    done_event <= 1'b0;
    request_event <= 1'b0;

    // bench preload of log blocks and home writes by software
    if (preload_valid)
      store[preload_address] = preload_data;
    if (home_write_valid)
      home_version[home_write_address] = (home_version.exists(home_write_address) ? home_version[home_write_address] : 0) + 1;

    // nothing the slice drives is judged before the bench has held the design in reset long enough
    if (med_reset || !armed) begin
      if (req_valid && armed)
        $error("channel %0d: read request while med_reset is high", CHANNEL);
      if (out_valid && armed)
        $error("channel %0d: block write beat while med_reset is high", CHANNEL);
      drop_everything();
      req_credit <= 1'b0;
      out_credit <= 1'b0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      done_valid <= 1'b0;
    end else begin

      // read requests
      if (req_valid) begin
        if (request_credits == 0)
          $error("channel %0d: read request without a credit (tag %0d, address %h)", CHANNEL, req_tag, req_addr);
        else
          request_credits--;
        if (read_tag_busy[req_kind][req_tag])
          $error("channel %0d: read tag %0d of kind %0d reused while its answer is outstanding", CHANNEL, req_tag,
                 req_kind);
        read_tag_busy[req_kind][req_tag] = 1'b1;
        delay = read_delay;
        if (delay == 0)
          delay = pick(2, read_latency_max / 2);
        reads.push_back('{kind: req_kind, address: req_addr, tag: req_tag, accepted: cycle, due: cycle + longint'(delay)});
        request_event <= 1'b1;
        request_kind <= req_kind;
        request_address <= req_addr;
      end
      if (req_credit)
        request_credits++;

      // block write beats
      if (out_valid) begin
        if (beat_credits == 0)
          $error("channel %0d: block write beat without a credit (address %h)", CHANNEL, out_addr);
        else
          beat_credits--;
        if (!assembling) begin
          assembling = 1'b1;
          assembly_address = out_addr;
          assembly_tag = out_tag;
          assembly_beats = 0;
          assembly_data = '0;
          if (write_tag_busy[out_tag])
            $error("channel %0d: write tag %0d reused before its write-done", CHANNEL, out_tag);
        end else if (out_addr != assembly_address || out_tag != assembly_tag) begin
          $error("channel %0d: beat %0d of a block changes address %h to %h or tag %0d to %0d", CHANNEL,
                 assembly_beats, assembly_address, out_addr, assembly_tag, out_tag);
        end
        assembly_data[256*assembly_beats +: 256] = out_data;
        assembly_beats++;
        if (out_last != (assembly_beats == 8))
          $error("channel %0d: med_out_last is %0d on beat %0d of a block", CHANNEL, out_last, assembly_beats);
        if (assembly_beats == 8) begin
          assembling = 1'b0;
          store[assembly_address] = assembly_data;
          write_tag_busy[assembly_tag] = 1'b1;
          delay = done_delay;
          if (delay == 0)
            delay = pick(0, done_latency_max - 1);
          dones.push_back('{address: assembly_address, tag: assembly_tag, written: cycle, due: cycle + longint'(delay)});
          written_valid <= 1'b1;
          written_address <= assembly_address;
          written_data <= assembly_data;
        end
      end
      if (out_credit)
        beat_credits++;

      // credits from the slice
      if (in_credit)
        inbound_credits++;
      if (done_credit)
        done_credits++;

      // credit grants for the next cycle
      req_credit <= (request_credits < request_capacity - 1) && (pick(1, 100) <= credit_percent);
      out_credit <= (beat_credits < beat_capacity - 1) && (pick(1, 100) <= credit_percent) && !hold_beat_credits;

      // read answers, earliest due first, never interleaved
      in_valid <= 1'b0;
      in_last <= 1'b0;
      if (!answering && reads.size() != 0) begin
        chosen = -1;
        best = 0;
        for (index = 0; index < reads.size(); index++)
          if (reads[index].due <= cycle && (chosen < 0 || reads[index].due < best) && !hold_reads
              && !(hold_marked && reads[index].address[MARK_BIT])) begin
            chosen = index;
            best = reads[index].due;
          end
        if (chosen >= 0) begin
          answer = reads[chosen];
          reads.delete(chosen);
          answering = 1'b1;
          answer_beat = 0;
        end
      end
      if (answering && inbound_credits > 0) begin
        inbound_credits--;
        in_valid <= 1'b1;
        in_kind <= answer.kind;
        in_tag <= answer.tag;
        in_data <= answer_beat_data(answer, answer_beat);
        answer_beat++;
        if (answer_beat == (answer.kind ? 8 : 2)) begin
          in_last <= 1'b1;
          answering = 1'b0;
          read_tag_busy[answer.kind][answer.tag] = 1'b0;
          if (int'(cycle + 1 - answer.accepted) > max_read_latency)
            max_read_latency <= int'(cycle + 1 - answer.accepted);
        end
      end

      // write-done in random order
      done_valid <= 1'b0;
      if (done_credits > 0 && !hold_all_done) begin
        chosen = -1;
        for (index = 0; index < dones.size(); index++)
          if (dones[index].due <= cycle && !(hold_block && dones[index].address == hold_address))
            if (chosen < 0 || pick(0, 1) == 1)
              chosen = index;
        if (chosen >= 0) begin
          done_credits--;
          done_valid <= 1'b1;
          done_tag <= dones[chosen].tag;
          done_event <= 1'b1;
          done_address <= dones[chosen].address;
          write_tag_busy[dones[chosen].tag] = 1'b0;
          if (int'(cycle + 1 - dones[chosen].written) > max_done_latency)
            max_done_latency <= int'(cycle + 1 - dones[chosen].written);
          dones.delete(chosen);
        end
      end
    end
    reads_outstanding <= reads.size() + (answering ? 1 : 0);
  end

endmodule
