module agg_ingress_retime
  import agg_pkg::*;
#(
  parameter bit STORE_INVERTED = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_cfg,
  input  logic [ROWS-1:0]        in_row_valid,
  input  logic [BLOCK_WIDTH-1:0] in_data,
  output logic                   out_valid,
  output logic                   out_cfg,
  output logic [ROWS-1:0]        out_row_valid,
  output logic [BLOCK_WIDTH-1:0] out_data
);

  logic block_enable;
  logic block_clk;
  logic [BLOCK_WIDTH+ROWS:0] block_in;
  logic [BLOCK_WIDTH+ROWS:0] block_stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // block bank, loaded with each valid block
  assign block_enable = in_valid | reset;

  agg_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // the kit's flops have only an inverted output, so one stage of a pair stores the block
  // inverted and neither needs an inverter per bit
  assign block_in = STORE_INVERTED ? ~{in_cfg, in_row_valid, in_data} : {in_cfg, in_row_valid, in_data};

  always_ff @(posedge block_clk) begin
    block_stored <= block_in;
  end

  assign {out_cfg, out_row_valid, out_data} = STORE_INVERTED ? ~block_stored : block_stored;

endmodule
