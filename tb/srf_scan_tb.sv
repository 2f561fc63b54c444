// Scan shift through every chain of a netlist, against the chains table traced from it
`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT srf_slice
`endif

module srf_scan_tb;

  parameter int CHAINS = 20;
  parameter int LIMIT = 400;
  parameter int PATTERN = LIMIT + 48;

  reg clk = 0;
  always #5 clk = ~clk;

  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes SI alone.
  `SCAN_DUT dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Expected chains: bit 16 inversion, bits 15:0 length
  reg [31:0] expected [0:CHAINS-1];
  int        length [CHAINS];
  bit        inverted [CHAINS];
  int        mismatches [CHAINS];
  int        first_mismatch [CHAINS];
  int        longest;

  // Pattern bit k of chain c: a single one at bit 4, the chain's number in bits 16 to 23 (so that
  // two chains crossed over cannot pass), then ones and zeros in turn from bit 32 on
  function automatic bit pattern(int chain, int k);
    if (k < 0 || k >= PATTERN) return 1'b0;
    if (k < 16) return k == 4;
    if (k < 24) return chain[k - 16];
    if (k < 32) return 1'b0;
    return k[0];
  endfunction

  task automatic drive(int k);
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, k);
  endtask

  string table_file;
  int    failed;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no chains table (+chains=FILE)");
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) expected[c] = 'x;
    $readmemh(table_file, expected);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected[c]) || expected[c][15:0] == 0) begin
        $display("SCAN FAIL chain %0d is not in the table", c);
        $fatal(1);
      end
      length[c] = expected[c][15:0];
      inverted[c] = expected[c][16];
      if (length[c] > LIMIT) begin
        $display("SCAN FAIL chain %0d holds %0d flops, over %0d", c, length[c], LIMIT);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // Shift: input bit k goes in before rising edge k+1, and after edge n scan_out shows bit
    // n - length, unknown before that because every flop starts unknown.
    drive(0);
    for (int n = 1; n <= longest + PATTERN; n++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < length[c]) begin
          if (!$isunknown(scan_out[c])) begin
            if (mismatches[c] == 0) first_mismatch[c] = n;
            mismatches[c]++;
          end
        end else if (n < length[c] + PATTERN) begin
          if (scan_out[c] !== (pattern(c, n - length[c]) ^ inverted[c])) begin
            if (mismatches[c] == 0) first_mismatch[c] = n;
            mismatches[c]++;
          end
        end
      end
      drive(n);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        failed++;
        $display("SCAN chain %0d: %0d flops%s, %0d wrong cycles, the first after edge %0d",
                 c, length[c], inverted[c] ? ", inverted" : "", mismatches[c], first_mismatch[c]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains of up to %0d flops, %0d bits each, %0d shift cycles at 100 MHz",
             CHAINS, longest, PATTERN, longest + PATTERN);
    $finish;
  end

endmodule
