module lrm_index (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic [4:0] cfg_bucket_bits,
  input  logic [7:0] cfg_tag,
  input  logic [39:0] cfg_idx_base,
  input  logic seg_start,
  input  logic sweep_active,
  input  logic [7:0] sweep_addr,
  input  logic clear_req,
  output logic clear_done,
  output logic p1_done,
  output logic err_dram,
  input  logic ha_valid,
  input  logic [31:0] ha_pos,
  input  logic [63:0] ha_hash,
  input  logic [7:0] ha_count,
  output logic ha_ready,
  input  logic [31:0] ha_frontier,
  input  logic ha_end,
  output logic res_valid,
  output logic [31:0] res_pos,
  output logic [31:0] res_cand,
  output logic res_hit,
  input  logic res_ready,
  output logic [31:0] res_frontier,
  output logic res_end,
  output logic [31:0] cnt_anchors,
  output logic rd_req_valid,
  output logic [2:0] rd_req_id,
  output logic [39:0] rd_req_addr,
  input  logic rd_req_ready,
  input  logic rd_rsp_valid,
  input  logic [2:0] rd_rsp_id,
  input  logic [255:0] rd_rsp_data,
  input  logic rd_rsp_err,
  output logic rd_rsp_ready,
  output logic wr_req_valid,
  output logic [39:0] wr_req_addr,
  output logic [255:0] wr_req_data,
  input  logic wr_req_ready,
  input  logic wr_rsp_valid,
  input  logic wr_rsp_err,
  input  logic bist_rst,
  input  logic bist_active_wcb,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd_wcb,
  input  logic bist_active_bucket,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd_bucket,
  output logic [7:0] bist_fail_wcb,
  output logic [15:0] bist_fail_bucket
);

  import lrm_pkg::*;

  // the reorder queue and the write-out queues cover one anchor every 256/LANES cycles at 300 cycles of latency
  localparam int ORDER_DEPTH = 1 << $clog2(2 * LANES);

  // configuration is static during a pass, so it is taken from local registers; the successor of the upper half
  // follows a cycle later, still ahead of the first clear write
  logic        pass_one;
  logic        pass_two;
  logic [16:0] bucket_mask;
  logic [16:0] base_low;
  logic [17:0] base_high;
  logic [17:0] base_next;
  logic [16:0] anchor_bucket;
  logic [23:0] anchor_check;

  always_ff @(posedge clk) begin
    pass_one <= (cfg_pass == PASS_ONE);
    pass_two <= (cfg_pass == PASS_TWO);
    for (int k = 0; k < 17; k++) begin
      bucket_mask[k] <= (k < cfg_bucket_bits);
    end
    base_low <= cfg_idx_base[21:5];
    base_high <= cfg_idx_base[39:22];
    base_next <= base_high + 18'd1;
  end

  assign anchor_bucket = ha_hash[24:8] & bucket_mask;
  assign anchor_check = ha_hash[63:40];

  // bucket line register, shared by both passes
  logic         line_valid;
  logic [255:0] line_data;
  logic [3:0]   line_kept;
  logic         line_take;
  logic         line_take_one;
  logic         line_take_two;
  logic         line_clk;

  assign rd_rsp_ready = ~line_valid | line_take;
  assign line_take = pass_two ? line_take_two : line_take_one;

  lrm_clock_gate u_line_gate (
    .clk(clk),
    .enable(rd_rsp_valid & rd_rsp_ready),
    .test_enable(test_en),
    .gated_clk(line_clk)
  );

  // entries of this segment are marked as the line arrives
  always_ff @(posedge line_clk) begin
    line_data <= rd_rsp_data;
    for (int j = 0; j < 4; j++) begin
      line_kept[j] <= ~rd_rsp_err & (rd_rsp_data[64*j+32 +: 8] == cfg_tag) & (|rd_rsp_data[64*j +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (rd_rsp_valid & rd_rsp_ready) begin
      line_valid <= 1'b1;
    end else if (line_take) begin
      line_valid <= 1'b0;
    end
  end

  // pass 2 look-up
  logic              lookup_ready;
  logic [15:0]       lookup_ce;
  logic [15:0]       lookup_we;
  logic [7:0]        lookup_addr;
  logic [63:0]       lookup_wd;
  logic [15:0][63:0] bucket_rd;
  logic              lookup_rreq_valid;
  logic [1:0]        lookup_capture_bank;
  logic [3:0][63:0]  capture_entry;
  logic [39:0]       lookup_rreq_addr;

  lrm_index_lookup #(.DEPTH(ORDER_DEPTH)) u_lookup (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .active(pass_two),
    .seg_start(seg_start),
    .base_low(base_low),
    .base_high(base_high),
    .base_next(base_next),
    .anchor_valid(ha_valid),
    .anchor_pos(ha_pos),
    .anchor_check(anchor_check),
    .anchor_bucket(anchor_bucket),
    .anchor_count(ha_count),
    .anchor_ready(lookup_ready),
    .anchor_frontier(ha_frontier),
    .anchor_end(ha_end),
    .res_valid(res_valid),
    .res_pos(res_pos),
    .res_cand(res_cand),
    .res_hit(res_hit),
    .res_ready(res_ready),
    .res_frontier(res_frontier),
    .res_end(res_end),
    .ram_ce(lookup_ce),
    .ram_we(lookup_we),
    .ram_addr(lookup_addr),
    .ram_wd(lookup_wd),
    .capture_bank(lookup_capture_bank),
    .capture_entry(capture_entry),
    .rreq_valid(lookup_rreq_valid),
    .rreq_addr(lookup_rreq_addr),
    .rreq_ready(rd_req_ready & pass_two),
    .rsp_valid(line_valid & pass_two),
    .rsp_data(line_data),
    .rsp_kept(line_kept),
    .rsp_take(line_take_two)
  );

  // pass 1 write-combining inserts
  logic              insert_ready;
  logic [7:0]        insert_wcb_ce;
  logic [7:0]        insert_wcb_we;
  logic [1:0][7:0]   insert_wcb_addr;
  logic [3:0][63:0]  insert_wcb_wd;
  logic [7:0][63:0]  wcb_rd;
  logic [15:0]       insert_stage_ce;
  logic [15:0]       insert_stage_we;
  logic [7:0]        insert_stage_addr;
  logic [3:0][63:0]  insert_stage_wd;
  logic              insert_stage_writing;
  logic              push_valid;
  logic [16:0]       push_bucket;
  logic              push_slot;
  logic              push_wait;
  logic              push_flush;
  logic              push_full;
  logic              writeout_quiet;
  logic              insert_wcb_writing;
  logic              wcb_request;
  logic              wcb_write;
  logic [8:0]        wcb_line;
  logic              wcb_grant;
  logic              zero_event;
  logic [8:0]        zero_line;
  logic              zero_slot;
  logic              flush_done;
  logic              stage_request;
  logic              stage_write;
  logic [8:0]        stage_line;
  logic              stage_slot;
  logic              stage_grant;

  lrm_index_insert u_insert (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .active(pass_one),
    .seg_start(seg_start),
    .anchor_valid(ha_valid),
    .anchor_pos(ha_pos),
    .anchor_check(anchor_check),
    .anchor_bucket(anchor_bucket),
    .anchor_ready(insert_ready),
    .anchor_end(ha_end),
    .wcb_ce(insert_wcb_ce),
    .wcb_we(insert_wcb_we),
    .wcb_addr(insert_wcb_addr),
    .wcb_wd(insert_wcb_wd),
    .wcb_rd(wcb_rd),
    .stage_ce(insert_stage_ce),
    .stage_we(insert_stage_we),
    .stage_addr(insert_stage_addr),
    .stage_wd(insert_stage_wd),
    .stage_rd(bucket_rd),
    .stage_other(stage_grant),
    .stage_writing(insert_stage_writing),
    .wcb_writing(insert_wcb_writing),
    .wcb_other(wcb_grant),
    .wcb_other_bank(wcb_line[0]),
    .push_valid(push_valid),
    .push_bucket(push_bucket),
    .push_slot(push_slot),
    .push_wait(push_wait),
    .push_flush(push_flush),
    .push_full(push_full),
    .writeout_quiet(writeout_quiet),
    .zero_event(zero_event),
    .zero_line(zero_line),
    .zero_slot(zero_slot),
    .flush_done(flush_done)
  );

  // pass 1 write-outs and the index clear
  logic        writeout_rreq_valid;
  logic [39:0] writeout_rreq_addr;
  logic        writeout_idle;
  logic        writeout_capture;
  logic        writeout_capture_wcb;
  logic [1:0]  writeout_capture_bank;

  assign stage_grant = stage_request & ~insert_stage_writing;
  // the flush walk never writes in a cycle of an insert write, so that both banks can share the write data
  assign wcb_grant = wcb_request & ~insert_wcb_writing;

  lrm_index_writeout #(.DEPTH(ORDER_DEPTH)) u_writeout (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .seg_start(seg_start),
    .base_low(base_low),
    .base_high(base_high),
    .base_next(base_next),
    .bucket_mask(bucket_mask),
    .cfg_tag(cfg_tag),
    .push_valid(push_valid),
    .push_bucket(push_bucket),
    .push_slot(push_slot),
    .push_wait(push_wait),
    .push_flush(push_flush),
    .push_full(push_full),
    .quiet(writeout_quiet),
    .rreq_valid(writeout_rreq_valid),
    .rreq_addr(writeout_rreq_addr),
    .rreq_ready(rd_req_ready & ~pass_two),
    .rsp_valid(line_valid & ~pass_two),
    .rsp_data(line_data),
    .rsp_kept(line_kept),
    .rsp_take(line_take_one),
    .stage_request(stage_request),
    .stage_write(stage_write),
    .stage_line(stage_line),
    .stage_slot(stage_slot),
    .stage_grant(stage_grant),
    .wcb_request(wcb_request),
    .wcb_write(wcb_write),
    .wcb_line(wcb_line),
    .wcb_grant(wcb_grant),
    .capture(writeout_capture),
    .capture_wcb(writeout_capture_wcb),
    .capture_bank(writeout_capture_bank),
    .capture_data(capture_entry),
    .wreq_valid(wr_req_valid),
    .wreq_addr(wr_req_addr),
    .wreq_data(wr_req_data),
    .wreq_ready(wr_req_ready),
    .wrsp_valid(wr_rsp_valid),
    .zero_event(zero_event),
    .zero_line(zero_line),
    .zero_slot(zero_slot),
    .clear_req(clear_req),
    .clear_done(clear_done),
    .idle(writeout_idle)
  );

  // bucket line reads, all on one id so that they return in order
  assign rd_req_valid = pass_two ? lookup_rreq_valid : writeout_rreq_valid;
  assign rd_req_addr = pass_two ? lookup_rreq_addr : writeout_rreq_addr;
  assign rd_req_id = 3'd0;

  // pass 1 completes once every line is written out and answered
  logic p1_reported;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_done <= 1'b0;
      p1_reported <= 1'b0;
    end else begin
      p1_done <= 1'b0;
      if (seg_start) begin
        p1_reported <= 1'b0;
      end else if (pass_one & flush_done & writeout_idle & ~p1_reported) begin
        p1_done <= 1'b1;
        p1_reported <= 1'b1;
      end
    end
  end

  // counters and errors, a cycle behind the events
  logic anchor_counted;
  logic anchor_restart;

  always_ff @(posedge clk) begin
    anchor_counted <= ha_valid & ha_ready & pass_two;
    anchor_restart <= seg_start & (cfg_pass == PASS_TWO);
  end

  // the upper half counts when the lower half wraps, so that no carry runs through all 32 bits
  logic lower_full;

  assign lower_full = &cnt_anchors[15:0];

  always_ff @(posedge clk) begin
    if (rst | anchor_restart) begin
      cnt_anchors <= 32'd0;
    end else if (anchor_counted) begin
      cnt_anchors[15:0] <= cnt_anchors[15:0] + 16'd1;
      if (lower_full) begin
        cnt_anchors[31:16] <= cnt_anchors[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_dram <= 1'b0;
    end else begin
      err_dram <= (rd_rsp_valid & rd_rsp_ready & rd_rsp_err) | (wr_rsp_valid & wr_rsp_err);
    end
  end

  assign ha_ready = pass_two ? lookup_ready : insert_ready;

  // each macro group takes its own copy of the sweep, a cycle behind, to keep the broadcast off the macro inputs
  logic       wcb_sweep;
  logic [7:0] wcb_sweep_addr;
  logic       bucket_sweep;
  logic [7:0] bucket_sweep_addr;

  always_ff @(posedge clk) begin
    wcb_sweep <= sweep_active;
    wcb_sweep_addr <= sweep_addr;
    bucket_sweep <= sweep_active;
    bucket_sweep_addr <= sweep_addr;
  end

  // write-combining macros, bank k/4 and slot k%4
  for (genvar k = 0; k < 8; k++) begin : g_wcb
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wd;

    logic flush_here;

    // the flush walk owns a bank in the cycles it is granted
    assign flush_here = wcb_grant & (wcb_line[0] == 1'(k / 4));
    assign ce = wcb_sweep | insert_wcb_ce[k] | flush_here;
    assign we = wcb_sweep | insert_wcb_we[k] | (flush_here & wcb_write);
    assign addr = wcb_sweep ? wcb_sweep_addr : (flush_here ? wcb_line[8:1] : insert_wcb_addr[k/4]);
    assign wd = insert_wcb_wd[k%4];

    lrm_sram #(.DEPTH(256), .WIDTH(64)) u_wcb_ram (
      .clk(clk),
      .bist_rst(bist_rst),
      .test_en(test_en),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wd(wd),
      .rd(wcb_rd[k]),
      .bist_active(bist_active_wcb),
      .bist_cmd(bist_cmd_wcb),
      .bist_fail(bist_fail_wcb[k])
    );
  end

  // bucket cache macros, way k%4 of bank k/4; in pass 1 they stage the lines being written out
  logic [15:0] writeout_stage_ce;
  logic [7:0]  writeout_stage_addr;

  for (genvar k = 0; k < 16; k++) begin : g_select
    assign writeout_stage_ce[k] = stage_grant & ({stage_line[0], stage_slot} == 2'(k / 4));
  end

  assign writeout_stage_addr = stage_line[8:1];

  // one address and four data buses serve all sixteen macros, since only the enables differ
  logic [7:0]       bucket_addr;
  logic [3:0][63:0] bucket_wd;

  always_comb begin
    if (bucket_sweep) begin
      bucket_addr = bucket_sweep_addr;
    end else if (pass_two) begin
      bucket_addr = lookup_addr;
    end else if (stage_grant) begin
      bucket_addr = writeout_stage_addr;
    end else begin
      bucket_addr = insert_stage_addr;
    end
  end

  // each source drives zero data unless it writes, so the data needs no priority
  for (genvar w = 0; w < 4; w++) begin : g_bucket_data
    assign bucket_wd[w] = lookup_wd | insert_stage_wd[w];
  end

  for (genvar k = 0; k < 16; k++) begin : g_bucket
    logic ce;
    logic we;

    always_comb begin
      if (bucket_sweep) begin
        ce = 1'b1;
        we = 1'b1;
      end else if (pass_two) begin
        ce = lookup_ce[k];
        we = lookup_we[k];
      end else if (stage_grant) begin
        ce = writeout_stage_ce[k];
        we = stage_write;
      end else begin
        ce = insert_stage_ce[k];
        we = insert_stage_we[k];
      end
    end

    lrm_sram #(.DEPTH(256), .WIDTH(64)) u_bucket_ram (
      .clk(clk),
      .bist_rst(bist_rst),
      .test_en(test_en),
      .ce(ce),
      .we(we),
      .addr(bucket_addr),
      .wd(bucket_wd[k%4]),
      .rd(bucket_rd[k]),
      .bist_active(bist_active_bucket),
      .bist_cmd(bist_cmd_bucket),
      .bist_fail(bist_fail_bucket[k])
    );
  end

  // capture register of one bank of four words, loaded every cycle in pass 2 for the look-up and on the fetches
  // of the write-out in pass 1, which take a staging slot or a buffer line
  logic       capture_clk;
  logic       capture_wcb;
  logic [1:0] capture_bank;

  assign capture_wcb = ~pass_two & writeout_capture_wcb;
  assign capture_bank = pass_two ? lookup_capture_bank : writeout_capture_bank;

  lrm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pass_two | writeout_capture),
    .test_enable(test_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int w = 0; w < 4; w++) begin
      capture_entry[w] <= capture_wcb ? wcb_rd[{capture_bank[1], 2'(w)}] : bucket_rd[{capture_bank, 2'(w)}];
    end
  end

endmodule

