// ============================================================================
// scan_shift_check.sv  Shift patterns and compare every chain output
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in
);

  // bits compared on each chain after its first output
  localparam int COMPARED = 256;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // chain lengths and polarity from the netlist trace
  initial begin
    int longest;
    int errors;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] < 1) begin
        $error("no length or polarity given for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      invert[chain] = value[0];
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // sample each output before driving the next input bit, so that the
    // bit driven in cycle n is expected at the output in cycle n + length
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain];
        if (index >= 0 && index < COMPARED) begin
          expected = pattern[chain][index] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = 1'($urandom);
        pattern[chain].push_back(scan_in[chain]);
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != COMPARED) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("%0d of %0d chains failed", errors, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
