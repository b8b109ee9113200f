package rpe_pkg;

  // mover width in bytes a cycle, 16 to 32
  localparam int MOVER_BYTES = 32;

  localparam int PAGE_W = 24;
  localparam int GEN_W = 8;
  localparam int LINE_W = 6;
  localparam int SIZE_W = 7;
  localparam int ADDR_W = 36;
  localparam int LEN_W = 7;
  localparam int BEAT_W = 256;
  localparam int OFFSET_W = 12;
  localparam int TOTAL_W = 13;
  localparam int BASE_W = 30;
  localparam int CHAN_W = 3;
  localparam int NUM_PART = 8;

  // completion status
  localparam logic [1:0] DONE_OK = 2'd0;
  localparam logic [1:0] DONE_SIZE_ERROR = 2'd1;

  // demand-hit status
  localparam logic [1:0] HIT_DATA = 2'd0;
  localparam logic [1:0] HIT_RETRY = 2'd1;
  localparam logic [1:0] HIT_RESIZED = 2'd2;
  localparam logic [1:0] HIT_MISS = 2'd3;

  // BIST operations
  localparam logic [1:0] BIST_WRITE = 2'd0;
  localparam logic [1:0] BIST_READ = 2'd1;

endpackage
