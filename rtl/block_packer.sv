module block_packer
  import rlog_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 sp_mode,
  input  logic [31:0]                reg_log_base,
  input  logic [31:0]                reg_log_blocks,
  input  logic [31:0]                reg_tail,

  // staging banks
  // the low bits of a block sequence suffice, because the packer stays within 32 blocks of the tail
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POSITION_WIDTH-1:0]  written_position,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       row_read,
  output logic [7:0]                 row_address,
  input  logic [HALF_BITS-1:0]       row_data,
  output logic                       close_waiting,
  output logic                       bypass_ready,
  input  logic                       row_bypass,

  // tail allocator
  input  logic                       close_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POSITION_WIDTH-1:0]  close_position,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       close_done,
  output logic [BLOCK_SEQ_WIDTH-1:0] durable_block,
  output logic [BLOCK_SEQ_WIDTH-1:0] read_block,

  // block writes through the media port
  output logic                       write_valid,
  input  logic                       write_ready,
  output logic [ADDR_WIDTH-1:0]      write_addr,
  output logic [3:0]                 write_tag,
  output logic                       write_last,
  output logic [HALF_BITS-1:0]       write_data,
  input  logic                       done_valid,
  input  logic [3:0]                 done_tag,

  output logic                       idle
);

  localparam int BLOCK_LOW = 8;
  localparam int WRITES_OUTSTANDING = 16;

  logic logging;
  logic start;

  assign start = (sp_mode == MODE_LOG) && !logging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logging <= 1'b0;
    end else begin
      logging <= (sp_mode == MODE_LOG);
    end
  end

  // read position
  logic [2:0] read_row;
  logic       row_advance;
  logic       block_advance;

  assign row_address = {read_block[4:0], read_row};
  assign block_advance = row_advance && (read_row == 3'd7);

  // Readiness of the current row and of the one after it is computed from the staging and close state of
  // this cycle and registered, so the read request depends on flops and the output handshake only.
  logic [BLOCK_LOW-1:0] written_distance;
  logic [BLOCK_LOW-1:0] written_distance_next;
  logic [BLOCK_LOW+2:0] row_distance;
  logic [BLOCK_LOW+2:0] row_distance_next;
  logic                 row_written;
  logic                 next_row_written;
  logic                 written_to_close;
  logic                 close_this_written;
  logic                 ready_row_next;
  logic [BLOCK_LOW-1:0] close_distance;
  logic [BLOCK_LOW-1:0] durable_distance;
  logic                 closed_this;
  logic                 closed_next;
  logic                 ready_this;
  logic                 ready_next;
  logic                 block_ready;
  logic                 block_closed;
  logic [4:0]           block_close_offset;
  logic                 tag_free;

  assign written_distance = written_position[5 +: BLOCK_LOW] - read_block[BLOCK_LOW-1:0];
  assign written_distance_next = written_distance - 8'd1;
  assign close_distance = close_position[5 +: BLOCK_LOW] - read_block[BLOCK_LOW-1:0];
  assign durable_distance = read_block[BLOCK_LOW-1:0] - durable_block[BLOCK_LOW-1:0];
  assign closed_this = close_request && (close_distance == 8'd0);
  assign closed_next = close_request && (close_distance == 8'd1);

  // A row is read as soon as the written position has passed it, so that a block streams out while it fills
  // and the banks lose no cycle waiting for its last record. The rest of a closed block is ready once every
  // word before the close is written.
  assign row_distance = written_position[2 +: BLOCK_LOW+3] - {read_block[BLOCK_LOW-1:0], read_row};
  assign row_distance_next = row_distance - 11'd1;
  assign row_written = ((row_distance - 11'd1) < 11'd256);
  assign next_row_written = ((row_distance_next - 11'd1) < 11'd256);
  assign written_to_close = (written_position[4:0] >= close_position[4:0]);
  assign close_this_written = closed_this && (written_distance == 8'd0) && written_to_close;
  assign ready_this = row_written || close_this_written;
  assign ready_row_next = next_row_written || close_this_written;
  assign ready_next = next_row_written || (closed_next && (written_distance_next == 8'd0) && written_to_close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      block_closed <= 1'b0;
      block_close_offset <= '0;
      tag_free <= 1'b0;
    end else if (!logging || start) begin
      block_ready <= 1'b0;
      block_closed <= 1'b0;
      tag_free <= 1'b0;
    end else if (block_advance) begin
      block_ready <= ready_next;
      block_closed <= closed_next;
      block_close_offset <= close_position[4:0];
      tag_free <= (durable_distance < 8'(WRITES_OUTSTANDING - 1));
    end else begin
      block_ready <= row_advance ? ready_row_next : ready_this;
      block_closed <= closed_this;
      block_close_offset <= close_position[4:0];
      tag_free <= (durable_distance < 8'(WRITES_OUTSTANDING));
    end
  end

  // pad rows are made here and never read
  logic [4:0] row_first_word;
  logic       pad_row;
  logic [3:0] row_keep;

  assign row_first_word = {read_row, 2'b00};
  assign pad_row = block_closed && (row_first_word >= block_close_offset);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      row_keep[w] = !block_closed || ((row_first_word + 5'(w)) < block_close_offset);
    end
  end

  // Two output entries and the read in flight share two places. A read may also take the place that the
  // beat leaving in this cycle frees, which keeps one row a cycle going.
  logic [1:0]           beat_count;
  logic                 beat_send;
  logic                 slot_free;
  logic                 row_wanted;
  logic                 pending_valid;
  logic [3:0]           pending_keep;
  logic                 pending_last;
  logic [1:0][HALF_BITS-1:0] beat_data;  // packed: two registers, not a memory
  logic [1:0]           beat_last;  // packed: two registers, not a memory
  logic [HALF_BITS-1:0] incoming_data;
  logic [1:0]           places_used;

  assign places_used = beat_count + 2'(pending_valid);
  assign beat_send = write_valid && write_ready;
  assign slot_free = (places_used <= 2'd1) || beat_send;
  assign row_wanted = block_ready && tag_free && slot_free;
  assign row_read = row_wanted && !pad_row;
  assign row_advance = row_wanted || row_bypass;

  // The packer is caught up when its next row is the one at the staging write head, which it can then take
  // from the write buffer. The write head stays within 32 blocks of the read position, so 8 row bits tell.
  // Only the row that holds a close needs its words written to the banks.
  logic caught_up;

  assign caught_up = (written_position[9:2] == {read_block[4:0], read_row});
  assign close_waiting = logging && caught_up && close_request &&
                         (close_position[2 +: BLOCK_LOW+3] == {read_block[BLOCK_LOW-1:0], read_row});
  assign bypass_ready = logging && caught_up && !block_ready && tag_free && slot_free;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      incoming_data[WORD_BITS*w +: WORD_BITS] = pending_keep[w] ? row_data[WORD_BITS*w +: WORD_BITS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
      read_block <= '0;
      close_done <= 1'b0;
      pending_valid <= 1'b0;
      pending_keep <= '0;
      pending_last <= 1'b0;
    end else begin
      close_done <= block_advance && block_closed;
      pending_valid <= row_advance;
      if (row_advance) begin
        pending_keep <= row_keep;
        pending_last <= (read_row == 3'd7);
      end
      if (start) begin
        read_row <= '0;
        read_block <= '0;
      end else if (row_advance) begin
        read_row <= read_row + 3'd1;
        if (read_row == 3'd7) begin
          read_block <= read_block + 32'd1;
        end
      end
    end
  end

  // output entries, entry 0 is the head
  logic push;
  logic push_to_head;
  logic push_behind;

  assign push = pending_valid;
  assign push_to_head = push && ((beat_count == 2'd0) || ((beat_count == 2'd1) && beat_send));
  assign push_behind = push && !push_to_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 2'(push) - 2'(beat_send);
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      beat_data[0] <= incoming_data;
      beat_last[0] <= pending_last;
    end else if (beat_send) begin
      beat_data[0] <= beat_data[1];
      beat_last[0] <= beat_last[1];
    end
    if (push_behind) begin
      beat_data[1] <= incoming_data;
      beat_last[1] <= pending_last;
    end
  end

  // block being sent
  logic [31:0] last_index;
  logic [31:0] send_index;
  logic [32:0] media_block;

  assign media_block = {1'b0, reg_log_base} + {1'b0, send_index};
  assign write_valid = (beat_count != 2'd0);
  assign write_data = beat_data[0];
  assign write_last = beat_last[0];
  assign write_addr = {5'd0, media_block, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= '0;
      send_index <= '0;
      write_tag <= '0;
    end else begin
      last_index <= reg_log_blocks - 32'd1;
      if (start) begin
        send_index <= reg_tail;
        write_tag <= '0;
      end else if (beat_send && write_last) begin
        send_index <= (send_index == last_index) ? '0 : send_index + 32'd1;
        write_tag <= write_tag + 4'd1;
      end
    end
  end

  // write-done in log order
  logic [WRITES_OUTSTANDING-1:0] done_seen;
  logic                          durable_advance;

  assign durable_advance = done_seen[durable_block[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      durable_block <= '0;
    end else if (start) begin
      done_seen <= '0;
      durable_block <= '0;
    end else begin
      for (int t = 0; t < WRITES_OUTSTANDING; t++) begin
        if (done_valid && (done_tag == 4'(t))) begin
          done_seen[t] <= 1'b1;
        end else if (durable_advance && (durable_block[3:0] == 4'(t))) begin
          done_seen[t] <= 1'b0;
        end
      end
      if (durable_advance) begin
        durable_block <= durable_block + 32'd1;
      end
    end
  end

  assign idle = (beat_count == 2'd0)
             && !pending_valid
             && (read_row == 3'd0)
             && (durable_distance == 8'd0);

endmodule
