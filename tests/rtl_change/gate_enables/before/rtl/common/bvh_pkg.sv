package bvh_pkg;

  // sort geometry
  localparam int DIGIT_WIDTH = 6;
  localparam int KEY_WIDTH = 30;
  localparam int PASSES = (KEY_WIDTH + DIGIT_WIDTH - 1) / DIGIT_WIDTH;
  localparam int DIGITS = 1 << DIGIT_WIDTH;
  localparam int FINAL_PAIR = PASSES % 2;

  // sizes
  localparam int LANES = 4;
  localparam int LANE_RECORDS = 512;
  localparam int MAX_BOXES = 2048;
  localparam int INDEX_WIDTH = 11;
  localparam int COUNT_WIDTH = 12;
  localparam int LINE_ADDR_WIDTH = 34;
  localparam int TAG_WIDTH = 11;

  // records
  localparam int GRID_BOX_WIDTH = 72;
  localparam int SORT_RECORD_WIDTH = 113;
  localparam int NODE_RECORD_WIDTH = 100;
  localparam int CPL_WIDTH = 6;
  localparam int CHANNEL_WIDTH = 124;
  localparam int BODY_WIDTH = 113;

  // phases on ctl_phase
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_HIST = 3'd2;
  localparam logic [2:0] PHASE_SCATTER = 3'd3;
  localparam logic [2:0] PHASE_REFIT = 3'd4;
  localparam logic [2:0] PHASE_PACK = 3'd5;

  // scatter credits
  localparam int QUEUE_DEPTH = 6;

endpackage
