module agg_compare_exchange
  import agg_pkg::*;
#(
  parameter bit DESCENDING = 1'b0
) (
  input  logic                   packet,
  input  logic [KEY_WIDTH:0]     first_key,
  input  logic [VALUE_WIDTH-1:0] first_value,
  input  logic [KEY_WIDTH:0]     second_key,
  input  logic [VALUE_WIDTH-1:0] second_value,
  output logic [KEY_WIDTH:0]     low_key,
  output logic [VALUE_WIDTH-1:0] low_value,
  output logic [KEY_WIDTH:0]     high_key,
  output logic [VALUE_WIDTH-1:0] high_value
);

  logic swap;

  // strict compares keep equal keys in place
  if (DESCENDING) begin : g_descending
    assign swap = ~packet & (first_key < second_key);
  end
  else begin : g_ascending
    assign swap = ~packet & (first_key > second_key);
  end

  assign low_key = swap ? second_key : first_key;
  assign low_value = swap ? second_value : first_value;
  assign high_key = swap ? first_key : second_key;
  assign high_value = swap ? first_value : second_value;

endmodule
