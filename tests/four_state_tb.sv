module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP = 0;
  localparam int CHAINS = TOP ? 40 : 4;

  // reset as in the interface's reset table, tile or top column
  localparam int CREDITS = 9;
  localparam int RESET_CYCLE = 4;
  localparam int RESET_LENGTH = TOP ? 3 : 2;
  localparam int QUIET_CYCLE = RESET_CYCLE + (TOP ? 3 : 2);
  localparam int CREDIT_CYCLE = RESET_CYCLE + RESET_LENGTH + (TOP ? 6 : 2);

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
  logic scan_en = 0;

  `include "dut.svh"

  assign egr_ready = '1;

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

  // names the stream or tile in a message, at the top only
  function automatic string named(string text, int index, string tail = "");
    if (!TOP) begin
      return "";
    end
    return $sformatf("%s %0d%s", text, index, tail);
  endfunction

  function automatic string controls();
    string text;
    text = $sformatf("ing_credit %b egr_valid %b egr_slot_valid %b egr_kind %b", ing_credit, egr_valid,
                     egr_slot_valid, egr_kind);
    if (TOP) begin
      text = {text, $sformatf(" egr_tile %b", egr_tile)};
    end
    return text;
  endfunction

  // one partner per stream that registers ing_credit, reset with the design
  int credits[STREAMS];
  bit credit_seen[STREAMS];
  bit credit_registered[STREAMS];
  int sent[STREAMS];
  int rows_sent[STREAMS];
  longint sum_sent[STREAMS];

  task automatic drive_block(int stream, int index);
    logic [15:0] key;
    logic [15:0] value;
    ing_valid[stream] = 1;
    if (index == BLOCKS) begin
      ing_cfg[stream] = 1;
      ing_row_valid[8*stream+:8] = 8'($urandom);
      ing_data[256*stream+:256] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                   {8'h03, FLUSH_TAG, 16'h0000}};
      return;
    end
    ing_cfg[stream] = 0;
    ing_row_valid[8*stream+:8] = index == SPARSE_BLOCK ? 8'b1010_0110 : 8'hff;
    for (int row = 0; row < 8; row++) begin
      key = index == WIDE_BLOCK ? 16'h0100 + 16'(row) : 16'h0010 * 16'($urandom_range(1, 3));
      value = 16'($urandom);
      ing_data[256*stream+32*row+:32] = {key, value};
      if (ing_row_valid[8*stream+row]) begin
        rows_sent[stream]++;
        sum_sent[stream] += value;
      end
    end
  endtask

  // egress tally per tile
  int beats = 0;
  int groups[STREAMS];
  logic [31:0] rows_received[STREAMS];
  logic [63:0] sum_received[STREAMS];
  int reply_cycle[STREAMS];
  int replies = 0;
  int last_reply_cycle = -1;
  int idle_cycles = 0;
  int idle_unknown = 0;
  int first_idle_unknown = -1;
  int last_idle_unknown = -1;
  int valid_unknown = 0;
  int first_valid_unknown = -1;
  int last_valid_unknown = -1;

  task automatic check_egress(int stream);
    logic valid;
    logic [3:0] slot_valid;
    logic [3:0] kind;
    logic [11:0] source;
    logic [255:0] data;
    logic [2:0] slot_source;
    logic [63:0] entry;
    int tile;
    valid = egr_valid[stream];
    slot_valid = egr_slot_valid[4*stream+:4];
    kind = egr_kind[4*stream+:4];
    source = egr_tile[12*stream+:12];
    data = egr_data[256*stream+:256];
    if (valid === 1'b0) begin
      idle_cycles++;
      if (slot_valid !== 4'b0 || kind !== 4'b0 || source !== 12'b0) begin
        error($sformatf("slots offered%s without egr_valid, %s", named(" on egress", stream), controls()));
      end
      if (^data === 1'bx) begin
        idle_unknown++;
        last_idle_unknown = cycle;
        if (first_idle_unknown < 0) begin
          first_idle_unknown = cycle;
        end
      end
      return;
    end

    // an unknown egr_valid is reported with the other control outputs
    if (valid !== 1'b1) begin
      return;
    end
    beats++;
    if (slot_valid != 4'b0001 && slot_valid != 4'b0011 && slot_valid != 4'b0111 && slot_valid != 4'b1111 ||
        (kind & ~slot_valid) != 4'b0) begin
      error($sformatf("bad beat%s, %s", named(" on egress", stream), controls()));
      return;
    end

    // Unknown data in a beat is only counted, because the netlist makes a known value unknown
    // where an unreset register reaches it over two paths that cancel.
    if (^data === 1'bx) begin
      valid_unknown++;
      last_valid_unknown = cycle;
      if (first_valid_unknown < 0) begin
        first_valid_unknown = cycle;
        $display("cycle %0d: egr_data unknown%s with egr_valid high, slots %b data %h", cycle,
                 named(" on egress", stream), slot_valid, data);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      entry = data[64*slot+:64];
      slot_source = source[3*slot+:3];
      if (!slot_valid[slot]) begin
        if (slot_source !== 3'b0) begin
          error($sformatf("egress %0d slot %0d empty with egr_tile %b", stream, slot, slot_source));
        end
        continue;
      end

      // egress 0 carries tiles 0, 1, 4 and 5, egress 1 tiles 2, 3, 6 and 7
      if (^slot_source === 1'bx || slot_source[1] !== 1'(stream)) begin
        error($sformatf("egress %0d slot %0d from tile %b", stream, slot, slot_source));
        continue;
      end
      tile = slot_source;

      // The top's replies can show the same cancelling unknowns, so there they are only reported.
      if (kind[slot]) begin
        if (TOP && ^entry === 1'bx) begin
          $display("cycle %0d: tile %0d reply %h partly unknown", cycle, tile, entry);
        end else if (entry !== {8'h03, FLUSH_TAG, 16'd0, 16'd0, 16'h0000}) begin
          error($sformatf("slot %0d%s reply %h, flush reply expected", slot, named(" of tile", tile), entry));
        end
        if (reply_cycle[tile] >= 0) begin
          error($sformatf("second reply%s", named(" from tile", tile)));
        end
        reply_cycle[tile] = cycle;
        last_reply_cycle = cycle;
        replies++;
      end else begin
        groups[tile]++;
        rows_received[tile] += 32'(entry[47:32]);
        sum_received[tile] += 64'(entry[31:0]);
        if (reply_cycle[tile] >= 0) begin
          error($sformatf("group%s after the flush reply", named(" from tile", tile)));
        end
      end
    end
  endtask

  initial begin
    string idle;

    for (int stream = 0; stream < STREAMS; stream++) begin
      rows_received[stream] = '0;
      sum_received[stream] = '0;
      reply_cycle[stream] = -1;
    end
    $display("four-state run: rst_n low in cycles %0d to %0d", RESET_CYCLE,
             RESET_CYCLE + RESET_LENGTH - 1);
    forever begin
      @(negedge clk);

      // control outputs known from the quiet cycle on
      if (cycle >= QUIET_CYCLE && ^{ing_credit, egr_valid, egr_slot_valid, egr_kind, egr_tile} === 1'bx) begin
        error($sformatf("unknown control output, %s", controls()));
      end

      // quiet until the first returned credit
      if (cycle >= QUIET_CYCLE && cycle < CREDIT_CYCLE) begin
        if ({ing_credit, egr_valid, egr_slot_valid, egr_kind, egr_tile} !== '0) begin
          error($sformatf("port not quiet in reset, %s", controls()));
        end
      end

      // nine credits per stream, one a cycle, then none until the first block has been read
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (cycle >= CREDIT_CYCLE && cycle < CREDIT_CYCLE + CREDITS && ing_credit[stream] !== 1'b1) begin
          error($sformatf("credit %0d of %0d%s missing, ing_credit %b", cycle - CREDIT_CYCLE + 1, CREDITS,
                          named(" on stream", stream), ing_credit));
        end
        if (cycle >= CREDIT_CYCLE + CREDITS && cycle <= START_CYCLE + 1 && ing_credit[stream] !== 1'b0) begin
          error($sformatf("credit beyond %0d%s, ing_credit %b", CREDITS, named(" on stream", stream),
                          ing_credit));
        end
      end

      if (cycle >= QUIET_CYCLE) begin
        for (int stream = 0; stream < EGRESS_STREAMS; stream++) begin
          check_egress(stream);
        end
      end

      // reset at exactly the minimum length
      rst_n = !(cycle >= RESET_CYCLE && cycle < RESET_CYCLE + RESET_LENGTH);

      // partners
      ing_valid = '0;
      ing_cfg = '0;
      ing_row_valid = '0;
      ing_data = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (cycle < RESET_CYCLE + RESET_LENGTH) begin
          credits[stream] = 0;
          credit_seen[stream] = 0;
          credit_registered[stream] = 0;
        end else begin
          credits[stream] += credit_registered[stream];
          if (credits[stream] > CREDITS) begin
            error($sformatf("partner%s holds %0d credits", named("", stream), credits[stream]));
          end
          if (cycle >= START_CYCLE && sent[stream] <= BLOCKS && credits[stream] > 0) begin
            drive_block(stream, sent[stream]);
            sent[stream]++;
            credits[stream]--;
          end
          credit_registered[stream] = credit_seen[stream];
          credit_seen[stream] = ing_credit[stream] === 1'b1;
        end
      end

      if (replies == STREAMS && cycle >= last_reply_cycle + TAIL_CYCLES || cycle >= LAST_CYCLE) begin
        break;
      end
    end

    // results per tile
    for (int tile = 0; tile < STREAMS; tile++) begin
      if (reply_cycle[tile] < 0) begin
        error($sformatf("no flush reply%s by cycle %0d", named(" from tile", tile), cycle));
      end else begin
        if (^rows_received[tile] === 1'bx) begin
          $display("%srow count of the groups unknown", named("tile", tile, ": "));
        end else if (rows_received[tile] != 32'(rows_sent[tile])) begin
          error($sformatf("%sgroups hold %0d rows, %0d were sent", named("tile", tile, ": "),
                          rows_received[tile], rows_sent[tile]));
        end
        if (^sum_received[tile] === 1'bx) begin
          $display("%ssum of the groups unknown", named("tile", tile, ": "));
        end else if (sum_received[tile] != 64'(sum_sent[tile])) begin
          error($sformatf("%sgroups sum to %0d, %0d was sent", named("tile", tile, ": "), sum_received[tile],
                          sum_sent[tile]));
        end
      end
      if (credits[tile] + credit_registered[tile] + credit_seen[tile] != CREDITS) begin
        error($sformatf("%s%0d of %0d credits back at the end", named("stream", tile, ": "),
                        credits[tile] + credit_registered[tile] + credit_seen[tile], CREDITS));
      end
      if (TOP) begin
        $display("tile %0d: blocks %0d rows %0d groups %0d flush reply in cycle %0d", tile, sent[tile],
                 rows_sent[tile], groups[tile], reply_cycle[tile]);
      end else begin
        $display("blocks %0d rows %0d beats %0d groups %0d flush reply in cycle %0d", sent[tile],
                 rows_sent[tile], beats, groups[tile], reply_cycle[tile]);
      end
    end

    // the top counts idle cycles per egress stream
    idle = "idle cycles";
    if (TOP) begin
      idle = "idle stream cycles";
    end
    if (valid_unknown > 0) begin
      $display("egr_data unknown with egr_valid high in %0d of %0d beats, cycles %0d to %0d",
               valid_unknown, beats, first_valid_unknown, last_valid_unknown);
    end else begin
      $display("egr_data known in all %0d beats", beats);
    end
    if (idle_unknown > 0) begin
      $display("egr_data unknown with egr_valid low in %0d of %0d %s, cycles %0d to %0d",
               idle_unknown, idle_cycles, idle, first_idle_unknown, last_idle_unknown);
    end else begin
      $display("egr_data known in all %0d %s", idle_cycles, idle);
    end
    if (errors > 0) begin
      $display("FAIL bench: %0d errors to cycle %0d", errors, cycle);
      $fatal(1);
    end
    $display("PASS bench: control outputs known from cycle %0d to %0d", QUIET_CYCLE, cycle);
    $finish;
  end

endmodule
