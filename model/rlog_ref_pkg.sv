package rlog_ref_pkg;

  localparam int LINE_WORDS = 8;
  localparam int BLOCK_WORDS = 32;
  localparam int MAX_RECORD_WORDS = 11;

  typedef logic [39:0] address_t;
  typedef logic [511:0] line_t;
  typedef logic [2047:0] block_t;
  typedef logic [63:0] word_t;

  // words[64*i +: 64] is record word i, length counts the valid words
  typedef struct packed {
    logic [3:0] length;
    logic [64*MAX_RECORD_WORDS-1:0] words;
  } record_t;

  // decoded record fields
  typedef struct packed {
    logic commit;
    address_t address;
    logic [3:0] mask;
    logic [7:0] tags;
    logic [23:0] seq;
    logic [4:0] txn;
    line_t new_line;
  } decoded_t;

  // seeded data

  function automatic word_t mix64(input word_t value);
    word_t z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic word_t next_random(inout word_t state);
    state = state + 64'h9E3779B97F4A7C15;
    return mix64(state);
  endfunction

  function automatic int unsigned random_below(inout word_t state, input int unsigned limit);
    word_t value;
    value = next_random(state);
    return int'(value[31:0] % limit);
  endfunction

  // home copy of a line as the media channel holds it before any logging
  function automatic line_t home_line(input address_t address, input logic [31:0] seed);
    /* verilator no_inline_task */
    line_t line;
    word_t base;
    base = mix64({24'h0, address} ^ {seed, 32'h0});
    for (int i = 0; i < LINE_WORDS; i++)
      line[64*i +: 64] = mix64(base ^ word_t'(i));
    return line;
  endfunction

  // the seed of a home copy after software has written it home a number of times
  function automatic logic [31:0] home_seed(input logic [31:0] seed, input int version);
    return seed ^ (32'h5BD1_E995 * 32'(version));
  endfunction

  // encoder

  function automatic int kept_bytes(input word_t word);
    /* verilator no_inline_task */
    int kept;
    kept = 0;
    for (int b = 0; b < 8; b++)
      if (word[8*b +: 8] != 8'h00)
        kept = b + 1;
    return kept;
  endfunction

  function automatic record_t encode_line(input address_t address, input logic [23:0] seq, input logic [4:0] txn,
                                          input line_t new_line, input line_t old_line);
    /* verilator no_inline_task */
    record_t record;
    line_t delta;
    logic [7:0] tags;
    logic [7:0] payload [0:71];
    int count;
    int run;
    int bytes;
    int kept;
    word_t word;

    // tags get a loop of their own: set inside the descriptor loop, Verilator 5.046 drops them from the header
    delta = new_line ^ old_line;
    for (int i = 0; i < LINE_WORDS; i++)
      tags[i] = delta[64*i +: 64] != 0;
    count = 0;
    run = 0;
    for (int i = 0; i < 72; i++)
      payload[i] = 8'h00;

    // descriptors
    for (int i = 0; i < LINE_WORDS; i++) begin
      word = delta[64*i +: 64];
      if (word == 0) begin
        run++;
      end else begin
        kept = kept_bytes(word);
        payload[count] = {1'b0, 3'(run), 1'b0, 3'(kept - 1)};
        count++;
        run = 0;
      end
    end

    // kept bytes
    bytes = count;
    for (int i = 0; i < LINE_WORDS; i++) begin
      word = delta[64*i +: 64];
      if (word != 0) begin
        kept = kept_bytes(word);
        for (int b = 0; b < kept; b++) begin
          payload[bytes] = word[8*b +: 8];
          bytes++;
        end
      end
    end

    record = '0;
    record.length = 4'(2 + (bytes + 7) / 8);
    record.words[63:0] = {10'h0, 1'b0, 1'b0, record.length, tags, address};
    record.words[127:64] = {35'h0, txn, seq};
    for (int j = 0; j < bytes; j++)
      record.words[128 + 8*j +: 8] = payload[j];
    return record;
  endfunction

  function automatic record_t encode_marker(input logic [3:0] mask, input logic [23:0] seq, input logic [4:0] txn);
    /* verilator no_inline_task */
    record_t record;
    record = '0;
    record.length = 4'd2;
    record.words[63:0] = {10'h0, 1'b0, 1'b1, 4'd2, 8'h00, 36'h0, mask};
    record.words[127:64] = {35'h0, txn, seq};
    return record;
  endfunction

  function automatic word_t record_word(input record_t record, input int index);
    return record.words[64*index +: 64];
  endfunction

  // decoder: returns an empty string for a well-formed record, else the reason
  function automatic string decode_record(input record_t record, input line_t old_line, output decoded_t decoded);
    /* verilator no_inline_task */
    word_t header;
    word_t second;
    int length;
    int count;
    int bytes;
    int position;
    int run;
    int kept;
    logic [7:0] descriptor;
    logic [7:0] payload [0:71];
    line_t delta;
    word_t word;

    decoded = '0;
    header = record.words[63:0];
    second = record.words[127:64];
    length = int'(header[51:48]);
    if (length < 2 || length > MAX_RECORD_WORDS)
      return $sformatf("length field %0d", length);
    if (length != int'(record.length))
      return $sformatf("length field %0d against %0d words", length, record.length);
    if (header[53])
      return "raw flag set";
    if (header[63:54] != 0)
      return "header word 0 bits 63:54 not zero";
    if (second[63:29] != 0)
      return "header word 1 bits 63:29 not zero";
    decoded.seq = second[23:0];
    decoded.txn = second[28:24];
    decoded.tags = header[47:40];

    // commit marker
    if (header[52]) begin
      decoded.commit = 1'b1;
      decoded.mask = header[3:0];
      if (header[39:4] != 0)
        return "marker address bits 39:4 not zero";
      if (header[47:40] != 0)
        return "marker tags not zero";
      if (length != 2)
        return "marker longer than two words";
      return "";
    end
    decoded.address = header[39:0];

    // payload bytes
    for (int j = 0; j < 72; j++)
      payload[j] = 8'h00;
    for (int j = 0; j < 8 * (length - 2); j++)
      payload[j] = record.words[128 + 8*j +: 8];

    count = 0;
    for (int i = 0; i < LINE_WORDS; i++)
      if (decoded.tags[i])
        count++;

    // descriptors against tags
    delta = '0;
    bytes = count;
    position = 0;
    run = 0;
    for (int i = 0; i < LINE_WORDS; i++) begin
      if (!decoded.tags[i]) begin
        run++;
      end else begin
        descriptor = payload[position];
        if (descriptor[7] || descriptor[3])
          return $sformatf("descriptor %0d bits 7 or 3 set", position);
        if (int'(descriptor[6:4]) != run)
          return $sformatf("descriptor %0d run %0d against tags %0d", position, descriptor[6:4], run);
        kept = int'(descriptor[2:0]) + 1;
        word = '0;
        for (int b = 0; b < kept; b++) begin
          if (bytes >= 8 * (length - 2))
            return "kept bytes run past the record";
          word[8*b +: 8] = payload[bytes];
          bytes++;
        end
        if (word[8*(kept-1) +: 8] == 8'h00)
          return $sformatf("word %0d keeps a zero top byte", i);
        delta[64*i +: 64] = word;
        position++;
        run = 0;
      end
    end
    if (length != 2 + (bytes + 7) / 8)
      return $sformatf("length %0d for %0d payload bytes", length, bytes);
    for (int j = bytes; j < 8 * (length - 2); j++)
      if (payload[j] != 8'h00)
        return $sformatf("payload pad byte %0d not zero", j);
    decoded.new_line = old_line ^ delta;
    return "";
  endfunction

  // a slice's log as a stream of records cut into blocks
  class log_writer;
    word_t words[$];

    function void add_record(record_t record);
      for (int i = 0; i < int'(record.length); i++)
        words.push_back(record.words[64*i +: 64]);
    endfunction

    // pad the open block, as a flush or time-out does
    function void close_block();
      while (words.size() % BLOCK_WORDS != 0)
        words.push_back('0);
    endfunction

    function int block_count();
      return (words.size() + BLOCK_WORDS - 1) / BLOCK_WORDS;
    endfunction

    function int word_count();
      return words.size();
    endfunction

    function block_t block(int index);
      block_t data;
      data = '0;
      for (int w = 0; w < BLOCK_WORDS; w++)
        if (index * BLOCK_WORDS + w < words.size())
          data[64*w +: 64] = words[index * BLOCK_WORDS + w];
      return data;
    endfunction
  endclass

  // walks blocks in log order and cuts out whole records
  class log_parser;
    word_t pending[$];
    int pending_length;
    int pending_start;
    int blocks;
    record_t records[$];
    int starts[$];
    string error;

    function new();
      pending_length = 0;
      pending_start = 0;
      blocks = 0;
      error = "";
    endfunction

    function bit busy();
      return pending.size() != 0;
    endfunction

    // starts[] gives the block, counted from the first one added, in which each record begins
    function void add_block(block_t data);
      word_t word;
      record_t record;
      blocks++;
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        word = data[64*w +: 64];
        if (error != "")
          return;
        if (pending.size() == 0) begin
          if (word == 0) begin
            for (int p = w; p < BLOCK_WORDS; p++)
              if (data[64*p +: 64] != 0)
                error = $sformatf("pad word %0d not zero after a zero header slot at word %0d", p, w);
            return;
          end
          pending_length = int'(word[51:48]);
          pending_start = blocks - 1;
          if (pending_length < 2 || pending_length > MAX_RECORD_WORDS) begin
            error = $sformatf("header at word %0d has length %0d", w, pending_length);
            return;
          end
        end
        pending.push_back(word);
        if (pending.size() == pending_length) begin
          record = '0;
          record.length = 4'(pending_length);
          for (int i = 0; i < pending_length; i++)
            record.words[64*i +: 64] = pending[i];
          records.push_back(record);
          starts.push_back(pending_start);
          pending.delete();
        end
      end
    endfunction
  endclass

endpackage
