module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP = 0;

  // set from the chain list
  parameter int CHAINS = 1;

  // shift clock, 100 MHz
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 1;

  `include "dut.svh"

  assign egr_ready = '0;

  always #(HALF_PERIOD) clk = ~clk;

  int length[CHAINS];
  int inverted[CHAINS];
  bit [31:0] drive_state[CHAINS];
  bit [31:0] check_state[CHAINS];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int ones[CHAINS];
  int first_mismatch[CHAINS];

  // xorshift32, one sequence per chain
  // The state goes in and out by value, because Verilator drops the writes through a ref
  // argument to an element of an array whose size is not a power of two.
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // chain list: one line per chain with index, length and inversion at scan_out
  task automatic read_chains();
    string path;
    int file;
    int index;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, length[chain], inverted[chain]) != 3 || index != chain) begin
        $fatal(1, "%s: no entry for chain %0d", path, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "%s: chain %0d has length %0d", path, chain, length[chain]);
      end
    end
    $fclose(file);
  endtask

  initial begin
    int cycles;
    bit expected;
    int failed;
    string polarity;

    read_chains();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      drive_state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      check_state[chain] = drive_state[chain];
      first_mismatch[chain] = -1;
      if (2 * length[chain] + 64 > cycles) begin
        cycles = 2 * length[chain] + 64;
      end
    end

    // reset, then shift only
    repeat (4) @(negedge clk);
    rst_n = 1;

    // the bit driven at negedge n is taken at the next rising edge, so after exactly
    // length rising edges it is on scan_out at negedge n + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && checked[chain] < length[chain] + 64) begin
          check_state[chain] = next_state(check_state[chain]);
          expected = check_state[chain][0] ^ inverted[chain][0];
          ones[chain] += expected;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = checked[chain];
            end
            mismatches[chain]++;
          end
          checked[chain]++;
        end
        if (cycle < length[chain] + 64) begin
          drive_state[chain] = next_state(drive_state[chain]);
          scan_in[chain] = drive_state[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    // results
    // the expected bits must take both values, or a chain stuck at a constant could pass
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = inverted[chain] ? "inverted" : "upright";
      if (mismatches[chain] == 0 && checked[chain] == length[chain] + 64 && ones[chain] > 0 &&
          ones[chain] < checked[chain]) begin
        $display("PASS chain %0d length %0d %s bits %0d mismatches 0", chain, length[chain], polarity,
                 checked[chain]);
      end else begin
        $display("FAIL chain %0d length %0d %s bits %0d ones %0d mismatches %0d first at bit %0d", chain,
                 length[chain], polarity, checked[chain], ones[chain], mismatches[chain],
                 first_mismatch[chain]);
        failed++;
      end
    end
    if (failed) begin
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
