`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;  // longest chain that the check looks for
  localparam int CYCLES = LONGEST + 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift runs one tester clock on both clock ports. Every other input is left open: with
  // scan_en high no register takes its functional input.
  allier_top dut (
    .clk(clk),
    .cfg_clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [15:0] pattern [CHAINS];

  initial begin
    int flops;
    int total;
    int failed;

    if (!$value$plusargs("flops=%d", flops)) begin
      $error("scan shift: +flops=N, the scan flops of the top and its four tiles, is missing");
      $finish;
    end

    // The bypass takes both resets straight to the registers, which clears them.
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hace1 + 16'(chain * 16'h1235);
    end

    // SHIFT
    // One LFSR bit a chain and cycle, driven and sampled at the falling edge, so that
    // scan_out in cycle t shows the bit sent in cycle t - L for a chain of L registers.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
        sent[cycle][chain] = pattern[chain][0];
      end
      scan_in = sent[cycle];
    end

    // CHAIN LENGTHS
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int delay = 1; delay <= LONGEST && length < 0; delay++) begin
        bit matched;
        matched = 1'b1;
        for (int cycle = delay; cycle < CYCLES && matched; cycle++) begin
          matched = seen[cycle][chain] === sent[cycle - delay][chain];
        end
        if (matched) length = delay;
      end
      if (length < 0) begin
        int known;
        known = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) known += !$isunknown(seen[cycle][chain]);
        $error("scan shift: chain %0d does not pass the pattern from scan_in[%0d] to scan_out[%0d] (%0d of %0d cycles known)",
               chain, chain, chain, known, CYCLES);
        failed++;
      end else begin
        $display("scan shift: chain %0d passes the pattern through %0d registers", chain, length);
        total += length;
      end
    end
    if (!failed && total != flops) begin
      $error("scan shift: the chains hold %0d registers, the netlists %0d scan flops", total, flops);
      failed++;
    end
    if (!failed) $display("SCAN SHIFT PASS: %0d chains, %0d registers", CHAINS, total);
    $finish;
  end

endmodule
