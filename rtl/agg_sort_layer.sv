module agg_sort_layer
  import agg_pkg::*;
#(
  parameter int DISTANCE = 1,
  parameter int DIRECTION_BIT = 3
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              advance,

  input  logic                              in_valid,
  input  logic                              in_cfg,
  input  logic [ROWS-1:0][KEY_WIDTH:0]      in_key,
  input  logic [ROWS-1:0][VALUE_WIDTH-1:0]  in_value,

  output logic                              out_valid,
  output logic                              out_cfg,
  output logic [ROWS-1:0][KEY_WIDTH:0]      out_key,
  output logic [ROWS-1:0][VALUE_WIDTH-1:0]  out_value
);

  logic [ROWS-1:0][KEY_WIDTH:0]     exchanged_key;
  logic [ROWS-1:0][VALUE_WIDTH-1:0] exchanged_value;
  logic                             control_clk;
  logic                             data_clk;

  // compare-exchanges on pairs (i, i + DISTANCE)
  for (genvar i = 0; i < ROWS; i++) begin : g_pair
    if ((i & DISTANCE) == 0) begin : g_exchange
      agg_compare_exchange #(
        .DESCENDING (((i >> DIRECTION_BIT) & 1) == 1)
      ) u_exchange (
        .packet       (in_cfg),
        .first_key    (in_key[i]),
        .first_value  (in_value[i]),
        .second_key   (in_key[i + DISTANCE]),
        .second_value (in_value[i + DISTANCE]),
        .low_key      (exchanged_key[i]),
        .low_value    (exchanged_value[i]),
        .high_key     (exchanged_key[i + DISTANCE]),
        .high_value   (exchanged_value[i + DISTANCE])
      );
    end
  end

  // stage registers
  agg_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  agg_clock_gate u_gate_data (
    .clk         (clk),
    .enable      ((advance & in_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_cfg <= in_cfg;
    out_key <= exchanged_key;
    out_value <= exchanged_value;
  end

endmodule
