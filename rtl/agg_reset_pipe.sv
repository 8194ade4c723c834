module agg_reset_pipe
  import agg_pkg::*;
#(
  parameter int STREAMS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [TILES-1:0]   tile_rst_n,
  output logic [STREAMS-1:0] stream_reset
);

  logic pin_rst_n;

  // one register near the pin
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // One copy per tile and per egress stream, each placed near the logic it
  // resets. The keep attribute stops synthesis from merging the copies.
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[k] <= pin_rst_n;
    end
  end

  for (genvar e = 0; e < STREAMS; e++) begin : gen_stream
    (* keep *)
    always_ff @(posedge clk) begin
      stream_reset[e] <= ~pin_rst_n;
    end
  end

endmodule
