module agg_beat_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             load_tail;
  logic             load_write;
  logic [WIDTH-1:0] head_data_next;
  logic             head_enable;
  logic             tail_enable;
  logic             head_clk;
  logic             tail_clk;

  // occupancy
  assign head_valid_next = write | tail_valid | (head_valid & ~pop);
  assign tail_valid_next = head_valid & ~pop & (write | tail_valid);

  // ready is registered, so a write it allows always finds a free entry
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready <= ~tail_valid_next;
    end
  end

  // head bank
  // The head loads zero when it empties, so an output buffer drives zero
  // while it holds no beat. The pop only opens the clock gate.
  assign load_tail = tail_valid & ~reset;
  assign load_write = write & ~tail_valid & ~reset;
  assign head_data_next = ({WIDTH{load_tail}} & tail_data) | ({WIDTH{load_write}} & write_data);
  assign head_enable = pop | (write & ~head_valid) | reset;

  agg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_data_next;
  end

  // tail bank
  assign tail_enable = (write & head_valid & ~pop) | reset;

  agg_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= write_data;
  end

  // invariants
  write_not_full: assert property (@(posedge clk) disable iff (reset) !(write && tail_valid));
  pop_not_empty: assert property (@(posedge clk) disable iff (reset) !(pop && !head_valid));
  tail_behind_head: assert property (@(posedge clk) disable iff (reset) !(tail_valid && !head_valid));

endmodule
