// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 8192;
  localparam int HALF = 5;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int failures = 0;

  task automatic read_chains();
    string path;
    int handle;
    int index;
    int count;
    int flops;
    int polarity;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains file given");
      $finish(0);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $finish(0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(handle, "%d %d %d\n", index, flops, polarity);
      if (count != 3 || index != chain || flops < 1) begin
        $display("scan_shift: FAIL %s line %0d is not a chain record", path, chain + 1);
        $finish(0);
      end
      length[chain] = flops;
      invert[chain] = polarity[0];
    end
    $fclose(handle);
  endtask

  task automatic check_gated(string when);
    #1;
    if (scan_out !== '0) begin
      $display("scan_shift: FAIL scan_out is %b with test_mode low (%s)", scan_out, when);
      failures++;
    end else begin
      $display("scan_shift: scan_out low with test_mode low (%s)", when);
    end
  endtask

  initial begin
    int cycles;
    int longest;
    int total;
    logic [31:0] state;
    logic expected;

    read_chains();
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish(0);
    end

    // Fill the pattern from a xorshift generator
    if (!$value$plusargs("seed=%d", state))
      state = 32'h2545f491;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[cycle] = state[CHAINS-1:0] ^ state[31:32-CHAINS];
    end

    // Check the output gates with the flops unknown
    check_gated("flops unknown");

    // Shift on clk_core with the scan path selected
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(HALF);
    $display("scan_shift: shifting %0d cycles into %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF) clk_core = 1'b1;
      #(HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[cycle - length[chain] + 1][chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan_shift: FAIL chain %0d cycle %0d: scan_out is %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      #(HALF - HALF / 2) clk_core = 1'b0;
      if (cycle % 128 == 127)
        $display("scan_shift: cycle %0d", cycle + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d length %4d %s: %0d bits compared, %0d mismatches, %s",
               chain, length[chain], invert[chain] ? "inverting    " : "non-inverting",
               compared[chain], mismatches[chain], mismatches[chain] ? "FAIL" : "pass");
      if (mismatches[chain])
        failures++;
    end

    // Check the output gates with the chains full
    test_mode = 1'b0;
    check_gated("chains full");

    if (failures)
      $display("scan_shift_tb: FAIL, faults %0d", failures);
    else
      $display("scan_shift_tb: PASS %0d chains, %0d flops", CHAINS, total);
    $finish(0);
  end

endmodule
