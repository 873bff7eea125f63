`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int MACROS = 42;
  localparam int CYCLE_LIMIT = 40000;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_LIMIT = 2000;
  localparam int OPCODE_RESERVED = 6;
  localparam int ERROR_RESERVED = 19;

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

  int failures;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("wrong: %s", what);
    end
  endtask

  // description
  string description;
  int described_macros;
  int mode_setup;
  int mode_hold;
  int start_low;
  int start_high;
  int done_latency;
  int pass_valid_from;
  int pass_clear_start;
  int pass_clear_reset;
  int sel_latency;
  int ready_latency;
  int status_request;
  int kind_word;
  int kind_bit;
  int kind_width;
  int kind_value;
  int done_word;
  int done_bit;
  int pass_word;
  int pass_bit;
  string flag_macro [MACROS];
  int flag_word [MACROS];
  int flag_bit [MACROS];
  bit flag_seen [MACROS];
  bit status_seen [MACROS];

  function automatic void expect_fields(input int got, input int wanted, input string line);
    if (got != wanted) begin
      $fatal(1, "BIST NETLIST FAIL: cannot read the description line %s", line);
    end
  endfunction

  task automatic read_description();
    string line;
    string key;
    string macro_name;
    string cell_name;
    string function_name;
    int file;
    int flag;
    int word;
    int bit_index;
    int group;
    int value;
    int extra;

    if (!$value$plusargs("bist_description=%s", description)) begin
      $fatal(1, "BIST NETLIST FAIL: no +bist_description=PATH");
    end
    file = $fopen(description, "r");
    if (file == 0) begin
      $fatal(1, "BIST NETLIST FAIL: cannot open %s", description);
    end
    described_macros = -1;
    done_latency = -1;
    sel_latency = -1;
    ready_latency = -1;
    while ($fgets(line, file) > 0) begin
      key = "";
      void'($sscanf(line, "%s", key));
      if (key == "" || key.substr(0, 0) == "#") begin
        continue;
      end
      case (key)
        "design", "end": ;
        "macros": expect_fields($sscanf(line, "%s %d", key, described_macros), 2, line);
        "mode_setup": expect_fields($sscanf(line, "%s %d", key, mode_setup), 2, line);
        "mode_hold": expect_fields($sscanf(line, "%s %d", key, mode_hold), 2, line);
        "start_low": expect_fields($sscanf(line, "%s %d", key, start_low), 2, line);
        "start_high": expect_fields($sscanf(line, "%s %d", key, start_high), 2, line);
        "march": expect_fields($sscanf(line, "%s %d %d %d", key, value, value, value), 4, line);
        "done_latency": expect_fields($sscanf(line, "%s %d", key, done_latency), 2, line);
        "pass_valid_from": expect_fields($sscanf(line, "%s %d", key, pass_valid_from), 2, line);
        "pass_clear_start": expect_fields($sscanf(line, "%s %d", key, pass_clear_start), 2, line);
        "pass_clear_reset": expect_fields($sscanf(line, "%s %d", key, pass_clear_reset), 2, line);
        "sel_latency": expect_fields($sscanf(line, "%s %d", key, sel_latency), 2, line);
        "port_reset", "functional_reset", "clear_sweep":
          expect_fields($sscanf(line, "%s %d %d", key, value, extra), 3, line);
        "ready_latency": expect_fields($sscanf(line, "%s %d", key, ready_latency), 2, line);
        "status_request": expect_fields($sscanf(line, "%s %d", key, status_request), 2, line);
        "status_kind":
          expect_fields($sscanf(line, "%s %d %d %d %d", key, kind_word, kind_bit, kind_width, kind_value), 5, line);
        "status_done": expect_fields($sscanf(line, "%s %d %d", key, done_word, done_bit), 3, line);
        "status_pass": expect_fields($sscanf(line, "%s %d %d", key, pass_word, pass_bit), 3, line);
        "flag": begin
          expect_fields($sscanf(line, "%s %d %s %s %s %d", key, flag, macro_name, cell_name, function_name, group), 6,
                        line);
          if (flag < 0 || flag >= MACROS || flag_seen[flag]) begin
            $fatal(1, "BIST NETLIST FAIL: flag %0d described twice or out of range", flag);
          end
          flag_seen[flag] = 1'b1;
          flag_macro[flag] = macro_name;
        end
        "status_flag": begin
          expect_fields($sscanf(line, "%s %d %d %d", key, flag, word, bit_index), 4, line);
          if (flag < 0 || flag >= MACROS || status_seen[flag]) begin
            $fatal(1, "BIST NETLIST FAIL: status bit of flag %0d described twice or out of range", flag);
          end
          status_seen[flag] = 1'b1;
          flag_word[flag] = word;
          flag_bit[flag] = bit_index;
        end
        default: $fatal(1, "BIST NETLIST FAIL: unknown description record %s", key);
      endcase
    end
    $fclose(file);
    check(described_macros == MACROS, $sformatf("description has %0d macros", described_macros));
    for (int n = 0; n < MACROS; n++) begin
      check(flag_seen[n] && status_seen[n], $sformatf("flag %0d is not described", n));
    end
    check(done_latency > 0 && done_latency < CYCLE_LIMIT, $sformatf("described done latency %0d", done_latency));
    check(sel_latency > 0 && ready_latency > done_latency, "described latencies");
  endtask

  // input beats and status records
  task automatic send_config(input int opcode);
    s_axis_tuser = 1'b1;
    s_axis_tdata = 128'(opcode);
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = '0;
  endtask

  task automatic read_status(output logic [127:0] words [2]);
    int waited;
    int count;

    send_config(status_request);
    words[0] = 'x;
    words[1] = 'x;
    waited = 0;
    count = 0;
    while (count < 2 && waited < SWEEP_LIMIT) begin
      if (tok_valid === 1'b1 && tok_ready === 1'b1) begin
        words[count] = tok_data;
        count++;
      end
      @(negedge clk);
      waited++;
    end
    check(count == 2, "status record within the sweep limit");
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(s_axis_tready === 1'b1, "s_axis_tready within the sweep limit");
  endtask

  // pins seen from the start edge on
  bit   watching;
  int   done_at;
  int   ready_at;
  bit   input_closed;
  logic prior_done;
  logic prior_pass;
  logic expect_pass;
  int   early_wrong;
  int   clear_wrong;
  int   pass_wrong;

  // pin sequence, with bist_mode from mode_from to mode_until and bist_start from 0 to start_until, in cycles
  // relative to the start edge
  int edge_cycle;

  task automatic drive_start(input int mode_from, input int mode_until, input int start_until);
    int first;

    first = (mode_from < -start_low) ? mode_from : -start_low;
    for (int r = first; r < mode_until || r < start_until; r++) begin
      if (r == 0) begin
        edge_cycle = cycle;
        watching = 1'b1;
      end
      bist_mode = (r >= mode_from) && (r < mode_until);
      bist_start = (r >= 0) && (r < start_until);
      @(negedge clk);
    end
    bist_mode = 1'b0;
    bist_start = 1'b0;
  endtask

  task automatic arm(input logic done_before, input logic pass_before);
    watching = 1'b0;
    done_at = -1;
    ready_at = -1;
    input_closed = 1'b0;
    prior_done = done_before;
    prior_pass = pass_before;
    early_wrong = 0;
    clear_wrong = 0;
    pass_wrong = 0;
  endtask

  always @(negedge clk) begin
    int r;

    if (watching) begin
      r = cycle - edge_cycle;
      if (done_at < 0 && bist_done === 1'b1 && r >= pass_clear_start) begin
        done_at = r;
      end
      if (r >= 1 && r < pass_clear_start && (bist_done !== prior_done || bist_pass !== prior_pass)) begin
        early_wrong++;
      end
      if (r >= pass_clear_start && done_at < 0 && r < done_latency + pass_valid_from
          && (bist_done !== 1'b0 || bist_pass !== 1'b0)) begin
        clear_wrong++;
      end
      if (done_at >= 0 && r >= done_at + pass_valid_from && (bist_done !== 1'b1 || bist_pass !== expect_pass)) begin
        pass_wrong++;
      end
      if (r >= 1 && s_axis_tready === 1'b0) begin
        input_closed = 1'b1;
      end
      if (input_closed && ready_at < 0 && s_axis_tready === 1'b1) begin
        ready_at = r;
      end
    end
  end

  // the monitor takes the negedge before watching is cleared
  task automatic stop_watching();
    @(posedge clk);
    watching = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_done();
    while (done_at < 0 && cycle - edge_cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
    repeat (pass_valid_from + 1) @(negedge clk);
  endtask

  int expect_flag;
  string fault;
  logic [MACROS-1:0] expected;
  logic [MACROS-1:0] pin_flags;
  logic [MACROS-1:0] status_flags;
  logic [127:0] status_words [2];
  logic previous_flag;
  int run_cycles;

  initial begin
    quiet_inputs();
    cycle = 0;
    failures = 0;
    watching = 1'b0;
    read_description();

    // the planted fault and the flag the description gives it
    expect_flag = -1;
    if ($value$plusargs("ram_fault=%s", fault)) begin
      for (int n = 0; n < MACROS; n++) begin
        if (flag_macro[n] == fault) begin
          expect_flag = n;
        end
      end
      if (expect_flag < 0) begin
        $fatal(1, "BIST NETLIST FAIL: fault in %s, a macro the description does not list", fault);
      end
    end
    expected = '0;
    if (expect_flag >= 0) begin
      expected[expect_flag] = 1'b1;
    end
    expect_pass = (expect_flag < 0);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    // an error bit that the functional reset at the end of the run must clear
    send_config(OPCODE_RESERVED);
    read_status(status_words);
    check(status_words[0][ERROR_RESERVED] === 1'b1, "reserved opcode error before the run");
    wait_ready();

    // bist_mode one cycle later than described, with bist_start held, starts no run
    arm(1'b0, 1'b0);
    drive_start(1 - mode_setup, 8, 8);
    repeat (8) @(negedge clk);
    stop_watching();
    check(!input_closed && bist_done === 1'b0, "a start with bist_mode one cycle late ran");
    repeat (start_low + 4) @(negedge clk);

    // run with the described pin sequence
    arm(1'b0, 1'b0);
    drive_start(-mode_setup, mode_hold, start_high);
    wait_done();
    run_cycles = done_at;
    $display("bist run %0d cycles (described %0d, limit %0d), bist_pass %b", done_at, done_latency, CYCLE_LIMIT,
             bist_pass);
    check(done_at == done_latency, $sformatf("bist_done after %0d cycles, described %0d", done_at, done_latency));
    check(done_at > 0 && done_at < CYCLE_LIMIT, "bist_done within the cycle limit");

    // flags through the pins, each seen exactly sel_latency cycles after bist_sel changes
    bist_sel = 6'd63;
    repeat (sel_latency) @(negedge clk);
    check(bist_flag === 1'b0, "bist_flag of bist_sel 63");
    previous_flag = bist_flag;
    for (int n = 0; n <= MACROS; n++) begin
      bist_sel = 6'(n);
      repeat (sel_latency - 1) @(negedge clk);
      check(bist_flag === previous_flag, $sformatf("bist_flag changed before sel_latency at bist_sel %0d", n));
      @(negedge clk);
      if (n < MACROS) begin
        pin_flags[n] = bist_flag;
      end else begin
        check(bist_flag === 1'b0, $sformatf("bist_flag of bist_sel %0d", n));
      end
      previous_flag = bist_flag;
    end
    bist_sel = '0;
    if (expected == '0) begin
      $display("sel_latency is checked against a change of bist_flag, so only with a planted fault");
    end

    // the run leaves a functional reset and the clear sweep
    wait_ready();
    stop_watching();
    check(ready_at == ready_latency, $sformatf("s_axis_tready after %0d cycles, described %0d", ready_at,
                                               ready_latency));
    check(early_wrong == 0 && clear_wrong == 0 && pass_wrong == 0,
          $sformatf("bist_done and bist_pass wrong in %0d, %0d and %0d cycles", early_wrong, clear_wrong,
                    pass_wrong));

    // the same flags in the status record
    read_status(status_words);
    for (int n = 0; n < MACROS; n++) begin
      status_flags[n] = status_words[flag_word[n]][flag_bit[n]];
    end
    $display("flags at bist_flag   %b", pin_flags);
    $display("flags in the status  %b", status_flags);
    $display("flags expected       %b", expected);
    check(pin_flags === expected, "flags read at bist_flag");
    check(status_words[kind_word][kind_bit +: 2] === 2'(kind_value) && kind_width == 2, "status record kind");
    check(status_words[done_word][done_bit] === 1'b1, "done bit of the status record");
    check(status_words[pass_word][pass_bit] === expect_pass, "pass bit of the status record");
    check(status_flags === expected, "flags of the status record");
    check(status_words[0][ERROR_RESERVED] === 1'b0, "error bit kept through the functional reset");
    wait_ready();

    // a second start clears the results, and reset clears them again
    arm(1'b1, expect_pass);
    drive_start(-mode_setup, mode_hold, start_high);
    wait_done();
    stop_watching();
    check(done_at == done_latency, $sformatf("second bist_done after %0d cycles", done_at));
    check(early_wrong == 0 && clear_wrong == 0 && pass_wrong == 0,
          $sformatf("second run: bist_done and bist_pass wrong in %0d, %0d and %0d cycles", early_wrong,
                    clear_wrong, pass_wrong));
    rst_n = 1'b0;
    for (int r = 0; r <= pass_clear_reset; r++) begin
      if (r >= 1 && r < pass_clear_reset) begin
        check(bist_done === 1'b1 && bist_pass === expect_pass, $sformatf("results cleared %0d cycles into reset", r));
      end
      if (r == pass_clear_reset) begin
        check(bist_done === 1'b0 && bist_pass === 1'b0, $sformatf("results kept %0d cycles into reset", r));
      end
      @(negedge clk);
    end

    if (failures != 0) begin
      $error("BIST NETLIST FAIL: %0d checks wrong against %s", failures, description);
    end else begin
      $display("BIST NETLIST PASS: %0d macros, run of %0d cycles, as %s describes", MACROS, run_cycles,
               description);
    end
    $finish;
  end

endmodule
