module agg_credit_return (
  input  logic clk,
  input  logic reset,
  input  logic credit_in,
  output logic credit_out
);

  logic credit_tile;

  // one register next to the tile, one above the pin
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_tile <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      credit_tile <= credit_in;
      credit_out <= credit_tile;
    end
  end

endmodule
