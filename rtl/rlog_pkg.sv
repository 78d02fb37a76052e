package rlog_pkg;

  // line and transaction fields
  localparam int ADDR_WIDTH = 40;
  localparam int TXN_WIDTH = 5;
  localparam int SEQ_WIDTH = 24;
  localparam int LINE_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int WORD_BITS = 64;
  localparam int TRANSACTIONS = 32;

  // record format
  localparam int HEADER_WORDS = 2;
  localparam int MAX_RECORD_WORDS = 11;
  localparam int LENGTH_WIDTH = 4;
  localparam int HEADER_TAGS_LSB = 40;
  localparam int HEADER_LENGTH_LSB = 48;
  localparam int HEADER_COMMIT_BIT = 52;
  localparam int HEADER_RAW_BIT = 53;
  localparam int HEADER_TXN_LSB = 24;

  // log positions
  localparam int BLOCK_WORDS = 32;
  localparam int BLOCK_SEQ_WIDTH = 32;
  localparam int POSITION_WIDTH = 37;
  localparam int STAGING_WORDS = 1024;

  // engine modes
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_LOG = 2'd1;
  localparam logic [1:0] MODE_REPLAY = 2'd2;

  // media request kinds
  localparam logic KIND_LINE = 1'b0;
  localparam logic KIND_BLOCK = 1'b1;

  // spine entry kinds
  localparam logic ENTRY_LINE = 1'b0;
  localparam logic ENTRY_COMMIT = 1'b1;

  // spine link
  localparam int SLICES = 4;
  localparam int LINE_QUEUE_DEPTH = 6;
  localparam int HINT_QUEUE_DEPTH = 6;
  localparam int DURABLE_COUNT_WIDTH = 6;
  localparam int SLICE_REG_ADDR_WIDTH = 6;

  // one lane of the shared write bus
  typedef struct packed {
    logic [1:0]            destination;
    logic                  kind;
    logic [ADDR_WIDTH-1:0] addr;
    logic [TXN_WIDTH-1:0]  txn;
    logic [SEQ_WIDTH-1:0]  seq;
    logic [LINE_BITS-1:0]  data;
  } spine_line_t;

  // one lane of the shared hint bus
  typedef struct packed {
    logic [1:0]            destination;
    logic [ADDR_WIDTH-1:0] addr;
  } spine_hint_t;

  // replay beat as on rp_*
  typedef struct packed {
    logic [HALF_BITS-1:0]  data;
    logic [ADDR_WIDTH-1:0] addr;
    logic                  half;
    logic                  commit;
    logic [TXN_WIDTH-1:0]  txn;
    logic [SEQ_WIDTH-1:0]  seq;
  } replay_beat_t;

endpackage
