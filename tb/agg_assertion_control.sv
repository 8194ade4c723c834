module agg_assertion_control (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  // a shift loads arbitrary state, which the assertions hold again only after the next reset
  logic in_reset;

  always @(posedge clk) begin
    if (scan_en) begin
      $assertoff;
    end else if (in_reset && rst_n) begin
      $asserton;
    end
    in_reset <= !rst_n;
  end

endmodule
