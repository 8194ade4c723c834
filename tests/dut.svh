  // agg_tile, or agg_top where the bench sets TOP
  localparam int STREAMS = TOP ? 8 : 1;
  localparam int EGRESS_STREAMS = TOP ? 2 : 1;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [STREAMS-1:0] ing_valid = '0;
  logic [STREAMS-1:0] ing_cfg = '0;
  logic [8*STREAMS-1:0] ing_row_valid = '0;
  logic [256*STREAMS-1:0] ing_data = '0;
  logic [STREAMS-1:0] ing_credit;
  logic [EGRESS_STREAMS-1:0] egr_valid;
  logic [EGRESS_STREAMS-1:0] egr_ready;
  logic [4*EGRESS_STREAMS-1:0] egr_slot_valid;
  logic [4*EGRESS_STREAMS-1:0] egr_kind;
  logic [12*EGRESS_STREAMS-1:0] egr_tile;
  logic [256*EGRESS_STREAMS-1:0] egr_data;

  // a tile has no egr_tile, so every entry is its own
  if (TOP) begin : level
    agg_top dut (.*);
  end else begin : level
    assign egr_tile = '0;
    agg_tile dut (.*);
  end
