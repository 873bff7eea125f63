module lrm_tb;

  import lrm_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK = 24;
  localparam int BIST_LIMIT = 40000;
  localparam int MACROS = 42;
  localparam int STALL_LIMIT = 10000;
  localparam int FILL_BEATS = 16;
  localparam int DRAIN_LIMIT = 4096;
  localparam int DELAY_BEATS = 1024;
  localparam int RATE_SLACK_PERMILLE = 25;
  localparam int HOLD_CYCLES = 4000;

  typedef struct {
    logic [3:0]  opcode;
    int          config_beat;
    int          first_beat;
    int          stop_beat;
    int          bytes;
    logic [39:0] segment_base;
    logic [39:0] index_base;
    int          bucket_bits;
    logic [7:0]  tag;
    int          first_word;
    int          stop_word;
  } operation_t;

  // clock
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    cycle++;
  end

  // ports
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] tok_data;
  logic         tok_valid;
  logic         tok_ready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_pass;
  logic [5:0]   bist_sel = '0;
  logic         bist_flag;

  lrm_top dut (.*);

  lrm_tb_stream u_stream (.*);

  lrm_tb_memory u_memory (.*);

  lrm_tb_tokens u_tokens (.*);

  // protocol checks
  logic armed = 1'b0;

  lrm_tb_handshake #(.WIDTH(146), .NAME("input stream")) u_check_stream (
    .clk(clk), .armed(armed), .valid(s_axis_tvalid), .ready(s_axis_tready),
    .payload({s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast})
  );

  lrm_tb_handshake #(.WIDTH(57), .NAME("write address")) u_check_aw (
    .clk(clk), .armed(armed), .valid(m_axi_awvalid), .ready(m_axi_awready),
    .payload({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})
  );

  lrm_tb_handshake #(.WIDTH(289), .NAME("write data")) u_check_w (
    .clk(clk), .armed(armed), .valid(m_axi_wvalid), .ready(m_axi_wready),
    .payload({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  lrm_tb_handshake #(.WIDTH(6), .NAME("write response")) u_check_b (
    .clk(clk), .armed(armed), .valid(m_axi_bvalid), .ready(m_axi_bready),
    .payload({m_axi_bid, m_axi_bresp})
  );

  lrm_tb_handshake #(.WIDTH(57), .NAME("read address")) u_check_ar (
    .clk(clk), .armed(armed), .valid(m_axi_arvalid), .ready(m_axi_arready),
    .payload({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})
  );

  lrm_tb_handshake #(.WIDTH(263), .NAME("read data")) u_check_r (
    .clk(clk), .armed(armed), .valid(m_axi_rvalid), .ready(m_axi_rready),
    .payload({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast})
  );

  lrm_tb_handshake #(.WIDTH(128), .NAME("token port")) u_check_tok (
    .clk(clk), .armed(armed), .valid(tok_valid), .ready(tok_ready),
    .payload(tok_data)
  );

  // a token word stays offered until it is taken, and only rst_n withdraws it
  token_held: assert property (@(posedge clk) disable iff (!rst_n)
                               tok_valid === 1'b1 && tok_ready !== 1'b1 |=> tok_valid === 1'b1 && $stable(tok_data))
    else fail("tok_valid fell or tok_data changed while the word waited for tok_ready");

  // reset window
  logic   in_reset = 1'b0;
  logic   sweep_watch = 1'b0;
  longint reset_edge;
  longint release_edge;
  int     resets = 0;


  function automatic void check_quiet(input string when);
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is %b %s", s_axis_tready, when));
    end
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0) begin
      fail($sformatf("an AXI request is valid %s", when));
    end
    if (tok_valid !== 1'b0) begin
      fail($sformatf("tok_valid is %b %s", tok_valid, when));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = cycle;
        resets++;
      end
      armed = 1'b0;
      sweep_watch = 1'b1;
      if (cycle >= reset_edge + 2) begin
        check_quiet("in reset");
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = cycle;
      end
      armed = 1'b1;
    end

    if (rst_n && sweep_watch) begin
      if (s_axis_tready === 1'b1) begin
        sweep_watch = 1'b0;
        $display("s_axis_tready rose %0d cycles after reset", cycle - release_edge);
        if (cycle - release_edge < SWEEP_CYCLES) begin
          fail($sformatf("s_axis_tready rose %0d cycles after reset, inside the clear sweep", cycle - release_edge));
        end
      end else begin
        check_quiet("during the clear sweep");
        if (cycle - release_edge > SWEEP_CYCLES + SWEEP_SLACK) begin
          fail($sformatf("s_axis_tready still low %0d cycles after reset", cycle - release_edge));
          sweep_watch = 1'b0;
        end
      end
    end
  end

  // registered outputs
  realtime edge_time = 0;
  logic    outputs_watch = 1'b0;


  always @(posedge clk) begin
    edge_time = $realtime;
    if (cycle >= 2) begin
      outputs_watch = 1'b1;
    end
  end

  always @(s_axis_tready, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awvalid,
           m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready, m_axi_arid, m_axi_araddr,
           m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arvalid, m_axi_rready, tok_data, tok_valid,
           scan_out, bist_done, bist_pass, bist_flag) begin
    if (outputs_watch && $realtime != edge_time) begin
      fail("an output changed between clock edges, so it does not come from a flop");
    end
  end

  // unknown outputs after reset
  always @(posedge clk) begin
    if (resets > 0 && cycle >= reset_edge + 2) begin
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
                      tok_valid})) begin
        fail($sformatf({"a handshake output is unknown after reset: ",
                        "tready %b awvalid %b wvalid %b bready %b arvalid %b rready %b tok_valid %b"},
                       s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
                       tok_valid));
      end
    end
    if (resets > 0 && cycle >= reset_edge + RESET_CYCLES) begin
      if ($isunknown({bist_done, bist_pass, bist_flag})) begin
        fail($sformatf("a BIST output is unknown after reset: bist_done %b bist_pass %b bist_flag %b",
                       bist_done, bist_pass, bist_flag));
      end
    end
  end

  // run control
  string        test;
  string        case_name;
  string        folder;
  string        pacing;
  string        run_pacing;
  int           seed;
  longint       deadline = 64'd400000;
  logic [31:0]  meta [9];
  operation_t   operations [$];
  logic [34:0]  index_lines [$];
  logic [255:0] index_data [$];
  int           beat_count;
  int           word_count;

  // pass 2 bucket reads
  logic [3:0]   beat_pass [];
  logic [3:0]   running_pass = '0;
  int           bucket_reads = 0;

  // token stall after a pass 2 start, so that spans wait in the resolver behind a full token queue
  int           hold_cycles = 0;

  always @(posedge clk) begin
    if (hold_cycles > 0 && rst_n && s_axis_tvalid && s_axis_tready && s_axis_tuser
        && s_axis_tdata[3:0] == lrm_pkg::OP_PASS2) begin
      u_tokens.hold_left = hold_cycles;
    end
  end


  // the pass of the last data beat taken owns the index reads, because a pass starts its data only when the
  // earlier pass has completed
  always @(posedge clk) begin
    if (!rst_n) begin
      running_pass = '0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arid < 8
          && running_pass == lrm_pkg::OP_PASS2) begin
        bucket_reads++;
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && u_stream.shown < beat_pass.size()
          && beat_pass[u_stream.shown] != 0) begin
        running_pass = beat_pass[u_stream.shown];
      end
    end
  end

  always @(posedge clk) begin
    if (cycle >= deadline) begin
      fail($sformatf("watchdog: run not finished by cycle %0d", deadline));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("memory: %0d reads, %0d writes, %0d error responses, %0d reads overtaken, at most %0d reads in flight",
             u_memory.read_count, u_memory.write_count, u_memory.error_count, u_memory.reorder_count,
             u_memory.reads_peak);
    $write("reads by id:");
    foreach (u_memory.id_count[i]) begin
      $write(" %0d", u_memory.id_count[i]);
    end
    $display("");
    $display("checked: %0d token words, %0d input beats, %0d cycles", u_tokens.next, u_stream.next, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  endfunction

  // case files
  function automatic void load_meta(input string path);
    for (int i = 0; i < 9; i++) begin
      meta[i] = 0;
    end
    $readmemh(path, meta);
  endfunction

  function automatic int load_index(input string path);
    int           file;
    string        text;
    logic [34:0]  line;
    logic [255:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    line = '0;
    while ($fgets(text, file) != 0) begin
      if (text.len() > 1 && text[0] == "@") begin
        void'($sscanf(text.substr(1, text.len() - 1), "%h", line));
      end else if ($sscanf(text, "%h", data) == 1) begin
        index_lines.push_back(line);
        index_data.push_back(data);
        line++;
      end
    end
    $fclose(file);
    return index_lines.size();
  endfunction

  function automatic void load_case(input string name);
    int count;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", name, "/"};
    index_lines.delete();
    index_data.delete();
    u_memory.forget_case();
    load_meta({folder, "meta.hex"});
    beat_count = u_stream.load({folder, "in.hex"});
    word_count = u_tokens.load({folder, "tok.hex"});
    count = u_memory.load({folder, "dram.hex"});
    count = load_index({folder, "index.hex"});

    if (beat_count != int'(meta[0]) || word_count != int'(meta[1]) || count != int'(meta[2])) begin
      fail($sformatf("case %s holds %0d beats, %0d words and %0d index lines, its meta.hex says %0d, %0d and %0d",
                     name, beat_count, word_count, count, meta[0], meta[1], meta[2]));
    end
    if (int'(meta[3]) != lrm_pkg::LANES) begin
      fail($sformatf("case %s was made for %0d lanes, the design has %0d", name, meta[3], lrm_pkg::LANES));
    end
    u_memory.latency_min = int'(meta[4]);
    u_memory.latency_max = int'(meta[5]);
    analyse();
    $display("case %s: %0d beats, %0d token words, %0d index lines, %0d operations, latency %0d to %0d",
             name, beat_count, word_count, count, operations.size(), meta[4], meta[5]);
  endfunction

  // operations of the case
  function automatic int record_end(input int first, input int bytes);
    int           word;
    int           covered;
    int           length;
    logic [127:0] value;
    word = first;
    covered = 0;
    while (covered < bytes) begin
      if (word >= u_tokens.expected.size()) begin
        return -1;
      end
      value = u_tokens.expected[word];
      case (value[1:0])
        RECORD_LITERAL: begin
          length = int'(value[12:2]);
          word += literal_words(length);
        end
        RECORD_MATCH: begin
          length = int'(value[31:8]);
          word++;
        end
        default: begin
          return -1;
        end
      endcase
      if (length == 0) begin
        return -1;
      end
      covered += length;
    end
    return covered == bytes ? word : -1;
  endfunction

  function automatic void analyse();
    operation_t        operation;
    logic [BEAT_W-1:0] beat;
    bit                open_segment;
    int                current;
    int                word;

    operations.delete();
    beat_pass = new[beat_count];
    open_segment = 1'b0;
    current = 0;
    for (int i = 0; i < beat_count; i++) begin
      beat = u_stream.beats[i];
      beat_pass[i] = '0;
      if (beat[BEAT_USER]) begin
        if (!open_segment) begin
          operation.opcode = beat[3:0];
          operation.config_beat = i;
          operation.first_beat = i + 1;
          operation.stop_beat = i + 1;
          operation.bytes = 0;
          operation.bucket_bits = 10 + int'(beat[6:4]);
          operation.tag = beat[15:8];
          operation.segment_base = {beat[55:21], 5'b0};
          operation.index_base = {beat[95:61], 5'b0};
          operation.first_word = 0;
          operation.stop_word = 0;
          operations.push_back(operation);
          if (operation.opcode == lrm_pkg::OP_PASS1 || operation.opcode == lrm_pkg::OP_PASS2) begin
            open_segment = 1'b1;
            current = operations.size() - 1;
          end
        end
      end else if (open_segment) begin
        beat_pass[i] = operations[current].opcode;
        operations[current].bytes += keep_bytes(beat[143:128]);
        operations[current].stop_beat = i + 1;
        if (beat[BEAT_LAST]) begin
          open_segment = 1'b0;
        end
      end
    end

    word = 0;
    foreach (operations[i]) begin
      operations[i].first_word = word;
      if (operations[i].opcode == lrm_pkg::OP_PASS2) begin
        word = record_end(word, operations[i].bytes);
        if (word < 0) begin
          fail($sformatf("tok.hex records do not cover pass 2 segment %0d", i));
          word = u_tokens.expected.size();
        end
      end else if (operations[i].opcode == lrm_pkg::OP_STATUS) begin
        word += 2;
      end
      operations[i].stop_word = word;

      if (operations[i].opcode inside {lrm_pkg::OP_PASS1, lrm_pkg::OP_PASS2, lrm_pkg::OP_CLEAR}) begin
        u_memory.add_region(operations[i].index_base, 64'd32 << operations[i].bucket_bits, 1'b1);
      end
      if (operations[i].opcode == lrm_pkg::OP_PASS2) begin
        u_memory.add_region(operations[i].segment_base, longint'(operations[i].bytes), 1'b0);
      end

      // a pass 2 start and the functional reset at the end of a BIST run clear the status counters
      if (operations[i].opcode inside {lrm_pkg::OP_PASS2, lrm_pkg::OP_BIST}) begin
        u_tokens.clear_before[operations[i].first_word] = 1'b1;
      end
    end
    if (word != u_tokens.expected.size()) begin
      fail($sformatf("tok.hex holds %0d words, the operations account for %0d", u_tokens.expected.size(), word));
    end
  endfunction

  // playback
  function automatic void set_pacing(input string name);
    pacing = name;
    u_memory.ready_toggle = 1'b0;
    case (name)
      "steady": begin
        u_stream.gap_permille = 0;
        u_tokens.ready_mode = u_tokens.READY_MOSTLY;
        u_memory.ready_permille = 1000;
        u_memory.response_permille = 1000;
      end
      "high": begin
        u_stream.gap_permille = 0;
        u_tokens.ready_mode = u_tokens.READY_HIGH;
        u_memory.ready_permille = 1000;
        u_memory.response_permille = 1000;
      end
      "heavy": begin
        u_stream.gap_permille = 250;
        u_tokens.ready_mode = u_tokens.READY_RANDOM;
        u_tokens.ready_permille = 500;
        u_memory.ready_permille = 600;
        u_memory.response_permille = 700;
      end
      "toggle": begin
        u_stream.gap_permille = 0;
        u_tokens.ready_mode = u_tokens.READY_TOGGLE;
        u_memory.ready_toggle = 1'b1;
        u_memory.response_permille = 1000;
      end
      default: begin
        pacing = "light";
        u_stream.gap_permille = 50;
        u_tokens.ready_mode = u_tokens.READY_RANDOM;
        u_tokens.ready_permille = 900;
        u_memory.ready_permille = 900;
        u_memory.response_permille = 900;
      end
    endcase
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    bist_sel = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the stream holds the restart beat valid through the reset, so the first cycle after it offers a transfer
  task automatic reset_engine(input int restart_beat, input int restart_word);
    @(negedge clk);
    u_stream.restart = restart_beat;
    u_tokens.restart = restart_word;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic void play(input int first_beat, input int stop_beat, input int first_word, input int stop_word);
    u_stream.next = first_beat;
    u_stream.stop = stop_beat;
    u_stream.restart = first_beat;
    u_tokens.next = first_word;
    u_tokens.stop = stop_word;
    u_tokens.restart = first_word;
  endfunction

  function automatic bit traffic_done();
    return u_stream.next >= u_stream.stop && u_tokens.next >= u_tokens.stop && u_memory.outstanding() == 0 && rst_n;
  endfunction

  // progress watchdog
  longint progress_cycle;
  longint progress_mark;

  function automatic void note_progress();
    longint mark;
    mark = longint'(u_stream.next) + longint'(u_tokens.next) + u_memory.read_count + u_memory.write_count;
    if (mark != progress_mark) begin
      progress_mark = mark;
      progress_cycle = cycle;
    end
  endfunction

  function automatic void check_stall(input string what, input string waiting);
    note_progress();
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("%s stalled %s: beat %0d of %0d taken, word %0d of %0d received, %0d memory transfers open",
                     what, waiting, u_stream.next, u_stream.stop, u_tokens.next, u_tokens.stop,
                     u_memory.outstanding()));
      finish_run();
    end
  endfunction

  task automatic wait_traffic(input string what);
    progress_cycle = cycle;
    while (!traffic_done()) begin
      @(negedge clk);
      check_stall(what, "");
    end
    repeat (200) @(negedge clk);
    if (!traffic_done()) begin
      fail($sformatf("%s: the engine started memory transfers after its last record", what));
    end
  endtask

  // results
  function automatic void check_index(input int first_operation);
    int           mismatches;
    int           checked;
    logic [255:0] value;
    bit           wanted;
    mismatches = 0;
    checked = 0;
    foreach (index_lines[i]) begin
      wanted = 1'b0;
      for (int k = first_operation; k < operations.size(); k++) begin
        if (operations[k].opcode inside {lrm_pkg::OP_PASS1, lrm_pkg::OP_PASS2, lrm_pkg::OP_CLEAR}
            && index_lines[i] >= operations[k].index_base[39:5]
            && index_lines[i] < operations[k].index_base[39:5] + (35'd1 << operations[k].bucket_bits)) begin
          wanted = 1'b1;
        end
      end
      if (wanted) begin
        checked++;
        value = u_memory.peek(index_lines[i]);
        if (value !== index_data[i]) begin
          mismatches++;
          if (mismatches <= 5) begin
            fail($sformatf("index line at %h is %h, expected %h", {index_lines[i], 5'b0}, value, index_data[i]));
          end
        end
      end
    end
    if (mismatches > 5) begin
      fail($sformatf("%0d index lines differ in all", mismatches));
    end
    $display("index image: %0d lines compared, %0d differ", checked, mismatches);
  endfunction

  // records against the input
  function automatic void check_segment(input int k);
    operation_t        operation;
    logic [7:0]        data [];
    logic [BEAT_W-1:0] beat;
    logic [127:0]      value;
    logic [127:0]      part;
    int                position;
    int                word;
    int                length;
    int                offset;
    int                fill;
    bit                short_literal;

    operation = operations[k];
    data = new[operation.bytes];
    fill = 0;
    for (int i = operation.first_beat; i < operation.stop_beat; i++) begin
      beat = u_stream.beats[i];
      if (!beat[BEAT_USER]) begin
        for (int b = 0; b < keep_bytes(beat[143:128]); b++) begin
          data[fill] = beat[8*b +: 8];
          fill++;
        end
      end
    end

    position = 0;
    word = operation.first_word;
    short_literal = 1'b0;
    while (position < operation.bytes) begin
      if (word >= operation.stop_word || !u_tokens.received.exists(word)) begin
        fail($sformatf("pass 2 segment %0d: records stop at byte %0d of %0d", k, position, operation.bytes));
        return;
      end
      value = u_tokens.received[word];
      case (value[1:0])
        RECORD_LITERAL: begin
          length = int'(value[12:2]);
          if (length < 1 || length > 2045 || value[23:13] != 0 || position + length > operation.bytes) begin
            fail($sformatf("literal record at byte %0d has length %0d", position, length));
            return;
          end
          if (!u_tokens.received.exists(word + literal_words(length) - 1)) begin
            fail($sformatf("pass 2 segment %0d: a literal record at byte %0d is cut short", k, position));
            return;
          end
          if (short_literal) begin
            fail($sformatf("literal record at byte %0d follows a literal run shorter than 2045 bytes", position));
          end
          for (int i = 0; i < length; i++) begin
            if (i < 13) begin
              part = value >> (8 * (3 + i));
            end else begin
              part = u_tokens.received[word + 1 + (i - 13) / 16] >> (8 * ((i - 13) % 16));
            end
            if (part[7:0] !== data[position + i]) begin
              fail($sformatf("literal byte %0d is %h, the input has %h", position + i, part[7:0], data[position + i]));
              return;
            end
          end
          part = length < 13 ? value >> (8 * (3 + length)) : u_tokens.received[word + literal_words(length) - 1];
          if (length < 13 && part != 0
              || length > 13 && (length - 13) % 16 != 0 && part >> (8 * ((length - 13) % 16)) != 0) begin
            fail($sformatf("literal record at byte %0d is not padded with zero bytes", position));
          end
          word += literal_words(length);
          position += length;
          short_literal = length < 2045;
        end
        RECORD_MATCH: begin
          length = int'(value[31:8]);
          offset = int'(value[63:32]);
          if (length < 64 || length > 1024 || offset < 1 || offset > position || value[7:2] != 0
              || value[127:64] != 0 || position + length > operation.bytes) begin
            fail($sformatf("match record at byte %0d has length %0d offset %0d", position, length, offset));
            return;
          end
          for (int i = 0; i < length; i++) begin
            if (data[position + i] !== data[position + i - offset]) begin
              fail($sformatf("match at byte %0d offset %0d differs from the input at byte %0d",
                             position, offset, position + i));
              return;
            end
          end
          word++;
          position += length;
          short_literal = 1'b0;
        end
        default: begin
          fail($sformatf("record of kind %b at byte %0d of pass 2 segment %0d", value[1:0], position, k));
          return;
        end
      endcase
    end
    if (word != operation.stop_word) begin
      fail($sformatf("pass 2 segment %0d ends at word %0d, its records at %0d", k, word, operation.stop_word));
    end
  endfunction

  function automatic void check_bucket_reads(input string what);
    $display("%s: %0d bucket reads in pass 2, the case gives %0d", what, bucket_reads, meta[7]);
    if (bucket_reads != int'(meta[7])) begin
      fail($sformatf("%s: %0d bucket reads in pass 2, the sequential cache rule gives %0d", what, bucket_reads,
                     meta[7]));
    end
  endfunction

  function automatic void check_segments(input int first_operation);
    int count;
    count = 0;
    for (int k = first_operation; k < operations.size(); k++) begin
      if (operations[k].opcode == lrm_pkg::OP_PASS2) begin
        check_segment(k);
        count++;
      end
    end
    $display("records expanded against the input: %0d pass 2 segments", count);
  endfunction

  function automatic int last_operation(input logic [3:0] opcode, input int limit);
    int found;
    found = -1;
    for (int k = 0; k < limit && k < operations.size(); k++) begin
      if (operations[k].opcode == opcode) begin
        found = k;
      end
    end
    return found;
  endfunction

  // each pass takes LANES bytes a cycle, so a pass 1 fed without gaps must take its data beats at that rate once
  // the input buffers have filled, which the first beats do at up to one a cycle
  function automatic longint pass2_budget(input int beats);
    return longint'(beats) * 16 * (1000 + RATE_SLACK_PERMILLE) / (1000 * lrm_pkg::LANES);
  endfunction

  // pass 2 takes its data beats at the same rate, which its input shows once the delay line has filled
  function automatic void check_pass2_rate(input int k);
    int     first;
    int     beats;
    longint cycles;
    first = operations[k].first_beat + DELAY_BEATS + FILL_BEATS;
    beats = operations[k].stop_beat - 1 - first;
    if (operations[k].opcode != lrm_pkg::OP_PASS2 || beats <= 0) begin
      return;
    end
    cycles = u_stream.taken_cycle[operations[k].stop_beat - 1] - u_stream.taken_cycle[first];
    $display("pass 2 segment %0d: %0d data beats in %0d cycles from data beat %0d to its last, %0.3f cycles a beat",
             k, beats, cycles, DELAY_BEATS + FILL_BEATS, real'(cycles) / real'(beats));
    if (cycles > pass2_budget(beats)) begin
      fail($sformatf("pass 2 segment %0d took %0d data beats in %0d cycles, above %0d at %0d bytes a cycle", k,
                     beats, cycles, pass2_budget(beats), lrm_pkg::LANES));
    end
  endfunction

  // a long pass 2 at twice its budget from its first data beat ends the run at once, so that a slow engine does
  // not reach the watchdog
  always @(posedge clk) begin
    int     first;
    int     beats;
    longint elapsed;
    if (meta[8] != 0 && rst_n) begin
      foreach (operations[k]) begin
        first = operations[k].first_beat;
        beats = u_stream.next - 1 - first;
        if (operations[k].opcode == lrm_pkg::OP_PASS2 && operations[k].stop_beat - first > DELAY_BEATS + FILL_BEATS
            && beats >= 0 && u_stream.next < operations[k].stop_beat) begin
          elapsed = cycle - u_stream.taken_cycle[first];
          if (elapsed > 2 * pass2_budget(beats) + 1000) begin
            fail($sformatf("pass 2 segment %0d took %0d data beats in %0d cycles, %0.1f cycles a beat", k, beats,
                           elapsed, real'(elapsed) / real'(beats > 0 ? beats : 1)));
            finish_run();
          end
        end
      end
    end
  end

  // cycles from the start beat of the pass 1 before pass 2 segment k to the status record after it, or -1
  function automatic longint segment_cycles(input int k);
    int pass_one;
    int status;
    pass_one = last_operation(lrm_pkg::OP_PASS1, k);
    status = next_operation(lrm_pkg::OP_STATUS, k);
    if (pass_one < 0 || status < 0 || !u_tokens.received_cycle.exists(operations[status].first_word)) begin
      return -1;
    end
    return u_tokens.received_cycle[operations[status].first_word]
           - u_stream.taken_cycle[operations[pass_one].config_beat];
  endfunction

  function automatic void check_drain(input int k);
    longint cycles;
    longint drain;
    cycles = segment_cycles(k);
    if (operations[k].opcode != lrm_pkg::OP_PASS2 || cycles < 0) begin
      return;
    end
    drain = cycles - 2 * longint'(operations[k].bytes) / lrm_pkg::LANES;
    $display("pass 2 segment %0d: %0d cycles from the pass 1 start to the status record, a drain of %0d", k,
             cycles, drain);
    if (operations[k].bytes >= 262144 && drain >= DRAIN_LIMIT) begin
      fail($sformatf("pass 2 segment %0d: both passes took %0d cycles, a drain of %0d beyond 2N/LANES, not below %0d",
                     k, cycles, drain, DRAIN_LIMIT));
    end
  endfunction

  function automatic void check_full_rate();
    int     first;
    longint bytes;
    longint cycles;
    foreach (operations[k]) begin
      check_pass2_rate(k);
      check_drain(k);
      first = operations[k].first_beat + FILL_BEATS;
      if (operations[k].opcode == lrm_pkg::OP_PASS1 && operations[k].stop_beat - first > 1) begin
        bytes = 16 * longint'(operations[k].stop_beat - 1 - first);
        cycles = u_stream.taken_cycle[operations[k].stop_beat - 1] - u_stream.taken_cycle[first];
        $display("pass 1 segment %0d: %0d bytes in %0d cycles from data beat %0d to its last, %0d index writes",
                 k, bytes, cycles, FILL_BEATS, u_memory.write_count);
        $display("FIGURE pass1_repeat_rate %0.3f", real'(bytes) / real'(cycles));
        if (cycles * lrm_pkg::LANES > bytes) begin
          fail($sformatf("pass 1 segment %0d took %0d bytes in %0d cycles, below %0d bytes a cycle", k, bytes,
                         cycles, lrm_pkg::LANES));
        end
      end
    end
  endfunction

  // scenarios
  task automatic run_whole(input string what);
    running_pass = '0;
    bucket_reads = 0;
    play(0, beat_count, 0, word_count);
    wait_traffic(what);
    check_index(0);
    check_segments(0);
    check_bucket_reads(what);
    if (meta[8] != 0) begin
      check_full_rate();
    end
  endtask

  // a pass 2 whose tag had its pass 1 before another pass 1 is still matched
  function automatic void check_tag_order();
    int           pass_two;
    int           status;
    int           match_records;
    logic [127:0] value;
    pass_two = next_operation(lrm_pkg::OP_PASS2, 0);
    status = next_operation(lrm_pkg::OP_STATUS, pass_two);
    if (pass_two < 0 || status < 0 || !u_tokens.received.exists(operations[status].first_word)) begin
      fail("tag_order: no pass 2 followed by a status record");
      return;
    end
    value = u_tokens.received[operations[status].first_word];
    if (value[18] !== 1'b0) begin
      fail($sformatf("tag_order: the status record has error bit 2 set (%h), although a pass 1 of tag %0d completed",
                     value, operations[pass_two].tag));
    end
    match_records = 0;
    for (int word = operations[pass_two].first_word; word < operations[pass_two].stop_word; word++) begin
      value = u_tokens.received.exists(word) ? u_tokens.received[word] : '0;
      if (value[1:0] == RECORD_MATCH) begin
        match_records++;
      end else if (value[1:0] == RECORD_LITERAL) begin
        word += literal_words(int'(value[12:2])) - 1;
      end
    end
    $display("tag_order: %0d match records in the pass 2 of tag %0d", match_records, operations[pass_two].tag);
    if (match_records == 0) begin
      fail("tag_order: the pass 2 emits no match record, so its sketch or index was lost to the later pass 1");
    end
  endfunction

  function automatic void check_case(input string name);
    if (name == "tag_order") begin
      check_tag_order();
    end
  endfunction

  // several cases in one run, with a reset at the minimum length between them
  task automatic scenario_cases(input string default_pacing);
    string names [$];
    int    first;
    first = 0;
    for (int i = 0; i <= case_name.len(); i++) begin
      if (i == case_name.len() || case_name[i] == ",") begin
        if (i > first) begin
          names.push_back(case_name.substr(first, i - 1));
        end
        first = i + 1;
      end
    end

    foreach (names[k]) begin
      if (k == 0) begin
        load_case(names[k]);
        scenario_plain(names[k], default_pacing);
        check_case(names[k]);
      end else begin
        play(0, 0, 0, 0);
        load_case(names[k]);
        set_pacing(meta[8] != 0 ? "steady" : run_pacing);
        @(negedge clk);
        rst_n = 1'b0;
        play(0, beat_count, 0, word_count);
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        run_whole(names[k]);
        check_case(names[k]);
      end
    end
  endtask

  task automatic scenario_workload();
    int     pass_two;
    int     pass_one;
    longint first;
    longint last;
    longint drain;
    set_pacing("steady");
    power_up();
    run_whole("workload");

    pass_two = -1;
    foreach (operations[k]) begin
      if (operations[k].opcode == lrm_pkg::OP_PASS2
          && (pass_two < 0 || operations[k].bytes > operations[pass_two].bytes)) begin
        pass_two = k;
      end
    end
    pass_one = last_operation(lrm_pkg::OP_PASS1, pass_two);
    if (pass_two < 0 || pass_one < 0) begin
      fail("the workload has no pass 1 and pass 2");
      return;
    end
    first = u_stream.taken_cycle[operations[pass_one].first_beat];
    last = u_tokens.received_cycle[operations[pass_two].stop_word - 1];
    drain = last - first - 2 * longint'(operations[pass_two].bytes) / lrm_pkg::LANES;
    $display("FIGURE segment_bytes %0d", operations[pass_two].bytes);
    $display("FIGURE segment_cycles %0d", last - first);
    $display("FIGURE drain_cycles %0d", drain);
    $display("FIGURE lanes %0d", lrm_pkg::LANES);
    if (operations[pass_two].bytes >= 262144 && drain >= DRAIN_LIMIT) begin
      fail($sformatf("both passes took %0d cycles, a drain of %0d cycles beyond 2N/LANES, not below %0d", last - first,
                     drain, DRAIN_LIMIT));
    end
  endtask

  task automatic scenario_plain(input string name, input string default_pacing);
    if (!$value$plusargs("ready=%s", run_pacing)) begin
      run_pacing = default_pacing;
    end
    set_pacing(meta[8] != 0 ? "steady" : run_pacing);
    power_up();
    run_whole(name);
  endtask

  // shortest and longest latency
  task automatic scenario_two_latencies(input string name);
    int shortest;
    int longest;
    shortest = u_memory.latency_min;
    longest = u_memory.latency_max;
    set_pacing("light");
    u_memory.latency_max = shortest;
    power_up();
    run_whole({name, " at the shortest latency"});

    reset_engine(0, 0);
    u_memory.clear();
    void'(u_memory.load({folder, "dram.hex"}));
    u_memory.latency_min = longest;
    u_memory.latency_max = longest;
    run_whole({name, " at the longest latency"});
  endtask

  function automatic int first_operation_from(input int beat);
    foreach (operations[k]) begin
      if (operations[k].config_beat >= beat) begin
        return k;
      end
    end
    return operations.size();
  endfunction

  function automatic int next_operation(input logic [3:0] opcode, input int from);
    for (int k = from; k < operations.size(); k++) begin
      if (operations[k].opcode == opcode) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic wait_beat(input int beat);
    progress_cycle = cycle;
    while (u_stream.next < beat) begin
      @(negedge clk);
      check_stall("input", $sformatf("before beat %0d", beat));
    end
  endtask

  // resets in the first part
  task automatic scenario_reset();
    logic [31:0] split [2];
    int          second_beat;
    int          second_word;
    int          second;
    int          pass_one;
    int          pass_two;
    int          cut;
    string       where;

    $readmemh({folder, "split.hex"}, split);
    second_beat = int'(split[0]);
    second_word = int'(split[1]);
    second = first_operation_from(second_beat);
    pass_one = next_operation(lrm_pkg::OP_PASS1, 0);
    pass_two = next_operation(lrm_pkg::OP_PASS2, 0);
    if (second_beat <= 0 || second_beat >= beat_count || second_word > word_count || pass_one < 0 || pass_two < 0
        || pass_two >= second || operations[second].first_word != second_word) begin
      fail($sformatf("split.hex (%0d, %0d) does not divide the case into two parts", second_beat, second_word));
      finish_run();
    end

    set_pacing("light");
    power_up();
    for (int attempt = 0; attempt < 3; attempt++) begin
      play(0, second_beat, 0, second_word);
      case (attempt)
        0: begin
          where = "pass 1";
          cut = random_range(RANDOM_SCENARIO, operations[pass_one].first_beat, operations[pass_one].stop_beat - 1);
          wait_beat(cut);
        end
        1: begin
          where = "pass 2";
          cut = random_range(RANDOM_SCENARIO, operations[pass_two].first_beat, operations[pass_two].stop_beat - 1);
          wait_beat(cut);
          while (u_memory.outstanding() == 0 && u_stream.next < second_beat) begin
            @(negedge clk);
            check_stall("first part", "before a memory transfer");
          end
        end
        default: begin
          where = "a random cycle";
          repeat (random_range(RANDOM_SCENARIO, 1, 3000)) @(negedge clk);
        end
      endcase
      $display("reset in %s at cycle %0d, beat %0d, word %0d, %0d memory transfers open",
               where, cycle, u_stream.next, u_tokens.next, u_memory.outstanding());
      u_stream.stop = beat_count;
      u_tokens.stop = word_count;
      reset_engine(second_beat, second_word);
      wait_traffic({"second part after a reset in ", where});
      check_index(second);
      check_segments(second);
    end
    $display("bucket reads in pass 2 not compared, because the count of the case holds only without a reset");
  endtask

  task automatic scenario_errors();
    logic [31:0] line [1];
    $readmemh({folder, "fail.hex"}, line);
    u_memory.error_lines[35'(line[0])] = 1'b1;
    set_pacing("light");
    power_up();
    run_whole("errors");
    if (u_memory.error_count == 0) begin
      fail($sformatf("no read of the failing line %h was made", line[0]));
    end
  endtask

  // flag index of a fault path
  function automatic string squeeze(input string text);
    string out;
    out = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "0" && text[i] <= "9")) begin
        out = {out, text.substr(i, i)};
      end
    end
    return out;
  endfunction

  function automatic int fault_index(input string path);
    string key;
    key = squeeze(path);
    for (int k = 0; k < 16; k++) begin
      if (k < 8 && key == squeeze($sformatf("u_hist.g_row[%0d].u_row_ram", k))) return k;
      if (k < 8 && key == squeeze($sformatf("u_index.g_wcb[%0d].u_wcb_ram", k))) return 8 + k;
      if (key == squeeze($sformatf("u_index.g_bucket[%0d].u_bucket_ram", k))) return 16 + k;
      if (k < 4 && key == squeeze($sformatf("u_verify.g_pool[%0d].u_pool_ram", k))) return 32 + k;
      if (k < 4 && key == squeeze($sformatf("u_verify.g_dline[%0d].u_dline_ram", k))) return 36 + k;
      if (k < 2 && key == squeeze($sformatf("u_resolve.g_fifo[%0d].u_fifo_ram", k))) return 40 + k;
    end
    return -2;
  endfunction

  // run from the test pins
  task automatic pin_run(input int faulty);
    longint start;
    while (sweep_watch) begin
      @(negedge clk);
    end
    bist_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (bist_done !== 1'b0) begin
      fail($sformatf("bist_done is %b before the first run", bist_done));
    end
    bist_start = 1'b1;
    start = cycle;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > BIST_LIMIT) begin
        fail($sformatf("the BIST run from the pins took more than %0d cycles", BIST_LIMIT));
        finish_run();
      end
    end
    $display("BIST run from the pins: %0d cycles", cycle - start);

    // the run ends with a functional reset
    u_tokens.match_bytes = '0;
    if (bist_pass !== (faulty < 0)) begin
      fail($sformatf("bist_pass is %b after a run with %s", bist_pass, faulty < 0 ? "no fault" : "a fault"));
    end
    for (int k = 0; k < MACROS; k++) begin
      bist_sel = 6'(k);
      repeat (4) @(negedge clk);
      if (bist_flag !== (k == faulty)) begin
        fail($sformatf("bist_flag of macro %0d is %b", k, bist_flag));
      end
    end
    bist_start = 1'b0;
    bist_sel = '0;
    bist_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_memory_idle(input int quiet);
    int     still;
    longint limit;
    still = 0;
    limit = cycle + 40000;
    while (still < quiet) begin
      @(negedge clk);
      still = u_memory.outstanding() == 0 ? still + 1 : 0;
      if (cycle > limit) begin
        fail("memory transfers never stopped after the input paused");
        finish_run();
      end
    end
  endtask

  // pin run inside a segment
  task automatic scenario_bist();
    int     bist;
    int     pass_one;
    int     pass_two;
    int     status;
    int     middle;
    longint length;

    bist = next_operation(lrm_pkg::OP_BIST, 0);
    pass_one = next_operation(lrm_pkg::OP_PASS1, bist);
    pass_two = next_operation(lrm_pkg::OP_PASS2, bist);
    status = next_operation(lrm_pkg::OP_STATUS, bist);
    if (bist < 0 || pass_one < 0 || pass_two < 0 || status < 0) begin
      fail("the bist case has no BIST beat followed by a status request and a segment");
      finish_run();
    end

    set_pacing("light");
    power_up();
    middle = (operations[pass_two].first_beat + operations[pass_two].stop_beat) / 2;
    play(operations[pass_one].config_beat, middle, 0, 0);
    u_tokens.discard = 1'b1;
    wait_beat(middle);
    wait_memory_idle(300);
    pin_run(-1);
    u_tokens.discard = 1'b0;

    // the pin run leaves bist done and pass set where the case expects a fresh engine
    for (int k = 0; k < bist; k++) begin
      if (operations[k].opcode == lrm_pkg::OP_STATUS) begin
        u_tokens.mask[operations[k].first_word][4:3] = 2'b00;
      end
    end
    run_whole("bist case after a pin run");

    length = u_tokens.received_cycle[operations[status].first_word]
             - u_stream.taken_cycle[operations[bist].config_beat];
    $display("BIST run from a configuration beat to its status record: %0d cycles", length);
    if (length > BIST_LIMIT) begin
      fail($sformatf("the BIST run from a configuration beat took %0d cycles", length));
    end
  endtask

  // one pass 1 and pass 2 with every ready high, judged by the full rate and the drain of the segment
  task automatic scenario_repeat();
    int pass_two;
    set_pacing("steady");
    u_tokens.ready_mode = u_tokens.READY_HIGH;
    power_up();
    run_whole(case_name);

    pass_two = next_operation(lrm_pkg::OP_PASS2, 0);
    if (pass_two < 0 || segment_cycles(pass_two) < 0) begin
      fail($sformatf("case %s has no pass 1 and pass 2 followed by a status request", case_name));
      return;
    end
    $display("FIGURE repeat_segment_bytes %0d", operations[pass_two].bytes);
    $display("FIGURE repeat_segment_cycles %0d", segment_cycles(pass_two));
  endtask

  // hold the last word of the beat before a BIST run, and check that it still goes out
  task automatic hold_word(input int word);
    u_tokens.hold_word = word;
    u_tokens.hold_length = HOLD_CYCLES;
    u_tokens.hold_start = -1;
    progress_cycle = cycle;
    while (u_tokens.hold_start < 0) begin
      @(negedge clk);
      check_stall("token hold", $sformatf("before word %0d", word));
    end
    $display("token word %0d held from cycle %0d", word, u_tokens.hold_start);
  endtask

  task automatic release_word();
    int word;
    word = u_tokens.hold_word;
    progress_cycle = cycle;
    while (u_tokens.next <= word) begin
      @(negedge clk);
      check_stall("token hold", $sformatf("for word %0d", word));
    end
    u_tokens.hold_word = -1;
    if (u_tokens.received_cycle[word] - u_tokens.hold_start < HOLD_CYCLES) begin
      fail($sformatf("token word %0d was taken %0d cycles after it showed, with tok_ready low for %0d", word,
                     u_tokens.received_cycle[word] - u_tokens.hold_start, HOLD_CYCLES));
    end
  endtask

  task automatic scenario_token_hold();
    int     runs [$];
    int     last_run;
    longint start;

    foreach (operations[k]) begin
      if (operations[k].opcode == lrm_pkg::OP_BIST && k > 0) begin
        runs.push_back(k);
      end
    end
    if (runs.size() == 0) begin
      fail("the token_hold case needs a BIST beat after earlier records");
      finish_run();
    end
    last_run = runs.pop_back();

    set_pacing("steady");
    u_tokens.ready_mode = u_tokens.READY_HIGH;
    power_up();

    // BIST configuration beats
    running_pass = '0;
    bucket_reads = 0;
    play(0, operations[last_run].config_beat, 0, word_count);
    foreach (runs[i]) begin
      hold_word(operations[runs[i] - 1].stop_word - 1);
      release_word();
    end

    // run from the test pins, with the last word of the pass 2 before it held
    hold_word(operations[last_run - 1].stop_word - 1);
    wait_beat(operations[last_run].config_beat);
    wait_memory_idle(50);
    bist_mode = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b1;
    release_word();
    start = cycle;
    while (bist_done !== 1'b0) begin
      @(negedge clk);
      if (cycle - start > BIST_LIMIT) begin
        fail("the BIST run from the pins never started");
        finish_run();
      end
    end
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > BIST_LIMIT) begin
        fail($sformatf("the BIST run from the pins took more than %0d cycles", BIST_LIMIT));
        finish_run();
      end
    end
    if (bist_pass !== 1'b1) begin
      fail($sformatf("bist_pass is %b after the run from the pins", bist_pass));
    end
    bist_start = 1'b0;
    bist_mode = 1'b0;
    repeat (4) @(negedge clk);

    // the run stands for the beat that the case gives, and the records go on after it
    u_stream.next = operations[last_run].config_beat + 1;
    u_stream.stop = beat_count;
    wait_traffic("token_hold");
    check_index(0);
    check_segments(0);
    check_bucket_reads("token_hold");
  endtask

  // a second pin start soon after a run, with the engine empty and tok_ready high, is held by no word
  localparam int DONE_CYCLE = 2570;
  localparam int READY_CYCLE = 2827;

  task automatic restart_run(input int second);
    int step;
    int first_done;
    int done_at;
    int ready_at;

    play(0, 0, 0, 0);
    power_up();
    while (sweep_watch) begin
      @(negedge clk);
    end
    bist_mode = 1'b1;
    repeat (4) @(negedge clk);

    // step counts rising edges from the one that first samples bist_start, which is step 1, so cycle n of the
    // second run is step second + n - 1
    first_done = -1;
    done_at = -1;
    ready_at = -1;
    bist_start = 1'b1;
    for (step = 1; step <= second + READY_CYCLE + 200; step++) begin
      @(negedge clk);
      bist_start = step == second - 1;
      if (first_done < 0 && bist_done === 1'b1) begin
        first_done = step;
      end
      if (step > second + 2 && done_at < 0 && bist_done === 1'b1) begin
        done_at = step;
      end
      if (step > second && ready_at < 0 && s_axis_tready === 1'b1) begin
        ready_at = step;
      end
    end

    $display("pin start at cycle 1 and again at cycle %0d: bist_done at %0d and %0d, s_axis_tready at %0d",
             second, first_done, done_at, ready_at);
    if (first_done != DONE_CYCLE) begin
      fail($sformatf("the first run raised bist_done at cycle %0d, not %0d", first_done, DONE_CYCLE));
    end
    if (done_at != second + DONE_CYCLE - 1 || ready_at != second + READY_CYCLE - 1) begin
      fail($sformatf("a start sampled at cycle %0d gave bist_done at %0d and s_axis_tready at %0d, not %0d and %0d",
                     second, done_at, ready_at, second + DONE_CYCLE - 1, second + READY_CYCLE - 1));
    end
    if (bist_pass !== 1'b1) begin
      fail($sformatf("bist_pass is %b after the second run", bist_pass));
    end
    bist_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic scenario_bist_restart();
    set_pacing("high");
    restart_run(2571);
    restart_run(2572);
    restart_run(2575);
  endtask

  // one stuck macro bit
  task automatic scenario_bist_fault();
    string        path;
    int           faulty;
    int           first;
    int           word;
    logic [127:0] status;
    if (!$value$plusargs("ram_fault=%s", path)) begin
      fail("bist_fault needs +ram_fault=PATH");
      finish_run();
    end
    faulty = fault_index(path);
    if (faulty < 0) begin
      fail($sformatf("+ram_fault=%s names no macro", path));
      finish_run();
    end
    $display("stuck bit planted in macro %0d (%s)", faulty, path);

    set_pacing("steady");
    u_tokens.ready_mode = u_tokens.READY_HIGH;
    power_up();
    pin_run(faulty);

    status = 128'h0b;
    status[64 + faulty] = 1'b1;
    first = u_stream.append(128'(lrm_pkg::OP_BIST), 1'b1, 1'b0, '1);
    void'(u_stream.append(128'(lrm_pkg::OP_STATUS), 1'b1, 1'b0, '1));
    word = u_tokens.append(status, '1);
    void'(u_tokens.append('0, '1));
    play(first, first + 2, word, word + 2);
    wait_traffic("configuration-beat BIST run");
  endtask

  initial begin
    string tests [$];
    int    first;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    random_seed(seed);

    // several tests in one run, each from its own power-up
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        if (i > first) begin
          tests.push_back(test.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
    foreach (tests[k]) begin
      if (tests.size() > 1 || !$value$plusargs("case=%s", case_name)) begin
        case_name = tests[k];
      end
      $display("run %s on case %s, seed %0d, %0d lanes", tests[k], case_name, seed, lrm_pkg::LANES);
      deadline = cycle + 64'd400000;
      run_test(tests[k]);
    end

    finish_run();
  end

  task automatic run_test(input string test);
    hold_cycles = 0;
    u_tokens.discard = 1'b0;
    u_tokens.hold_word = -1;
    case (test)
      "workload": begin
        load_case(case_name);
        scenario_workload();
      end
      "latency": begin
        load_case(case_name);
        scenario_plain(test, "heavy");
      end
      "reset": begin
        load_case(case_name);
        scenario_reset();
      end
      "errors": begin
        load_case(case_name);
        scenario_errors();
      end
      "bist": begin
        load_case(case_name);
        scenario_bist();
      end
      "bist_fault": begin
        scenario_bist_fault();
      end
      "bist_restart": begin
        scenario_bist_restart();
      end
      "queue_arrival": begin
        load_case(case_name);
        scenario_plain(test, "high");
      end
      "horizon_pop": begin
        load_case(case_name);
        scenario_plain(test, "heavy");
      end
      "review_edit": begin
        load_case(case_name);
        scenario_two_latencies(test);
      end
      "ready_toggle": begin
        if (case_name == test) begin
          case_name = "review_spans";
        end
        load_case(case_name);
        scenario_plain(test, "toggle");
      end
      "review_runs": begin
        if (case_name == test) begin
          case_name = "review_runs,review_tracks,review_lookup,review_trim,review_cover,review_cluster";
        end
        hold_cycles = 3000;
        scenario_cases("light");
      end
      "review", "review_far", "review_tags", "review_start", "review_spans": begin
        scenario_cases("light");
      end
      "tag_order": begin
        scenario_cases("light");
      end
      "token_hold": begin
        load_case(case_name);
        scenario_token_hold();
      end
      "repeat": begin
        load_case(case_name);
        scenario_repeat();
      end
      "repeat_rate": begin
        // the short periods of pass 2 miss full rate, so they run apart (make repeat-rate)
        if (case_name == test) begin
          case_name = "repeat_pair";
        end
        scenario_cases("steady");
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
  endtask

endmodule
