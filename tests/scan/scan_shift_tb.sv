`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SURPLUS = 200;

  `include "lrm_top_signals.svh"

  lrm_top dut (.*);

  // outputs of the first and last flop of every chain, by the names in the description
  logic [CHAINS-1:0] first_output;
  logic [CHAINS-1:0] last_output;

  `include "scan_flops.svh"

  string clock_port;
  string capture_edge;
  real period;
  int shift_value [string];
  int capture_value [string];

  // a wrong test_mode, bist_mode or rst_n still shifts, so the described values are held to these
  int shift_expected [string] = '{"test_mode": 1, "scan_en": 1, "bist_mode": 0, "rst_n": 1};
  int capture_expected [string] = '{"test_mode": 1, "scan_en": 0, "bist_mode": 0, "rst_n": 1};

  int described [CHAINS];
  int length [CHAINS];
  int invert [CHAINS];
  int entry_invert [CHAINS];
  int exit_invert [CHAINS];
  string first_flop [CHAINS];
  string last_flop [CHAINS];

  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int first_errors [CHAINS];
  int last_errors [CHAINS];
  logic [CHAINS-1:0] sent [$];

  // flops on no chain that hold a constant, with SE and SI tied low
  string held_flop [$];
  int held_value [$];
  int held_pin_errors [$];
  int held_value_errors [$];
  int held_failed;
  int longest;
  int failed;
  int faults;
  int pin_faults;

  task automatic fault(string text);
    $display("description: %s", text);
    faults++;
  endtask

  task automatic read_description();
    string path;
    string line;
    string kind;
    string port_in;
    string port_out;
    string pin;
    string mode;
    int file;
    int fields;
    int chain;
    int chain_length;
    int chain_invert;
    string first;
    string last;
    string output_pin;
    int entry;
    int leaving;
    int value;
    int line_number;

    if (!$value$plusargs("scan_description=%s", path)) begin
      $fatal(1, "no +scan_description");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan description %s cannot be read", path);
    end

    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      kind = "";
      if ($sscanf(line, "%s", kind) != 1 || kind.substr(0, 0) == "#") begin
        continue;
      end
      if (kind == "clock") begin
        fields = $sscanf(line, "clock %s %f %s", clock_port, period, capture_edge);
        if (fields != 3) begin
          fault($sformatf("line %0d: clock record needs a port, a period and an edge", line_number));
        end
      end else if (kind == "pin") begin
        fields = $sscanf(line, "pin %s %s %d", pin, mode, value);
        if (fields != 3 || !(value inside {0, 1})) begin
          fault($sformatf("line %0d: pin record needs a port, a mode and 0 or 1", line_number));
        end else if (mode == "shift") begin
          shift_value[pin] = value;
        end else if (mode == "capture") begin
          capture_value[pin] = value;
        end else begin
          fault($sformatf("line %0d: unknown mode %s", line_number, mode));
        end
      end else if (kind == "chain") begin
        fields = $sscanf(line, "chain %d %s %s %d %d %s %s %d %d", chain, port_in, port_out, chain_length,
                         chain_invert, first, last, entry, leaving);
        if (fields != 9 || chain < 0 || chain >= CHAINS) begin
          fault($sformatf("line %0d: chain record needs 9 fields and an index below %0d", line_number, CHAINS));
          continue;
        end
        described[chain]++;
        length[chain] = chain_length;
        invert[chain] = chain_invert;
        first_flop[chain] = first;
        last_flop[chain] = last;
        entry_invert[chain] = entry;
        exit_invert[chain] = leaving;
        if (port_in != $sformatf("scan_in[%0d]", chain) || port_out != $sformatf("scan_out[%0d]", chain)) begin
          fault($sformatf("chain %0d runs from %s to %s, which are not its ports", chain, port_in, port_out));
        end
        if (chain_length < 1) begin
          fault($sformatf("chain %0d has length %0d", chain, chain_length));
        end
      end else if (kind == "hold") begin
        fields = $sscanf(line, "hold %s %s %d", first, output_pin, value);
        if (fields != 3 || !(value inside {0, 1})) begin
          fault($sformatf("line %0d: hold record needs a flop, an output and 0 or 1", line_number));
        end else begin
          held_flop.push_back(first);
          held_value.push_back(value);
          held_pin_errors.push_back(0);
          held_value_errors.push_back(0);
        end
      end else begin
        fault($sformatf("line %0d: unknown record %s", line_number, kind));
      end
    end
    $fclose(file);

    // the bench drives one clock only, and its data changes on the falling edge
    if (clock_port != "clk") begin
      fault($sformatf("shift clock %s is not clk", clock_port));
    end
    if (capture_edge != "rising") begin
      fault($sformatf("capture edge %s is not rising", capture_edge));
    end
    if (period <= 0.0) begin
      fault("no shift clock period");
    end
    foreach (shift_expected[pin]) begin
      if (!shift_value.exists(pin) || !capture_value.exists(pin)) begin
        fault($sformatf("no shift or capture value of %s", pin));
      end else begin
        if (shift_value[pin] != shift_expected[pin]) begin
          $display("description: %s is %0d in shift, not %0d", pin, shift_value[pin], shift_expected[pin]);
          pin_faults++;
        end
        if (capture_value[pin] != capture_expected[pin]) begin
          $display("description: %s is %0d in capture, not %0d", pin, capture_value[pin], capture_expected[pin]);
          pin_faults++;
        end
      end
    end
    if (shift_value.num() != shift_expected.num() || capture_value.num() != capture_expected.num()) begin
      fault("a pin other than test_mode, scan_en, bist_mode and rst_n is described");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (described[chain] != 1) begin
        fault($sformatf("chain %0d is described %0d times", chain, described[chain]));
      end
      if (first_flop[chain] != first_name[chain] || last_flop[chain] != last_name[chain]) begin
        fault($sformatf("chain %0d end flops differ from those of scan_flops.svh", chain));
      end
    end
    if (held_flop.size() != HOLDS) begin
      fault($sformatf("%0d held flops described, %0d in scan_flops.svh", held_flop.size(), HOLDS));
    end else begin
      foreach (held_flop[index]) begin
        if (held_flop[index] != hold_name[index]) begin
          fault($sformatf("held flop %0d is %s, %s in scan_flops.svh", index, held_flop[index], hold_name[index]));
        end
      end
    end
  endtask

  task automatic apply_shift_pins();
    test_mode = shift_value["test_mode"][0];
    scan_en = shift_value["scan_en"][0];
    bist_mode = shift_value["bist_mode"][0];
    rst_n = shift_value["rst_n"][0];
  endtask

  initial begin
    clk = 1'b1;
    faults = 0;
    pin_faults = 0;
    quiet_inputs();
    read_description();
    if (faults != 0) begin
      $error("SCAN SHIFT FAIL: %0d faults in the description", faults);
      $finish;
    end
    apply_shift_pins();
    $display("shift at %0.3f ns with test_mode %0d, scan_en %0d, bist_mode %0d, rst_n %0d", period, test_mode,
             scan_en, bist_mode, rst_n);
    $display("capture values test_mode %0d, scan_en %0d, bist_mode %0d, rst_n %0d are read but not simulated",
             capture_value["test_mode"], capture_value["scan_en"], capture_value["bist_mode"],
             capture_value["rst_n"]);

    // first edge falling
    fork
      forever #(period / 2.0) clk = ~clk;
    join_none

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      first_errors[chain] = 0;
      last_errors[chain] = 0;
    end

    // drive on the falling edge, compare what the previous rising edges shifted out
    for (int cycle = 0; cycle < longest + SURPLUS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= 1 && first_output[chain] !== ~(sent[cycle - 1][chain] ^ entry_invert[chain][0])) begin
          first_errors[chain]++;
        end
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain][0])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle - length[chain];
            end
          end
          if (scan_out[chain] !== (last_output[chain] ^ exit_invert[chain][0])) begin
            last_errors[chain]++;
          end
        end
      end
      // a held flop's SE or SI that follows scan_en or a chain shows here as a 1 or an X
      for (int index = 0; index < HOLDS; index++) begin
        if (hold_enable[index] !== 1'b0 || hold_input[index] !== 1'b0) begin
          held_pin_errors[index]++;
        end
        if (cycle >= 1 && hold_output[index] !== held_value[index][0]) begin
          held_value_errors[index]++;
        end
      end
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d inverted %0d bits checked %4d errors %4d first flop %4d last flop %4d", chain,
               length[chain], invert[chain], checked[chain], errors[chain], first_errors[chain], last_errors[chain]);
      if (errors[chain] != 0 || first_errors[chain] != 0 || last_errors[chain] != 0) begin
        failed++;
      end
      if (errors[chain] != 0) begin
        $display("chain %2d first wrong bit was shifted in at cycle %0d", chain, first_error[chain]);
      end
      if (first_errors[chain] != 0) begin
        $display("chain %2d first flop %s does not hold the bit last shifted in", chain, first_flop[chain]);
      end
      if (last_errors[chain] != 0) begin
        $display("chain %2d last flop %s does not drive scan_out", chain, last_flop[chain]);
      end
    end
    held_failed = 0;
    for (int index = 0; index < HOLDS; index++) begin
      if (held_pin_errors[index] != 0 || held_value_errors[index] != 0) begin
        held_failed++;
        $display("held flop %s: SE or SI not low in %0d cycles, output not %0d in %0d cycles", held_flop[index],
                 held_pin_errors[index], held_value[index], held_value_errors[index]);
      end
    end
    $display("held flops %0d, %0d with SE or SI not low or output not constant", HOLDS, held_failed);
    if (failed != 0 || pin_faults != 0 || held_failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d pin values, %0d held flops", failed, CHAINS, pin_faults,
             held_failed);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d held flops", CHAINS, longest + SURPLUS, HOLDS);
    end
    $finish;
  end

endmodule
