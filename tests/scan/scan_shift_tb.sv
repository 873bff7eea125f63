`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SURPLUS = 200;

  `include "lrm_top_signals.svh"

  lrm_top dut (.*);

  // 100 MHz shift clock, first edge falling
  initial begin
    clk = 1'b1;
    forever #5 clk = ~clk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int longest;
  int failed;

  initial begin
    quiet_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no +chain_invert_%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // drive on the falling edge, compare what the previous rising edges shifted out
    for (int cycle = 0; cycle < longest + SURPLUS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain][0])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle - length[chain];
            end
          end
        end
      end
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d inverted %0d bits checked %4d errors %4d", chain, length[chain],
               invert[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
        $display("chain %2d first wrong bit was shifted in at cycle %0d", chain, first_error[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, longest + SURPLUS);
    end
    $finish;
  end

endmodule
