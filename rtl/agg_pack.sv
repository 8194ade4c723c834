module agg_pack
  import agg_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic [1:0]                             in_valid,
  input  logic [1:0][SLOTS-1:0]                  in_slot_valid,
  input  logic [1:0][SLOTS-1:0]                  in_kind,
  input  logic [1:0][SLOTS-1:0][TAG_WIDTH-1:0]   in_tag,
  input  logic [1:0][SLOTS-1:0][ENTRY_WIDTH-1:0] in_data,
  output logic [1:0]                             in_pop,
  input  logic                                   accept,
  output logic                                   out_valid,
  output logic [SLOTS-1:0]                       out_slot_valid,
  output logic [SLOTS-1:0]                       out_kind,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0]        out_tag,
  output logic [SLOTS-1:0][ENTRY_WIDTH-1:0]      out_data
);

  localparam int INPUTS = 2;
  localparam int OFFSET_WIDTH = 2;
  localparam int TAKE_WIDTH = 3;
  localparam int RECORD_WIDTH = TAG_WIDTH + 1 + ENTRY_WIDTH;

  logic                                           first;
  logic [INPUTS-1:0][OFFSET_WIDTH-1:0]            offset;
  logic [INPUTS-1:0][SLOTS-1:0]                   remaining;
  logic [SLOTS-1:0]                               first_remaining;
  logic [SLOTS-1:0]                               second_remaining;
  logic [TAKE_WIDTH-1:0]                         first_count;
  logic [2*SLOTS-1:0]                             second_span;
  logic                                           second_fits;
  logic [INPUTS-1:0][SLOTS-1:0]                   take;
  logic [INPUTS-1:0][OFFSET_WIDTH-1:0]            rotate;
  logic [INPUTS-1:0][SLOTS-1:0][SLOTS-1:0]        select;
  logic [INPUTS-1:0][SLOTS-1:0][RECORD_WIDTH-1:0] record;
  logic [SLOTS-1:0][RECORD_WIDTH-1:0]             out_record;
  logic                                           send;
  logic [INPUTS-1:0][TAKE_WIDTH-1:0]             taken;
  logic [INPUTS-1:0][OFFSET_WIDTH-1:0]            offset_next;
  logic                                           state_enable;
  logic                                           state_clk;

  // entries left in each head, as a mask from slot 0
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      remaining[i] = in_valid[i] ? in_slot_valid[i] >> offset[i] : '0;
    end
  end

  // the priority input fills slots from 0, the other input the slots after it
  assign first_remaining = remaining[first];
  assign second_remaining = remaining[~first];

  always_comb begin
    first_count = '0;
    for (int j = 0; j < SLOTS; j++) begin
      first_count = first_count + TAKE_WIDTH'(first_remaining[j]);
    end
  end

  assign second_span = {{SLOTS{1'b0}}, second_remaining} << first_count;
  assign second_fits = ~|second_span[2*SLOTS-1:SLOTS];

  // slot j takes entry j + rotate of its input, modulo the slot count
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      if (1'(i) == first) begin
        take[i] = first_remaining;
        rotate[i] = offset[i];
      end else begin
        take[i] = second_span[SLOTS-1:0];
        rotate[i] = offset[i] - first_count[OFFSET_WIDTH-1:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int k = 0; k < SLOTS; k++) begin
          select[i][j][k] = take[i][j] & (OFFSET_WIDTH'(k) == OFFSET_WIDTH'(j) + rotate[i]);
        end
      end
    end
  end

  // slot mux, zero in empty slots
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        record[i][k] = {in_tag[i][k], in_kind[i][k], in_data[i][k]};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      out_record[j] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        for (int k = 0; k < SLOTS; k++) begin
          out_record[j] = out_record[j] | ({RECORD_WIDTH{select[i][j][k]}} & record[i][k]);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      {out_tag[j], out_kind[j], out_data[j]} = out_record[j];
    end
  end

  assign send = accept & |in_valid;
  assign out_valid = send;
  assign out_slot_valid = take[0] | take[1];

  // pops and offsets
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      in_pop[i] = send & in_valid[i] & ((1'(i) == first) | second_fits);
    end
  end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      taken[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        taken[i] = taken[i] + TAKE_WIDTH'(take[i][j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      if (in_pop[i] || !in_valid[i]) begin
        offset_next[i] = '0;
      end else begin
        offset_next[i] = offset[i] + taken[i][OFFSET_WIDTH-1:0];
      end
    end
  end

  // priority alternates on every beat sent
  assign state_enable = send | reset;

  agg_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      first <= 1'b0;
      offset <= '0;
    end else begin
      first <= ~first;
      offset <= offset_next;
    end
  end

  // invariants
  for (genvar i = 0; i < INPUTS; i++) begin : gen_check
    head_not_empty: assert property (@(posedge clk) disable iff (reset) !in_valid[i] || in_slot_valid[i][0]);
    offset_below_count: assert property (@(posedge clk) disable iff (reset) !in_valid[i] || in_slot_valid[i][offset[i]]);
    offset_zero_when_empty: assert property (@(posedge clk) disable iff (reset) in_valid[i] || offset[i] == '0);
  end

endmodule
