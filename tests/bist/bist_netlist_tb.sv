`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int MACROS = 42;
  localparam int CYCLE_LIMIT = 40000;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_LIMIT = 2000;

  `include "lrm_top_signals.svh"

  lrm_top dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.3545 clk = ~clk;
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int expect_fail;
  int failures;
  int start_cycle;
  int run_cycles;
  logic [MACROS-1:0] expected;
  logic [MACROS-1:0] pin_flags;
  logic [127:0] status_word;
  logic pin_pass;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("wrong: %s", what);
    end
  endtask

  initial begin
    quiet_inputs();
    cycle = 0;
    failures = 0;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = -1;
    end
    expected = '0;
    if (expect_fail >= 0) begin
      expected[expect_fail] = 1'b1;
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // pin-started run in bist mode
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    bist_start = 1'b1;
    start_cycle = cycle;
    while (bist_done !== 1'b1 && cycle - start_cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
    run_cycles = cycle - start_cycle;
    bist_start = 1'b0;
    if (bist_done !== 1'b1) begin
      $error("BIST NETLIST FAIL: bist_done not set within %0d cycles", CYCLE_LIMIT);
      $finish;
    end
    pin_pass = bist_pass;

    // flags through the pins
    for (int index = 0; index < MACROS; index++) begin
      bist_sel = 6'(index);
      repeat (3) @(negedge clk);
      pin_flags[index] = bist_flag;
    end
    bist_sel = '0;
    bist_mode = 1'b0;

    // the same flags in a status record, once the engine has swept
    while (s_axis_tready !== 1'b1 && cycle - start_cycle < run_cycles + SWEEP_LIMIT) begin
      @(negedge clk);
    end
    s_axis_tuser = 1'b1;
    s_axis_tdata = 128'd3;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    while (tok_valid !== 1'b1 && cycle - start_cycle < run_cycles + 2 * SWEEP_LIMIT) begin
      @(negedge clk);
    end
    status_word = tok_data;

    $display("bist run %0d cycles (limit %0d), bist_pass %b", run_cycles, CYCLE_LIMIT, pin_pass);
    $display("flags at bist_flag   %b", pin_flags);
    $display("flags in the status  %b", status_word[105:64]);
    $display("flags expected       %b", expected);
    check(pin_pass === (expect_fail < 0), "bist_pass");
    check(pin_flags === expected, "flags read at bist_flag");
    check(tok_valid === 1'b1 && status_word[1:0] === 2'b11, "status record after the run");
    check(status_word[3] === 1'b1, "done bit of the status record");
    check(status_word[4] === (expect_fail < 0), "pass bit of the status record");
    check(status_word[105:64] === expected, "flags of the status record");
    if (failures != 0) begin
      $error("BIST NETLIST FAIL: %0d checks wrong", failures);
    end else begin
      $display("BIST NETLIST PASS: %0d macros, run of %0d cycles", MACROS, run_cycles);
    end
    $finish;
  end

endmodule
