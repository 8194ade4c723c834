module agg_sort
  import agg_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              advance,

  input  logic                              blk_valid,
  input  logic                              blk_cfg,
  input  logic [ROWS-1:0]                   blk_row_valid,
  input  logic [BLOCK_WIDTH-1:0]            blk_data,

  output logic                              sort_valid,
  output logic                              sort_cfg,
  output logic [ROWS-1:0]                   sort_row_valid,
  output logic [ROWS-1:0][KEY_WIDTH-1:0]    sort_key,
  output logic [ROWS-1:0][VALUE_WIDTH-1:0]  sort_value
);

  localparam int LAYERS = 6;

  // layers 6 down to 1. Direction bit 3 is never set in a row index, which makes layers 4 to 6 ascending.
  localparam logic [3*LAYERS-1:0] DISTANCE = {3'd1, 3'd2, 3'd4, 3'd1, 3'd2, 3'd1};
  localparam logic [2*LAYERS-1:0] DIRECTION_BIT = {2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1};

  logic [KEY_WIDTH-1:0]             mask;
  logic                             set_mask;
  logic                             mask_clk;

  logic                             layer_valid [LAYERS+1];
  logic                             layer_cfg [LAYERS+1];
  logic [ROWS-1:0][KEY_WIDTH:0]     layer_key [LAYERS+1];
  logic [ROWS-1:0][VALUE_WIDTH-1:0] layer_value [LAYERS+1];

  // key mask, written as a set-mask packet enters S1
  assign set_mask = advance & blk_valid & blk_cfg & (blk_data[31:24] == OPCODE_SET_MASK);

  agg_clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (set_mask | reset),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (reset) begin
      mask <= RESET_MASK;
    end
    else begin
      mask <= blk_data[15:0];
    end
  end

  // sort keys {invalid, masked key}, packets unmasked
  assign layer_valid[0] = blk_valid;
  assign layer_cfg[0] = blk_cfg;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [KEY_WIDTH-1:0] key;

    assign key = blk_data[ROW_WIDTH*r+VALUE_WIDTH +: KEY_WIDTH];
    assign layer_key[0][r] = blk_cfg ? {1'b1, key} : {~blk_row_valid[r], key & mask};
    assign layer_value[0][r] = blk_data[ROW_WIDTH*r +: VALUE_WIDTH];
  end

  // S1 to S6
  for (genvar j = 0; j < LAYERS; j++) begin : g_layer
    agg_sort_layer #(
      .DISTANCE      (int'(DISTANCE[3*j +: 3])),
      .DIRECTION_BIT (int'(DIRECTION_BIT[2*j +: 2]))
    ) u_layer (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .advance   (advance),
      .in_valid  (layer_valid[j]),
      .in_cfg    (layer_cfg[j]),
      .in_key    (layer_key[j]),
      .in_value  (layer_value[j]),
      .out_valid (layer_valid[j+1]),
      .out_cfg   (layer_cfg[j+1]),
      .out_key   (layer_key[j+1]),
      .out_value (layer_value[j+1])
    );
  end

  assign sort_valid = layer_valid[LAYERS];
  assign sort_cfg = layer_cfg[LAYERS];
  assign sort_value = layer_value[LAYERS];

  for (genvar r = 0; r < ROWS; r++) begin : g_output
    assign sort_row_valid[r] = ~layer_key[LAYERS][r][KEY_WIDTH];
    assign sort_key[r] = layer_key[LAYERS][r][KEY_WIDTH-1:0];
  end

endmodule
