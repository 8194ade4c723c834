module agg_ingress_retime
  import agg_pkg::*;
(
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

  always_ff @(posedge block_clk) begin
    out_cfg <= in_cfg;
    out_row_valid <= in_row_valid;
    out_data <= in_data;
  end

endmodule
