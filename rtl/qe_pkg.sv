package qe_pkg;

  // query
  localparam int TERMS = 8;
  localparam int NORMS = 16;
  localparam int ADDR_W = 40;

  // memory interface
  localparam int BEAT_W = 256;
  localparam int FIFO_DEPTH = 128;

  // documents and scores
  localparam int SCORE_W = 16;
  localparam int LOCAL_W = 12;
  localparam int WINDOW_W = 20;
  localparam int BANKS = 8;
  localparam int WORDS = 128;
  localparam int SLOTS = 4;
  localparam int TOPK = 16;
  localparam int LANE_LATENCY = 11;

  // block descriptor for the unpacker
  typedef struct packed {
    logic [WINDOW_W-1:0] window;
    logic [2:0]          term;
    logic [6:0]          count_m1;
    logic [3:0]          delta_width_m1;
    logic [2:0]          tf_width_m1;
    logic [LOCAL_W-1:0]  first_doc;
    logic                window_last;
  } block_desc_t;

  // end codes, also the status field of a result beat
  localparam logic [2:0] END_OK = 3'd0;
  localparam logic [2:0] END_EMPTY = 3'd1;
  localparam logic [2:0] END_ABORT = 3'd2;
  localparam logic [2:0] END_AXI_ERROR = 3'd3;

endpackage
