package agg_pkg;

  // block format
  localparam int ROWS = 8;
  localparam int KEY_WIDTH = 16;
  localparam int VALUE_WIDTH = 16;
  localparam int ROW_WIDTH = KEY_WIDTH + VALUE_WIDTH;
  localparam int BLOCK_WIDTH = ROWS * ROW_WIDTH;

  // reduce widths: 8 rows of 16 bits, at most 8 rows a piece
  localparam int PIECE_SUM_WIDTH = 19;
  localparam int PIECE_COUNT_WIDTH = 4;

  // group and egress formats
  localparam int SUM_WIDTH = 32;
  localparam int COUNT_WIDTH = 16;
  localparam int ENTRY_WIDTH = KEY_WIDTH + COUNT_WIDTH + SUM_WIDTH;
  localparam int SLOTS = 4;
  localparam int BEAT_WIDTH = SLOTS * ENTRY_WIDTH;

  // ingress credit loop
  localparam int CREDITS = 9;

  // egress queue
  localparam int QUEUE_DEPTH = 16;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TILES = 8;
  localparam int TOP_CHAINS = 8;

  // configuration packets
  localparam logic [7:0] OPCODE_SET_MASK = 8'h01;
  localparam logic [7:0] OPCODE_SET_LIMIT = 8'h02;
  localparam logic [7:0] OPCODE_FLUSH = 8'h03;

  localparam logic [15:0] STATUS_DONE = 16'd0;
  localparam logic [15:0] STATUS_REJECTED = 16'd1;
  localparam logic [15:0] STATUS_UNKNOWN = 16'd2;

  localparam logic [KEY_WIDTH-1:0] RESET_MASK = 16'hFFFF;
  localparam logic [COUNT_WIDTH-1:0] RESET_LIMIT = 16'hFFFF;

endpackage
