// Ourinhos-RLD shared sizes and word formats

package rld_pkg;

  // sizing
  parameter int SEGMENTS_PER_ROW = 8;
  parameter int WORDS_PER_ROW = (SEGMENTS_PER_ROW + 1) / 2;
  parameter int ENGINES = 4;
  parameter int BANKS = 8;
  parameter int RUN_BUFFER_DEPTH = 256;

  // window sizes; RLD_2K selects those of the 2K-window derivative
`ifdef RLD_2K
  parameter int ROWS_PER_WINDOW = 2048;
  parameter int DIR_ENTRIES = 512;
  parameter int OFFSET_W = 11;
  parameter int BASE_W = 5;
  parameter int INDEX_W = 9;
  parameter int BANK_AW = 10;
`else
  parameter int ROWS_PER_WINDOW = 1024;
  parameter int DIR_ENTRIES = 256;
  parameter int OFFSET_W = 10;
  parameter int BASE_W = 6;
  parameter int INDEX_W = 8;
  parameter int BANK_AW = 9;
`endif

  // credits the dispatcher and merger start with
  parameter int RUN_CREDITS = RUN_BUFFER_DEPTH;
  parameter int RESULT_CREDITS = 8;

  // bank request queue: req_ready falls while fewer than this many entries are free
  parameter int REQ_RESERVE = 3;

  // crossbar request queue, entries per engine
  parameter int REQ_QUEUE_DEPTH = 4;

  // widths
  parameter int COL_W = 14;
  parameter int ROW_W = 16;
  parameter int TAG_W = 11;
  parameter int COUNT_W = 4;
  parameter int SCAN_ENGINE = 4;
  parameter int SCAN_TOP = 4;
  parameter int SCAN_SLICE = ENGINES * SCAN_ENGINE + SCAN_TOP;

  // word kinds, bits [63:62]
  typedef enum logic [1:0] {
    KIND_RUN    = 2'd0,
    KIND_CONFIG = 2'd1
  } kind_t;

  // config items, bits [59:56]
  typedef enum logic [3:0] {
    ITEM_BASE      = 4'd0,
    ITEM_THRESHOLD = 4'd1,
    ITEM_CLASSES   = 4'd2,
    ITEM_TAG       = 4'd3
  } item_t;

  // result classes, bits [61:60]; class enable bit i enables class i
  typedef enum logic [1:0] {
    CLASS_NEW       = 2'd0,
    CLASS_RECURRING = 2'd1,
    CLASS_HEALED    = 2'd2,
    CLASS_DENSE     = 2'd3
  } class_t;

  // config reset values
  parameter logic [3:0] CLASSES_RESET = 4'b1111;
  parameter logic [3:0] THRESHOLD_RESET = 4'(SEGMENTS_PER_ROW);

  // dispatched run word (disp_data)
  parameter int DISP_LAST = 63;
  parameter int DISP_FIRST = 62;
  parameter int DISP_CLASSES_HI = 61;
  parameter int DISP_CLASSES_LO = 58;
  parameter int DISP_THRESHOLD_HI = 57;
  parameter int DISP_THRESHOLD_LO = 54;
  parameter int DISP_ROW_LO = 32;

  typedef struct packed {
    logic [COUNT_W-1:0] count;
    logic [COL_W-1:0] last;
    logic [COL_W-1:0] first;
  } segment_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic dense;
    logic [COUNT_W-1:0] count;
  } dir_entry_t;

  // engine of a row offset: XOR fold of its bit pairs
  function automatic logic [1:0] engine_of(input logic [OFFSET_W-1:0] offset);
`ifdef RLD_2K
    engine_of = offset[1:0] ^ offset[3:2] ^ offset[5:4] ^ offset[7:6] ^ offset[9:8] ^ {1'b0, offset[10]};
`else
    engine_of = offset[1:0] ^ offset[3:2] ^ offset[5:4] ^ offset[7:6] ^ offset[9:8];
`endif
  endfunction

  // engine queues
  parameter int RUN_QUEUE_DEPTH = 8;
  parameter int ROW_QUEUE_DEPTH = 4;
  parameter int PRIOR_QUEUE_DEPTH = 8;
  parameter int IN_FLIGHT_DEPTH = 8;
  parameter int WRITE_QUEUE_DEPTH = 8;
  parameter int OUT_QUEUE_DEPTH = 8;

  // run waiting for the sweep
  typedef struct packed {
    logic row_last;
    logic [COL_W-1:0] last;
    logic [COL_W-1:0] first;
  } run_entry_t;

  // row start waiting for the fetch
  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [3:0] classes;
    logic [3:0] threshold;
  } row_start_t;

  // fetched row waiting for the sweep
  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [3:0] classes;
    logic [3:0] threshold;
    logic close;
    logic returning;
    logic dense_prior;
    logic dense_close;
    logic has_prior;
  } row_desc_t;

  // prior segment for the sweep
  typedef struct packed {
    logic row_last;
    segment_t segment;
  } prior_entry_t;

endpackage
