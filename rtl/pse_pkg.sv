package pse_pkg;

  // size parameter
  localparam int LANES = 2;

  // superblock format
  localparam int NODES = 85;
  localparam int RECORDS = 849;
  localparam int BEATS = 213;
  localparam int LEAF_NODES = 64;
  localparam int FIRST_BIG_RECORD = 576;
  localparam int UNUSED_SHAPE = 1023;
  localparam int ROOT_NODE = 84;

  // field widths
  localparam int LAMBDA_W = 16;
  localparam int D_W = 28;
  localparam int R_W = 18;
  localparam int MODE_W = 64;
  localparam int SHAPE_W = 10;
  localparam int RECORD_W = 120;
  localparam int CTX_W = 2;
  localparam int RATE_W = 12;
  localparam int REC_COST_W = 29;
  localparam int COST_W = 32;
  localparam int SYM_W = 19;
  localparam int PART_W = 4;
  localparam int NODE_W = 7;
  localparam int BEAT_W = 8;
  localparam int ITEM_W = 160;
  localparam int ITEM_USED_W = 88;

  // cost banks
  localparam int BANKS = 8;
  localparam int BANK_ADDR_W = 7;
  localparam int BANK_DATA_W = 64;
  localparam int BEST_WORD_8 = 54;
  localparam int BEST_WORD_16 = 58;
  localparam int BEST_WORD_32 = 59;

  // mode-record buffers
  localparam int MODE_ADDR_W = 8;
  localparam int MODE_DATA_W = 256;

  // register map
  localparam int REG_ADDR_W = 12;
  localparam int REG_DATA_W = 32;
  localparam int RATE_ENTRIES = 160;
  localparam int RATE_ADDR_W = 8;
  localparam int MASK_W = 10;
  localparam logic [11:0] ADDR_MASK_BASE = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h200;
  localparam logic [11:0] ADDR_CLEAR = 12'h201;

  // partitions
  localparam logic [3:0] PART_NONE = 4'd0;
  localparam logic [3:0] PART_HORZ = 4'd1;
  localparam logic [3:0] PART_VERT = 4'd2;
  localparam logic [3:0] PART_SPLIT = 4'd3;
  localparam logic [3:0] PART_HORZ_A = 4'd4;
  localparam logic [3:0] PART_HORZ_B = 4'd5;
  localparam logic [3:0] PART_VERT_A = 4'd6;
  localparam logic [3:0] PART_VERT_B = 4'd7;
  localparam logic [3:0] PART_HORZ_4 = 4'd8;
  localparam logic [3:0] PART_VERT_4 = 4'd9;

endpackage
