module agg_carry_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // kogge-stone prefix
  logic [LEVELS:0][WIDTH-1:0] generate_prefix;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_prefix;
  logic [WIDTH-1:0]           half_sum;

  assign half_sum = a ^ b;
  assign generate_prefix[0] = a & b;
  assign propagate_prefix[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= 2 ** level) begin : g_merge
        assign generate_prefix[level + 1][i] = generate_prefix[level][i] | propagate_prefix[level][i] & generate_prefix[level][i - 2 ** level];
      end else begin : g_pass
        assign generate_prefix[level + 1][i] = generate_prefix[level][i];
      end
      if (level + 1 < LEVELS) begin : g_propagate
        if (i >= 2 ** level) begin : g_merge
          assign propagate_prefix[level + 1][i] = propagate_prefix[level][i] & propagate_prefix[level][i - 2 ** level];
        end else begin : g_pass
          assign propagate_prefix[level + 1][i] = propagate_prefix[level][i];
        end
      end
    end
  end

  assign sum = half_sum ^ {generate_prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_out = generate_prefix[LEVELS][WIDTH-1];

endmodule
