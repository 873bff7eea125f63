`timescale 1ns/1ps

module xprop_tb;

  localparam int HALF_BYTES = 2048;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_FROM = 4;
  localparam int LIMIT = 30000;
  localparam int DRAM_LATENCY = 40;
  localparam logic [39:0] SEGMENT_BASE = 40'h00_0001_0000;
  localparam logic [39:0] INDEX_BASE = 40'h00_0010_0000;

  `include "lrm_top_signals.svh"

  lrm_top dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.3545 clk = ~clk;
  end

  // control outputs, and the payload of every valid transfer
  logic watching;
  int   unknown_count;
  int   cycle;

  function automatic void report_unknown(input string what);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("cycle %0d: %s is unknown", cycle, what);
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready");
      if ($isunknown(m_axi_awvalid)) report_unknown("m_axi_awvalid");
      if ($isunknown(m_axi_wvalid)) report_unknown("m_axi_wvalid");
      if ($isunknown(m_axi_bready)) report_unknown("m_axi_bready");
      if ($isunknown(m_axi_arvalid)) report_unknown("m_axi_arvalid");
      if ($isunknown(m_axi_rready)) report_unknown("m_axi_rready");
      if ($isunknown(tok_valid)) report_unknown("tok_valid");
      if ($isunknown(bist_done)) report_unknown("bist_done");
      if ($isunknown(bist_pass)) report_unknown("bist_pass");
      if ($isunknown(bist_flag)) report_unknown("bist_flag");
      if ($isunknown({m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst})) report_unknown("m_axi_aw fixed fields");
      if ($isunknown({m_axi_wstrb, m_axi_wlast})) report_unknown("m_axi_wstrb or m_axi_wlast");
      if ($isunknown({m_axi_arlen, m_axi_arsize, m_axi_arburst})) report_unknown("m_axi_ar fixed fields");
      if (m_axi_awvalid === 1'b1 && $isunknown(m_axi_awaddr)) report_unknown("m_axi_awaddr while valid");
      if (m_axi_wvalid === 1'b1 && $isunknown(m_axi_wdata)) report_unknown("m_axi_wdata while valid");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr})) report_unknown("m_axi_arid or m_axi_araddr while valid");
      if (tok_valid === 1'b1 && $isunknown(tok_data)) report_unknown("tok_data while valid");
    end
  end

  // DRAM with a fixed latency, in order, starting from zeros
  logic [255:0] dram [longint];
  logic [39:0]  write_address [$];
  logic [3:0]   write_id [$];
  logic [255:0] write_data [$];
  logic [3:0]   response_id [$];
  int           response_due [$];
  logic [39:0]  read_address [$];
  logic [3:0]   read_id [$];
  int           read_due [$];
  logic [255:0] read_line;

  always @(posedge clk) begin
    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      write_address.push_back(m_axi_awaddr);
      write_id.push_back(m_axi_awid);
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      write_data.push_back(m_axi_wdata);
    end
    while (write_address.size() > 0 && write_data.size() > 0) begin
      dram[longint'(write_address.pop_front() >> 5)] = write_data.pop_front();
      response_id.push_back(write_id.pop_front());
      response_due.push_back(cycle + DRAM_LATENCY);
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      read_address.push_back(m_axi_araddr);
      read_id.push_back(m_axi_arid);
      read_due.push_back(cycle + DRAM_LATENCY);
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      void'(response_id.pop_front());
      void'(response_due.pop_front());
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      void'(read_address.pop_front());
      void'(read_id.pop_front());
      void'(read_due.pop_front());
    end
  end

  always @(negedge clk) begin
    m_axi_bvalid = (response_due.size() > 0) && (response_due[0] <= cycle);
    m_axi_bid = m_axi_bvalid ? response_id[0] : '0;
    m_axi_rvalid = (read_due.size() > 0) && (read_due[0] <= cycle);
    m_axi_rid = m_axi_rvalid ? read_id[0] : '0;
    m_axi_rlast = m_axi_rvalid;
    read_line = '0;
    if (m_axi_rvalid && dram.exists(longint'(read_address[0] >> 5))) begin
      read_line = dram[longint'(read_address[0] >> 5)];
    end
    m_axi_rdata = read_line;
    tok_ready = ($urandom_range(3) != 0);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stream beats
  logic [7:0] segment [2 * HALF_BYTES];
  int status_records;
  int literal_records;
  int match_records;
  int words_left;
  logic [255:0] segment_line;

  task automatic send(input logic user, input logic [127:0] data, input logic last);
    @(negedge clk);
    s_axis_tuser = user;
    s_axis_tdata = data;
    s_axis_tkeep = '1;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] configuration(input logic [3:0] opcode);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = opcode;
    beat[15:8] = 8'h5a;
    beat[55:16] = SEGMENT_BASE;
    beat[95:56] = INDEX_BASE;
    return beat;
  endfunction

  task automatic send_segment(input logic [3:0] opcode);
    logic [127:0] beat;
    send(1'b1, configuration(opcode), 1'b0);
    for (int first = 0; first < 2 * HALF_BYTES; first += 16) begin
      for (int i = 0; i < 16; i++) begin
        beat[8*i +: 8] = segment[first + i];
      end
      send(1'b0, beat, first + 16 == 2 * HALF_BYTES);
    end
  endtask

  // record framing, to count what came out
  always @(posedge clk) begin
    if (tok_valid === 1'b1 && tok_ready) begin
      if (words_left > 0) begin
        words_left--;
      end else if (tok_data[1:0] == 2'b11) begin
        status_records++;
        words_left = 1;
      end else if (tok_data[1:0] == 2'b10) begin
        match_records++;
      end else if (tok_data[1:0] == 2'b01) begin
        literal_records++;
        words_left = (int'(tok_data[12:2]) + 2) / 16;
      end
    end
  end

  initial begin
    quiet_inputs();
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    watching = 1'b0;
    unknown_count = 0;
    cycle = 0;
    status_records = 0;
    literal_records = 0;
    match_records = 0;
    words_left = 0;

    // the second half repeats the first
    for (int i = 0; i < HALF_BYTES; i++) begin
      segment[i] = 8'($urandom);
      segment[HALF_BYTES + i] = segment[i];
    end
    for (int i = 0; i < 2 * HALF_BYTES; i += 32) begin
      for (int j = 0; j < 32; j++) begin
        segment_line[8*j +: 8] = segment[i + j];
      end
      dram[longint'((SEGMENT_BASE + i) >> 5)] = segment_line;
    end

    // reset from an unknown state
    @(negedge clk);
    $display("before reset: tok_valid %b, s_axis_tready %b, m_axi_awvalid %b, bist_done %b", tok_valid, s_axis_tready,
             m_axi_awvalid, bist_done);
    rst_n = 1'b0;
    repeat (WATCH_FROM) @(negedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - WATCH_FROM) @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        send(1'b1, configuration(4'd3), 1'b0);
        send_segment(4'd1);
        send_segment(4'd2);
        send(1'b1, configuration(4'd3), 1'b0);
        wait (status_records == 2 && words_left == 0);
        repeat (20) @(negedge clk);
      end
      begin
        wait (cycle == LIMIT);
        $error("XPROP FAIL: no second status record after %0d cycles", LIMIT);
      end
    join_any
    disable fork;

    $display("cycles %0d, status records %0d, literal records %0d, match records %0d", cycle, status_records,
             literal_records, match_records);
    if (unknown_count != 0) begin
      $error("XPROP FAIL: %0d unknown control outputs", unknown_count);
    end else if (status_records == 2) begin
      $display("XPROP PASS: no control output unknown from cycle %0d of reset on", WATCH_FROM);
    end
    $finish;
  end

endmodule
