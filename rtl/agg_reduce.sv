module agg_reduce
  import agg_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   advance,

  input  logic                                   sort_valid,
  input  logic                                   sort_cfg,
  input  logic [ROWS-1:0]                        sort_row_valid,
  input  logic [ROWS-1:0][KEY_WIDTH-1:0]         sort_key,
  input  logic [ROWS-1:0][VALUE_WIDTH-1:0]       sort_value,

  output logic                                   piece_block_valid,
  output logic                                   piece_cfg,
  output logic [7:0]                             piece_opcode,
  output logic [7:0]                             piece_tag,
  output logic [15:0]                            piece_operand,
  output logic [ROWS-1:0]                        piece_valid,
  output logic [ROWS-1:0]                        piece_full,
  output logic [ROWS-1:0][KEY_WIDTH-1:0]         piece_key,
  output logic [ROWS-1:0][PIECE_SUM_WIDTH-1:0]   piece_sum,
  output logic [ROWS-1:0][PIECE_COUNT_WIDTH-1:0] piece_count
);

  // pieces have at most 8 rows, and every limit above 8 is held as 9
  localparam logic [3:0] LARGE_LIMIT = 4'd9;

  logic                                   set_limit;
  logic [3:0]                             limit;
  logic                                   limit_clk;

  logic [ROWS-1:0]                        same;
  logic [ROWS-1:0][2:0]                   position;
  logic [ROWS-1:0]                        cut_position;
  logic [ROWS-1:0]                        start;
  logic [ROWS-1:0]                        tail;

  logic                                   first_valid;
  logic                                   first_cfg;
  logic [3:0]                             first_limit;
  logic [ROWS-1:0]                        first_start;
  logic [ROWS-1:0]                        first_tail;
  logic [ROWS-1:0][KEY_WIDTH-1:0]         first_key;
  logic [ROWS-1:0][VALUE_WIDTH-1:0]       first_value;
  logic                                   first_control_clk;
  logic                                   first_data_clk;

  logic [ROWS-1:0]                        level1_flag;
  logic [ROWS-1:0][PIECE_SUM_WIDTH-1:0]   level1_sum;
  logic [ROWS-1:0][PIECE_COUNT_WIDTH-1:0] level1_count;
  logic [ROWS-1:0]                        level2_flag;
  logic [ROWS-1:0][PIECE_SUM_WIDTH-1:0]   level2_sum;
  logic [ROWS-1:0][PIECE_COUNT_WIDTH-1:0] level2_count;

  logic                                   second_valid;
  logic                                   second_cfg;
  logic [3:0]                             second_limit;
  logic [ROWS-1:0]                        second_flag;
  logic [ROWS-1:0]                        second_tail;
  logic [ROWS-1:0][KEY_WIDTH-1:0]         second_key;
  logic [ROWS-1:0][PIECE_SUM_WIDTH-1:0]   second_sum;
  logic [ROWS-1:0][PIECE_COUNT_WIDTH-1:0] second_count;
  logic                                   second_control_clk;
  logic                                   second_data_clk;

  logic [ROWS-1:0][PIECE_SUM_WIDTH-1:0]   level3_sum;
  logic [ROWS-1:0][PIECE_COUNT_WIDTH-1:0] level3_count;
  logic [ROWS-1:0]                        level3_full;
  logic                                   third_control_clk;
  logic                                   third_data_clk;

  // limit copy, written as a set-limit packet with a nonzero operand enters R1
  assign set_limit = advance & sort_valid & sort_cfg & (sort_key[0][15:8] == OPCODE_SET_LIMIT)
                     & (sort_value[0] != 16'd0);

  agg_clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (set_limit | reset),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (reset) begin
      limit <= LARGE_LIMIT;
    end
    else if (sort_value[0] > 16'(LARGE_LIMIT)) begin
      limit <= LARGE_LIMIT;
    end
    else begin
      limit <= sort_value[0][3:0];
    end
  end

  // equal-key neighbours and position in run, with valid rows first
  always_comb begin
    same[0] = 1'b0;
    for (int r = 1; r < ROWS; r++) begin
      same[r] = sort_row_valid[r] & (sort_key[r] == sort_key[r-1]);
    end
  end

  always_comb begin
    logic run;

    for (int r = 0; r < ROWS; r++) begin
      position[r] = 3'd0;
      run = 1'b1;
      for (int k = 0; k < ROWS - 1; k++) begin
        if (k < r) begin
          run = run & same[r-k];
          if (run) begin
            position[r] = 3'(k + 1);
          end
        end
      end
    end
  end

  // positions that are multiples of the limit
  always_comb begin
    case (limit)
      4'd1: cut_position = 8'b1111_1111;
      4'd2: cut_position = 8'b0101_0101;
      4'd3: cut_position = 8'b0100_1001;
      4'd4: cut_position = 8'b0001_0001;
      4'd5: cut_position = 8'b0010_0001;
      4'd6: cut_position = 8'b0100_0001;
      4'd7: cut_position = 8'b1000_0001;
      default: cut_position = 8'b0000_0001;
    endcase
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      start[r] = sort_row_valid[r] & cut_position[position[r]];
    end
    for (int r = 0; r < ROWS - 1; r++) begin
      tail[r] = sort_row_valid[r] & (~sort_row_valid[r+1] | start[r+1]);
    end
    tail[ROWS-1] = sort_row_valid[ROWS-1];
  end

  // R1 registers
  agg_clock_gate u_gate_first_control (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (first_control_clk)
  );

  always_ff @(posedge first_control_clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end
    else begin
      first_valid <= sort_valid;
    end
  end

  agg_clock_gate u_gate_first_data (
    .clk         (clk),
    .enable      ((advance & sort_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (first_data_clk)
  );

  always_ff @(posedge first_data_clk) begin
    first_cfg <= sort_cfg;
    first_limit <= limit;
    first_start <= start;
    first_tail <= tail;
    first_key <= sort_key;
    first_value <= sort_value;
  end

  // scan levels 1 and 2, a row adds the partial sum on its left unless a piece starts between them
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      level1_flag[r] = first_start[r];
      level1_sum[r] = PIECE_SUM_WIDTH'(first_value[r]);
      level1_count[r] = PIECE_COUNT_WIDTH'(1);
      if (r >= 1) begin
        level1_flag[r] = first_start[r] | first_start[r-1];
        if (!first_start[r]) begin
          level1_sum[r] = PIECE_SUM_WIDTH'(first_value[r]) + PIECE_SUM_WIDTH'(first_value[r-1]);
          level1_count[r] = PIECE_COUNT_WIDTH'(2);
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      level2_flag[r] = level1_flag[r];
      level2_sum[r] = level1_sum[r];
      level2_count[r] = level1_count[r];
      if (r >= 2) begin
        level2_flag[r] = level1_flag[r] | level1_flag[r-2];
        if (!level1_flag[r]) begin
          level2_sum[r] = level1_sum[r] + level1_sum[r-2];
          level2_count[r] = level1_count[r] + level1_count[r-2];
        end
      end
    end
  end

  // R2 registers
  agg_clock_gate u_gate_second_control (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (second_control_clk)
  );

  always_ff @(posedge second_control_clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= first_valid;
    end
  end

  agg_clock_gate u_gate_second_data (
    .clk         (clk),
    .enable      ((advance & first_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (second_data_clk)
  );

  always_ff @(posedge second_data_clk) begin
    second_cfg <= first_cfg;
    second_limit <= first_limit;
    second_flag <= level2_flag;
    second_tail <= first_tail;
    second_key <= first_key;
    second_sum <= level2_sum;
    second_count <= level2_count;
  end

  // scan level 3 and full pieces
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      level3_sum[r] = second_sum[r];
      level3_count[r] = second_count[r];
      if (r >= 4 && !second_flag[r]) begin
        level3_sum[r] = second_sum[r] + second_sum[r-4];
        level3_count[r] = second_count[r] + second_count[r-4];
      end
      level3_full[r] = second_tail[r] & (level3_count[r] == second_limit);
    end
  end

  // R3 registers, piece records at piece tails
  agg_clock_gate u_gate_third_control (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (third_control_clk)
  );

  always_ff @(posedge third_control_clk) begin
    if (reset) begin
      piece_block_valid <= 1'b0;
    end
    else begin
      piece_block_valid <= second_valid;
    end
  end

  agg_clock_gate u_gate_third_data (
    .clk         (clk),
    .enable      ((advance & second_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (third_data_clk)
  );

  always_ff @(posedge third_data_clk) begin
    piece_cfg <= second_cfg;
    piece_valid <= second_tail;
    piece_full <= level3_full;
    piece_key <= second_key;
    piece_sum <= level3_sum;
    piece_count <= level3_count;
  end

  // a packet's row 0 passes the scan unchanged
  assign piece_opcode = piece_key[0][15:8];
  assign piece_tag = piece_key[0][7:0];
  assign piece_operand = piece_sum[0][15:0];

endmodule
