// Scan shift of a gate-level netlist: a pattern through every chain

`ifndef SCAN_TOP
`define SCAN_TOP rld_engine
`endif

module rld_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;

  // shift clock of 25 MHz
  localparam real PERIOD_NS = 40.0;
  localparam int LENGTH_LIMIT = 4096;
  localparam int MARGIN = 16;
  localparam int RANDOM_BITS = 256;
  localparam int DEPTH = 3 * (LENGTH_LIMIT + MARGIN) + RANDOM_BITS;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Only the clock, reset and test ports are driven. With scan_en high every
  // flop takes its scan input, so the functional inputs cannot reach a chain.
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  int traced [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  int pattern_length;
  int observed_length;

  // Every chain gets its own pseudo-random part, so two chains that are crossed
  // or joined show up as a mismatch.
  task automatic build_pattern(int chain, int longest);
    logic [15:0] lfsr;
    int n;

    // alternating bits
    n = 0;
    for (int i = 0; i < longest + MARGIN; i++) begin
      pattern[chain][n++] = 1'(i);
    end

    // walking one
    pattern[chain][n++] = 1'b1;
    for (int i = 0; i < longest + MARGIN; i++) begin
      pattern[chain][n++] = 1'b0;
    end

    // pseudo-random bits, x^16 + x^14 + x^13 + x^11 + 1
    lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
    for (int i = 0; i < RANDOM_BITS; i++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pattern[chain][n++] = lfsr[0];
    end
    pattern_length = n;
  endtask

  // bits at or after the delay that do not match the pattern shifted by it
  function automatic int mismatches(int chain, int delay, bit first_only);
    int count;
    count = 0;
    for (int n = delay; n < observed_length; n++) begin
      if (observed[chain][n] !== (pattern[chain][n - delay] ^ inverted[chain])) begin
        count++;
        if (first_only) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int length;
    int cycles;
    int passed;
    int failed;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("FAIL: no +length%0d given", c);
        $fatal(1, "scan shift test has no traced length");
      end
      traced[c] = length;
      inverted[c] = $test$plusargs($sformatf("inverted%0d", c));
      if (traced[c] > longest) begin
        longest = traced[c];
      end
    end
    if (longest < 1 || longest > LENGTH_LIMIT) begin
      $display("FAIL: longest traced chain %0d is out of range", longest);
      $fatal(1, "scan shift test has a bad traced length");
    end
    for (int c = 0; c < CHAINS; c++) begin
      build_pattern(c, longest);
    end
    cycles = pattern_length + longest + MARGIN;

    // shift mode from the start, with one reset pulse
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Sampled and driven at the falling edge, so the bit driven in cycle n
    // leaves a chain of L flops in the sample of cycle n + L.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
        scan_in[c] = n < pattern_length ? pattern[c][n] : 1'b0;
      end
    end
    observed_length = cycles;

    passed = 0;
    failed = 0;
    $display("chain  traced  measured  result");
    for (int c = 0; c < CHAINS; c++) begin
      int measured;
      int wrong;
      string line;

      // Measured is the shortest delay that reproduces the whole pattern.
      measured = -1;
      for (int delay = 0; delay <= longest + MARGIN && measured < 0; delay++) begin
        if (mismatches(c, delay, 1'b1) == 0) begin
          measured = delay;
        end
      end
      wrong = mismatches(c, traced[c], 1'b0);
      if (measured < 0) begin
        line = $sformatf("%5d  %6d      none  ", c, traced[c]);
      end
      else begin
        line = $sformatf("%5d  %6d  %8d  ", c, traced[c], measured);
      end
      if (wrong == 0 && measured == traced[c]) begin
        passed++;
        $display("%spass", line);
      end
      else begin
        failed++;
        $display("%sFAIL, %0d of %0d bits wrong at the traced length", line, wrong, observed_length - traced[c]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift test failed");
    end
    $finish;
  end

endmodule
