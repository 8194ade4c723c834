module agg_top
  import agg_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,
  input  logic [7:0]    ing_valid,
  input  logic [7:0]    ing_cfg,
  input  logic [63:0]   ing_row_valid,
  input  logic [2047:0] ing_data,
  output logic [7:0]    ing_credit,
  output logic [1:0]    egr_valid,
  input  logic [1:0]    egr_ready,
  output logic [7:0]    egr_slot_valid,
  output logic [7:0]    egr_kind,
  output logic [23:0]   egr_tile,
  output logic [511:0]  egr_data
);

  localparam int STREAMS = 2;
  localparam int COLUMNS = TILES / 2;
  localparam int TILE_INDEX_WIDTH = 3;
  localparam int TILE_BEAT_WIDTH = 2 * SLOTS + BEAT_WIDTH;
  localparam int COLUMN_BEAT_WIDTH = 3 * SLOTS + BEAT_WIDTH;
  localparam int OUTPUT_BEAT_WIDTH = (2 + TILE_INDEX_WIDTH) * SLOTS + BEAT_WIDTH;

  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  tile_reset;
  logic [STREAMS-1:0]                stream_reset;

  logic [TILES-1:0]                  retime_valid;
  logic [TILES-1:0]                  retime_cfg;
  logic [TILES-1:0][ROWS-1:0]        retime_row_valid;
  logic [TILES-1:0][BLOCK_WIDTH-1:0] retime_data;

  logic [TILES-1:0]                  tile_ing_valid;
  logic [TILES-1:0]                  tile_ing_cfg;
  logic [TILES-1:0][ROWS-1:0]        tile_ing_row_valid;
  logic [TILES-1:0][BLOCK_WIDTH-1:0] tile_ing_data;
  logic [TILES-1:0]                  tile_ing_credit;
  logic [TILES-1:0]                  tile_egr_valid;
  logic [TILES-1:0]                  tile_egr_ready;
  logic [TILES-1:0][SLOTS-1:0]       tile_egr_slot_valid;
  logic [TILES-1:0][SLOTS-1:0]       tile_egr_kind;
  logic [TILES-1:0][BEAT_WIDTH-1:0]  tile_egr_data;

  logic [TILES-1:0]                  tile_write;
  logic [TILES-1:0]                  tile_head_valid;
  logic [TILES-1:0][SLOTS-1:0]       tile_head_slot_valid;
  logic [TILES-1:0][SLOTS-1:0]       tile_head_kind;
  logic [TILES-1:0][BEAT_WIDTH-1:0]  tile_head_data;
  logic [TILES-1:0]                  tile_pop;

  logic [COLUMNS-1:0]                 column_write;
  logic [COLUMNS-1:0]                 column_ready;
  logic [COLUMNS-1:0][SLOTS-1:0]      column_slot_valid;
  logic [COLUMNS-1:0][SLOTS-1:0]      column_kind;
  logic [COLUMNS-1:0][SLOTS-1:0]      column_row;
  logic [COLUMNS-1:0][BEAT_WIDTH-1:0] column_data;
  logic [COLUMNS-1:0]                 column_head_valid;
  logic [COLUMNS-1:0][SLOTS-1:0]      column_head_slot_valid;
  logic [COLUMNS-1:0][SLOTS-1:0]      column_head_kind;
  logic [COLUMNS-1:0][SLOTS-1:0]      column_head_row;
  logic [COLUMNS-1:0][BEAT_WIDTH-1:0] column_head_data;
  logic [COLUMNS-1:0]                 column_pop;

  logic [STREAMS-1:0][1:0][SLOTS-1:0][1:0]              stream_source;
  logic [STREAMS-1:0]                                   stream_write;
  logic [STREAMS-1:0]                                   stream_ready;
  logic [STREAMS-1:0][SLOTS-1:0]                        stream_slot_valid;
  logic [STREAMS-1:0][SLOTS-1:0]                        stream_kind;
  logic [STREAMS-1:0][SLOTS-1:0][1:0]                   stream_tag;
  logic [STREAMS-1:0][BEAT_WIDTH-1:0]                   stream_data;
  logic [STREAMS-1:0][SLOTS-1:0][TILE_INDEX_WIDTH-1:0]  stream_tile;
  logic [STREAMS-1:0]                                   output_pop;

  logic unused_scan_in;

  // reset pipeline
  agg_reset_pipe #(
    .STREAMS (STREAMS)
  ) u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_rst_n   (tile_rst_n),
    .stream_reset (stream_reset)
  );

  // per tile: ingress retime, credit return, egress skid
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    assign tile_reset[k] = ~tile_rst_n[k];

    agg_ingress_retime u_retime_pin (
      .clk           (clk),
      .reset         (tile_reset[k]),
      .scan_en       (scan_en),
      .in_valid      (ing_valid[k]),
      .in_cfg        (ing_cfg[k]),
      .in_row_valid  (ing_row_valid[ROWS*k +: ROWS]),
      .in_data       (ing_data[BLOCK_WIDTH*k +: BLOCK_WIDTH]),
      .out_valid     (retime_valid[k]),
      .out_cfg       (retime_cfg[k]),
      .out_row_valid (retime_row_valid[k]),
      .out_data      (retime_data[k])
    );

    agg_ingress_retime u_retime_tile (
      .clk           (clk),
      .reset         (tile_reset[k]),
      .scan_en       (scan_en),
      .in_valid      (retime_valid[k]),
      .in_cfg        (retime_cfg[k]),
      .in_row_valid  (retime_row_valid[k]),
      .in_data       (retime_data[k]),
      .out_valid     (tile_ing_valid[k]),
      .out_cfg       (tile_ing_cfg[k]),
      .out_row_valid (tile_ing_row_valid[k]),
      .out_data      (tile_ing_data[k])
    );

    agg_credit_return u_credit_return (
      .clk        (clk),
      .reset      (tile_reset[k]),
      .credit_in  (tile_ing_credit[k]),
      .credit_out (ing_credit[k])
    );

    assign tile_write[k] = tile_egr_valid[k] & tile_egr_ready[k];

    agg_beat_skid #(
      .WIDTH (TILE_BEAT_WIDTH)
    ) u_tile_skid (
      .clk        (clk),
      .reset      (tile_reset[k]),
      .scan_en    (scan_en),
      .write      (tile_write[k]),
      .write_data ({tile_egr_slot_valid[k], tile_egr_kind[k], tile_egr_data[k]}),
      .ready      (tile_egr_ready[k]),
      .head_valid (tile_head_valid[k]),
      .head_data  ({tile_head_slot_valid[k], tile_head_kind[k], tile_head_data[k]}),
      .pop        (tile_pop[k])
    );
  end

  // per column: merge of south tile c and north tile c + 4
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    agg_pack #(
      .TAG_WIDTH (1)
    ) u_column_pack (
      .clk            (clk),
      .reset          (stream_reset[c / 2]),
      .scan_en        (scan_en),
      .in_valid       ({tile_head_valid[c + COLUMNS], tile_head_valid[c]}),
      .in_slot_valid  ({tile_head_slot_valid[c + COLUMNS], tile_head_slot_valid[c]}),
      .in_kind        ({tile_head_kind[c + COLUMNS], tile_head_kind[c]}),
      .in_tag         ({{SLOTS{1'b1}}, {SLOTS{1'b0}}}),
      .in_data        ({tile_head_data[c + COLUMNS], tile_head_data[c]}),
      .in_pop         ({tile_pop[c + COLUMNS], tile_pop[c]}),
      .accept         (column_ready[c]),
      .out_valid      (column_write[c]),
      .out_slot_valid (column_slot_valid[c]),
      .out_kind       (column_kind[c]),
      .out_tag        (column_row[c]),
      .out_data       (column_data[c])
    );

    agg_beat_skid #(
      .WIDTH (COLUMN_BEAT_WIDTH)
    ) u_column_skid (
      .clk        (clk),
      .reset      (stream_reset[c / 2]),
      .scan_en    (scan_en),
      .write      (column_write[c]),
      .write_data ({column_row[c], column_slot_valid[c], column_kind[c], column_data[c]}),
      .ready      (column_ready[c]),
      .head_valid (column_head_valid[c]),
      .head_data  ({column_head_row[c], column_head_slot_valid[c], column_head_kind[c], column_head_data[c]}),
      .pop        (column_pop[c])
    );
  end

  // per egress stream: merge of columns 2e and 2e + 1, output buffer at the pins
  for (genvar e = 0; e < STREAMS; e++) begin : gen_stream
    always_comb begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          stream_source[e][i][j] = {column_head_row[2*e + i][j], 1'(i)};
        end
      end
    end

    agg_pack #(
      .TAG_WIDTH (2)
    ) u_stream_pack (
      .clk            (clk),
      .reset          (stream_reset[e]),
      .scan_en        (scan_en),
      .in_valid       (column_head_valid[2*e +: 2]),
      .in_slot_valid  (column_head_slot_valid[2*e +: 2]),
      .in_kind        (column_head_kind[2*e +: 2]),
      .in_tag         (stream_source[e]),
      .in_data        (column_head_data[2*e +: 2]),
      .in_pop         (column_pop[2*e +: 2]),
      .accept         (stream_ready[e]),
      .out_valid      (stream_write[e]),
      .out_slot_valid (stream_slot_valid[e]),
      .out_kind       (stream_kind[e]),
      .out_tag        (stream_tag[e]),
      .out_data       (stream_data[e])
    );

    // tile index {row, stream, column low}, zero in empty slots
    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        stream_tile[e][j] = {stream_tag[e][j][1], 1'(e) & stream_slot_valid[e][j], stream_tag[e][j][0]};
      end
    end

    assign output_pop[e] = egr_valid[e] & egr_ready[e];

    agg_beat_skid #(
      .WIDTH (OUTPUT_BEAT_WIDTH)
    ) u_output_buffer (
      .clk        (clk),
      .reset      (stream_reset[e]),
      .scan_en    (scan_en),
      .write      (stream_write[e]),
      .write_data ({stream_tile[e], stream_slot_valid[e], stream_kind[e], stream_data[e]}),
      .ready      (stream_ready[e]),
      .head_valid (egr_valid[e]),
      .head_data  ({egr_tile[TILE_INDEX_WIDTH*SLOTS*e +: TILE_INDEX_WIDTH*SLOTS], egr_slot_valid[SLOTS*e +: SLOTS], egr_kind[SLOTS*e +: SLOTS], egr_data[BEAT_WIDTH*e +: BEAT_WIDTH]}),
      .pop        (output_pop[e])
    );
  end

  // tiles
  agg_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .ing_valid      (tile_ing_valid[0]),
    .ing_cfg        (tile_ing_cfg[0]),
    .ing_row_valid  (tile_ing_row_valid[0]),
    .ing_data       (tile_ing_data[0]),
    .ing_credit     (tile_ing_credit[0]),
    .egr_valid      (tile_egr_valid[0]),
    .egr_ready      (tile_egr_ready[0]),
    .egr_slot_valid (tile_egr_slot_valid[0]),
    .egr_kind       (tile_egr_kind[0]),
    .egr_data       (tile_egr_data[0])
  );

  agg_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ing_valid      (tile_ing_valid[1]),
    .ing_cfg        (tile_ing_cfg[1]),
    .ing_row_valid  (tile_ing_row_valid[1]),
    .ing_data       (tile_ing_data[1]),
    .ing_credit     (tile_ing_credit[1]),
    .egr_valid      (tile_egr_valid[1]),
    .egr_ready      (tile_egr_ready[1]),
    .egr_slot_valid (tile_egr_slot_valid[1]),
    .egr_kind       (tile_egr_kind[1]),
    .egr_data       (tile_egr_data[1])
  );

  agg_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ing_valid      (tile_ing_valid[2]),
    .ing_cfg        (tile_ing_cfg[2]),
    .ing_row_valid  (tile_ing_row_valid[2]),
    .ing_data       (tile_ing_data[2]),
    .ing_credit     (tile_ing_credit[2]),
    .egr_valid      (tile_egr_valid[2]),
    .egr_ready      (tile_egr_ready[2]),
    .egr_slot_valid (tile_egr_slot_valid[2]),
    .egr_kind       (tile_egr_kind[2]),
    .egr_data       (tile_egr_data[2])
  );

  agg_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ing_valid      (tile_ing_valid[3]),
    .ing_cfg        (tile_ing_cfg[3]),
    .ing_row_valid  (tile_ing_row_valid[3]),
    .ing_data       (tile_ing_data[3]),
    .ing_credit     (tile_ing_credit[3]),
    .egr_valid      (tile_egr_valid[3]),
    .egr_ready      (tile_egr_ready[3]),
    .egr_slot_valid (tile_egr_slot_valid[3]),
    .egr_kind       (tile_egr_kind[3]),
    .egr_data       (tile_egr_data[3])
  );

  agg_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ing_valid      (tile_ing_valid[4]),
    .ing_cfg        (tile_ing_cfg[4]),
    .ing_row_valid  (tile_ing_row_valid[4]),
    .ing_data       (tile_ing_data[4]),
    .ing_credit     (tile_ing_credit[4]),
    .egr_valid      (tile_egr_valid[4]),
    .egr_ready      (tile_egr_ready[4]),
    .egr_slot_valid (tile_egr_slot_valid[4]),
    .egr_kind       (tile_egr_kind[4]),
    .egr_data       (tile_egr_data[4])
  );

  agg_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ing_valid      (tile_ing_valid[5]),
    .ing_cfg        (tile_ing_cfg[5]),
    .ing_row_valid  (tile_ing_row_valid[5]),
    .ing_data       (tile_ing_data[5]),
    .ing_credit     (tile_ing_credit[5]),
    .egr_valid      (tile_egr_valid[5]),
    .egr_ready      (tile_egr_ready[5]),
    .egr_slot_valid (tile_egr_slot_valid[5]),
    .egr_kind       (tile_egr_kind[5]),
    .egr_data       (tile_egr_data[5])
  );

  agg_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ing_valid      (tile_ing_valid[6]),
    .ing_cfg        (tile_ing_cfg[6]),
    .ing_row_valid  (tile_ing_row_valid[6]),
    .ing_data       (tile_ing_data[6]),
    .ing_credit     (tile_ing_credit[6]),
    .egr_valid      (tile_egr_valid[6]),
    .egr_ready      (tile_egr_ready[6]),
    .egr_slot_valid (tile_egr_slot_valid[6]),
    .egr_kind       (tile_egr_kind[6]),
    .egr_data       (tile_egr_data[6])
  );

  agg_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ing_valid      (tile_ing_valid[7]),
    .ing_cfg        (tile_ing_cfg[7]),
    .ing_row_valid  (tile_ing_row_valid[7]),
    .ing_data       (tile_ing_data[7]),
    .ing_credit     (tile_ing_credit[7]),
    .egr_valid      (tile_egr_valid[7]),
    .egr_ready      (tile_egr_ready[7]),
    .egr_slot_valid (tile_egr_slot_valid[7]),
    .egr_kind       (tile_egr_kind[7]),
    .egr_data       (tile_egr_data[7])
  );

  // the top's own chains are stitched after placement
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[TILES*TILE_CHAINS +: TOP_CHAINS];

endmodule
