// Shift a pattern through every scan chain of the netlist
`timescale 1ns/1ps

module rbm_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 512;

  // Every top-level port, with inputs at 0
  `include "scan_ports.svh"

  rbm dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  bit pattern [CHAINS][$];
  logic observed;
  bit expected;
  int result;

  function automatic bit next_bit(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  always #5 core_clk = !core_clk;
  always #5 fabric_clk = !fabric_clk;

  initial begin
    int unsigned seed [CHAINS];

    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), result)) begin
        $display("scan: FAIL, no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = result[0];
      seed[chain] = 32'h9e37_79b9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles += EXTRA_BITS;

    // Shift mode throughout, resets released
    core_clk = 0;
    fabric_clk = 0;
    core_rst_n = 1;
    fabric_rst_n = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;

    // Bit k enters at the k-th rising edge and leaves a chain of length n
    // after edge k + n - 1, so it is read at the falling edge after that.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (length[chain]) begin
        pattern[chain].push_back(next_bit(seed[chain]));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain] - 1) begin
          observed = scan_out[chain];
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          if (observed !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle - length[chain] + 1;
            end
            errors[chain]++;
          end
        end
      end
    end

    result = 0;
    foreach (length[chain]) begin
      if (errors[chain]) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, first at bit %0d",
                 chain, errors[chain], cycles - length[chain] + 1, first_error[chain]);
        result++;
      end else begin
        $display("scan: chain %0d PASS, %0d bits through %0d flops", chain, cycles - length[chain] + 1, length[chain]);
      end
    end
    if (result) begin
      $display("scan: FAIL, %0d chains", result);
      $fatal(1);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
