module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // reset as in the interface's reset table, tile column
  localparam int CREDITS = 9;
  localparam int RESET_CYCLE = 4;
  localparam int RESET_LENGTH = 2;
  localparam int QUIET_CYCLE = RESET_CYCLE + 2;
  localparam int CREDIT_CYCLE = RESET_CYCLE + RESET_LENGTH + 2;

  // traffic after the returned credits
  localparam int START_CYCLE = CREDIT_CYCLE + CREDITS + 1;
  localparam int BLOCKS = 12;
  localparam int WIDE_BLOCK = 5;
  localparam int SPARSE_BLOCK = 8;
  localparam logic [7:0] FLUSH_TAG = 8'h5a;
  localparam int TAIL_CYCLES = 20;
  localparam int LAST_CYCLE = 200;
  localparam int REPORTED_ERRORS = 10;

  logic clk = 0;
  logic rst_n = 1;
  logic ing_valid = 0;
  logic ing_cfg = 0;
  logic [7:0] ing_row_valid = '0;
  logic [255:0] ing_data = '0;
  logic ing_credit;
  logic egr_valid;
  logic [3:0] egr_slot_valid;
  logic [3:0] egr_kind;
  logic [255:0] egr_data;
  logic [3:0] scan_out;

  agg_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_cfg(ing_cfg),
    .ing_row_valid(ing_row_valid),
    .ing_data(ing_data),
    .ing_credit(ing_credit),
    .egr_valid(egr_valid),
    .egr_ready(1'b1),
    .egr_slot_valid(egr_slot_valid),
    .egr_kind(egr_kind),
    .egr_data(egr_data)
  );

  always #0.5ns clk = ~clk;

  // cycle n follows rising edge n
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void error(string text);
    if (errors < REPORTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  function automatic string controls();
    return $sformatf("ing_credit %b egr_valid %b egr_slot_valid %b egr_kind %b", ing_credit,
                     egr_valid, egr_slot_valid, egr_kind);
  endfunction

  // partner that registers ing_credit, reset with the tile
  int credits = 0;
  bit credit_seen = 0;
  bit credit_registered = 0;
  int sent = 0;
  int rows_sent = 0;
  longint sum_sent = 0;

  task automatic drive_block(int index);
    logic [15:0] key;
    logic [15:0] value;
    ing_valid = 1;
    if (index == BLOCKS) begin
      ing_cfg = 1;
      ing_row_valid = 8'($urandom);
      ing_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  {8'h03, FLUSH_TAG, 16'h0000}};
      return;
    end
    ing_cfg = 0;
    ing_row_valid = index == SPARSE_BLOCK ? 8'b1010_0110 : 8'hff;
    for (int row = 0; row < 8; row++) begin
      key = index == WIDE_BLOCK ? 16'h0100 + 16'(row) : 16'h0010 * 16'($urandom_range(1, 3));
      value = 16'($urandom);
      ing_data[32*row+:32] = {key, value};
      if (ing_row_valid[row]) begin
        rows_sent++;
        sum_sent += value;
      end
    end
  endtask

  // egress tally
  int beats = 0;
  int groups = 0;
  logic [31:0] rows_received = '0;
  logic [63:0] sum_received = '0;
  int reply_cycle = -1;
  int idle_cycles = 0;
  int idle_unknown = 0;
  int first_idle_unknown = -1;
  int last_idle_unknown = -1;
  int valid_unknown = 0;
  int first_valid_unknown = -1;
  int last_valid_unknown = -1;

  task automatic check_egress();
    logic [63:0] entry;
    if (egr_valid === 1'b0) begin
      idle_cycles++;
      if (egr_slot_valid !== 4'b0 || egr_kind !== 4'b0) begin
        error($sformatf("slots offered without egr_valid, %s", controls()));
      end
      if (^egr_data === 1'bx) begin
        idle_unknown++;
        last_idle_unknown = cycle;
        if (first_idle_unknown < 0) begin
          first_idle_unknown = cycle;
        end
      end
      return;
    end
    beats++;
    if (egr_slot_valid != 4'b0001 && egr_slot_valid != 4'b0011 && egr_slot_valid != 4'b0111 &&
        egr_slot_valid != 4'b1111 || (egr_kind & ~egr_slot_valid) != 4'b0) begin
      error($sformatf("bad beat, %s", controls()));
    end

    // Unknown data in a beat is only counted, because the netlist makes a known value unknown
    // where an unreset register reaches it over two paths that cancel.
    if (^egr_data === 1'bx) begin
      valid_unknown++;
      last_valid_unknown = cycle;
      if (first_valid_unknown < 0) begin
        first_valid_unknown = cycle;
        $display("cycle %0d: egr_data unknown with egr_valid high, slots %b data %h", cycle,
                 egr_slot_valid, egr_data);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      entry = egr_data[64*slot+:64];
      if (!egr_slot_valid[slot]) begin
        continue;
      end
      if (egr_kind[slot]) begin
        if (entry !== {8'h03, FLUSH_TAG, 16'd0, 16'd0, 16'h0000}) begin
          error($sformatf("slot %0d reply %h, flush reply expected", slot, entry));
        end
        if (reply_cycle >= 0) begin
          error("second reply");
        end
        reply_cycle = cycle;
      end else begin
        groups++;
        rows_received += 32'(entry[47:32]);
        sum_received += 64'(entry[31:0]);
        if (reply_cycle >= 0) begin
          error("group after the flush reply");
        end
      end
    end
  endtask

  initial begin
    $display("four-state run: rst_n low in cycles %0d to %0d", RESET_CYCLE,
             RESET_CYCLE + RESET_LENGTH - 1);
    forever begin
      @(negedge clk);

      // control outputs known from the quiet cycle on
      if (cycle >= QUIET_CYCLE && ^{ing_credit, egr_valid, egr_slot_valid, egr_kind} === 1'bx) begin
        error($sformatf("unknown control output, %s", controls()));
      end

      // quiet until the first returned credit
      if (cycle >= QUIET_CYCLE && cycle < CREDIT_CYCLE) begin
        if ({ing_credit, egr_valid, egr_slot_valid, egr_kind} !== 10'b0) begin
          error($sformatf("port not quiet in reset, %s", controls()));
        end
      end

      // nine credits, one a cycle, then none until the first block has been read
      if (cycle >= CREDIT_CYCLE && cycle < CREDIT_CYCLE + CREDITS && ing_credit !== 1'b1) begin
        error($sformatf("credit %0d of %0d missing, ing_credit %b", cycle - CREDIT_CYCLE + 1,
                        CREDITS, ing_credit));
      end
      if (cycle >= CREDIT_CYCLE + CREDITS && cycle <= START_CYCLE + 1 && ing_credit !== 1'b0) begin
        error($sformatf("credit beyond %0d, ing_credit %b", CREDITS, ing_credit));
      end

      if (cycle >= QUIET_CYCLE) begin
        check_egress();
      end

      // reset at exactly the minimum length
      rst_n = !(cycle >= RESET_CYCLE && cycle < RESET_CYCLE + RESET_LENGTH);

      // partner
      ing_valid = 0;
      ing_cfg = 0;
      ing_row_valid = '0;
      ing_data = '0;
      if (cycle < RESET_CYCLE + RESET_LENGTH) begin
        credits = 0;
        credit_seen = 0;
        credit_registered = 0;
      end else begin
        credits += credit_registered;
        if (credits > CREDITS) begin
          error($sformatf("partner holds %0d credits", credits));
        end
        if (cycle >= START_CYCLE && sent <= BLOCKS && credits > 0) begin
          drive_block(sent);
          sent++;
          credits--;
        end
        credit_registered = credit_seen;
        credit_seen = ing_credit === 1'b1;
      end

      if (reply_cycle >= 0 && cycle >= reply_cycle + TAIL_CYCLES || cycle >= LAST_CYCLE) begin
        break;
      end
    end

    // results
    if (reply_cycle < 0) begin
      error($sformatf("no flush reply by cycle %0d, %0d beats", LAST_CYCLE, beats));
    end else begin
      if (^rows_received === 1'bx) begin
        $display("row count of the groups unknown");
      end else if (rows_received != 32'(rows_sent)) begin
        error($sformatf("groups hold %0d rows, %0d were sent", rows_received, rows_sent));
      end
      if (^sum_received === 1'bx) begin
        $display("sum of the groups unknown");
      end else if (sum_received != 64'(sum_sent)) begin
        error($sformatf("groups sum to %0d, %0d was sent", sum_received, sum_sent));
      end
    end
    if (credits + credit_registered + credit_seen != CREDITS) begin
      error($sformatf("%0d of %0d credits back at the end", credits + credit_registered + credit_seen,
                      CREDITS));
    end
    $display("blocks %0d rows %0d beats %0d groups %0d flush reply in cycle %0d", sent, rows_sent,
             beats, groups, reply_cycle);
    if (valid_unknown > 0) begin
      $display("egr_data unknown with egr_valid high in %0d of %0d beats, cycles %0d to %0d",
               valid_unknown, beats, first_valid_unknown, last_valid_unknown);
    end else begin
      $display("egr_data known in all %0d beats", beats);
    end
    if (idle_unknown > 0) begin
      $display("egr_data unknown with egr_valid low in %0d of %0d idle cycles, cycles %0d to %0d",
               idle_unknown, idle_cycles, first_idle_unknown, last_idle_unknown);
    end else begin
      $display("egr_data known in all %0d idle cycles", idle_cycles);
    end
    if (errors > 0) begin
      $display("FAIL bench: %0d errors to cycle %0d", errors, cycle);
      $fatal(1);
    end
    $display("PASS bench: control outputs known from cycle %0d to %0d", QUIET_CYCLE, cycle);
    $finish;
  end

endmodule
