module staging_banks
  import rlog_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [1:0]                           sp_mode,

  // records from the compactor
  input  logic                                 stage_valid,
  output logic                                 stage_ready,
  input  logic [POSITION_WIDTH-1:0]            stage_position,
  input  logic [LENGTH_WIDTH-1:0]              stage_length,
  input  logic [MAX_RECORD_WORDS*WORD_BITS-1:0] stage_words,

  // block packer
  output logic [POSITION_WIDTH-1:0]            written_position,
  input  logic                                 row_read,
  input  logic [7:0]                           row_address,
  output logic [HALF_BITS-1:0]                 row_data,
  input  logic                                 close_waiting,
  input  logic                                 bypass_ready,
  output logic                                 row_bypass,

  output logic                                 idle
);

  // The write buffer holds 16 words in four lanes, one per bank. A word sits in lane position[1:0] at entry
  // position[3:2], so every lane feeds its own bank and a group of four consecutive words never collides.
  localparam int LANES = 4;
  localparam int ENTRIES = 4;
  localparam int LANE_INPUTS = 3;

  logic       logging;
  logic       start;

  assign start = (sp_mode == MODE_LOG) && !logging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logging <= 1'b0;
    end else begin
      logging <= (sp_mode == MODE_LOG);
    end
  end

  // buffer occupancy
  logic [POSITION_WIDTH-1:0] write_head;
  logic [4:0]                end_offset;
  logic [4:0]                level;
  logic                      end_inside_block;
  logic                      after_close;
  logic [4:0]                stage_sum;
  logic                      make_room;
  logic                      accept;

  assign written_position = write_head;
  assign end_inside_block = (end_offset != 5'd0);

  // A record that starts a block while the last one ended inside a block follows a close. It waits until the
  // buffer is empty, because the pad between them is never written and the lanes are indexed by position.
  assign after_close = (stage_position[4:0] == 5'd0) && end_inside_block;

  // A record that would overfill the buffer is taken only in a cycle in which four words leave, to the banks
  // or to the packer, which is every cycle without a packer read. An 11-word record is taken at 9 words or fewer.
  assign stage_sum = level + 5'(stage_length);
  assign make_room = stage_valid && (stage_sum > 5'd16);
  assign stage_ready = ((stage_sum <= 5'd16) || ((stage_sum <= 5'd20) && !row_read)) &&
                       (!after_close || (level == 5'd0));
  assign accept = stage_valid && stage_ready;

  // bank arbitration
  logic       group_ready;
  logic       aligned;
  logic [2:0] row_rest;
  logic       flush;
  logic       write_now;
  logic [2:0] write_count;
  logic [2:0] leaving;

  assign group_ready = (level >= 5'd4);
  assign aligned = (write_head[1:0] == 2'd0);
  assign row_rest = 3'd4 - 3'(write_head[1:0]);

  // While the packer waits for the row at the write head, that row goes to it straight from the buffer and
  // takes no bank cycle. A packer read always goes first, and words are written to the banks only to make
  // room for a record or to end a closed block. A packer that has fallen behind thus reads the banks while up
  // to four rows wait here, and then takes them by the bypass. A partial group is written only at a close,
  // because a write head off a row boundary would send every later row through a bank write and a read.
  assign row_bypass = bypass_ready && aligned && group_ready;
  assign flush = (level != 5'd0) && ((stage_valid && after_close) || close_waiting);
  assign write_now = !row_bypass && !row_read && (make_room || flush);

  // a partial group ends at its row's end, so that the rows after it can still bypass the banks
  assign write_count = group_ready ? 3'd4 : ((level[2:0] < row_rest) ? level[2:0] : row_rest);
  assign leaving = write_now ? write_count : (row_bypass ? 3'd4 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= '0;
      end_offset <= '0;
      level <= '0;
    end else if (start) begin
      write_head <= '0;
      end_offset <= '0;
      level <= '0;
    end else begin
      if (accept && after_close) begin
        write_head <= stage_position;
      end else begin
        write_head <= write_head + POSITION_WIDTH'(leaving);
      end
      if (accept) begin
        end_offset <= stage_position[4:0] + 5'(stage_length);
      end
      level <= level - 5'(leaving) + (accept ? 5'(stage_length) : 5'd0);
    end
  end

  // record words to lanes
  logic [1:0]           lane_skew [LANES];
  logic [1:0]           lane_first_entry [LANES];
  logic [WORD_BITS-1:0] lane_word [LANES][LANE_INPUTS];
  logic [LENGTH_WIDTH-1:0] lane_index [LANES][LANE_INPUTS];
  logic [WORD_BITS-1:0] record_word [12];

  always_comb begin
    for (int i = 0; i < MAX_RECORD_WORDS; i++) begin
      record_word[i] = stage_words[WORD_BITS*i +: WORD_BITS];
    end
    record_word[11] = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_skew[j] = 2'(j) - stage_position[1:0];
      lane_first_entry[j] = stage_position[3:2] + 2'(1'(({1'b0, stage_position[1:0]} + {1'b0, lane_skew[j]}) >> 2));
      for (int k = 0; k < LANE_INPUTS; k++) begin
        lane_index[j][k] = LENGTH_WIDTH'(4 * k) + LENGTH_WIDTH'(lane_skew[j]);
        lane_word[j][k] = record_word[4 * k + int'(lane_skew[j])];
      end
    end
  end

  // buffer entries
  // packed: every word is its own register, not a memory whose merged words would lose their names
  logic [LANES-1:0][ENTRIES-1:0][WORD_BITS-1:0] entry_word;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [1:0]           slot;
      logic                 load;

      assign slot = 2'(e) - lane_first_entry[j];
      assign load = accept && (slot != 2'd3) && (lane_index[j][slot] < stage_length);

      always_ff @(posedge clk) begin
        if (load) begin
          entry_word[j][e] <= lane_word[j][slot];
        end
      end
    end
  end

  // banks
  logic [HALF_BITS-1:0] bank_read;
  logic [HALF_BITS-1:0] bypass_row;

  for (genvar j = 0; j < LANES; j++) begin : g_bank
    logic [1:0]           lag;
    logic                 lane_writes;
    logic [7:0]           lane_row;
    logic [WORD_BITS-1:0] lane_data;
    logic                 bank_enable;
    logic [7:0]           bank_address;

    assign lag = 2'(j) - write_head[1:0];
    assign lane_writes = write_now && ({1'b0, lag} < write_count);
    assign lane_row = write_head[9:2] + 8'(1'(({1'b0, write_head[1:0]} + {1'b0, lag}) >> 2));
    assign lane_data = entry_word[j][lane_row[1:0]];
    assign bank_enable = lane_writes || row_read;
    assign bank_address = row_read ? row_address : lane_row;

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (lane_writes),
      .address    (bank_address),
      .write_data (lane_data),
      .read_data  (bank_read[WORD_BITS*j +: WORD_BITS])
    );

    // The write data is registered in every cycle. With the write head aligned it is the row at the head,
    // so a bypassed row reaches the packer in the cycle after, as a bank read would.
    always_ff @(posedge clk) begin
      bypass_row[WORD_BITS*j +: WORD_BITS] <= lane_data;
    end
  end

  logic bypass_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_taken <= 1'b0;
    end else begin
      bypass_taken <= row_bypass;
    end
  end

  assign row_data = bypass_taken ? bypass_row : bank_read;
  assign idle = (level == 5'd0);

endmodule
