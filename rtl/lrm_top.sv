module lrm_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [127:0] tok_data,
  output logic         tok_valid,
  input  logic         tok_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_pass,
  input  logic [5:0]   bist_sel,
  output logic         bist_flag
);

  import lrm_pkg::*;

  // resets
  localparam int RESET_COPIES = 8;

  logic                    rst_port;
  logic [RESET_COPIES-1:0] rst;
  logic                    rst_bist;
  logic                    func_reset_req;

  lrm_reset #(
    .COPIES(RESET_COPIES)
  ) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .func_reset_req(func_reset_req),
    .rst_port(rst_port),
    .rst(rst),
    .rst_bist(rst_bist)
  );

  // clock gate test enable
  logic test_en;

  assign test_en = scan_en | test_mode;

  // chains are stitched in layout
  assign scan_out = '0;

  // input beats and configuration
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_count;
  logic         beat_last;
  logic         beat_take;
  logic         hash_ready;
  logic         dline_ready;
  logic [1:0]   cfg_pass;
  logic [4:0]   cfg_bucket_bits;
  logic [7:0]   cfg_tag;
  logic [39:0]  cfg_seg_base;
  logic [39:0]  cfg_idx_base;
  logic         seg_start;
  logic [31:0]  seg_bytes;
  logic         seg_closed;
  logic         sweep_active;
  logic [7:0]   sweep_addr;
  logic         p1_done;
  logic         p2_done;
  logic         clear_req;
  logic         clear_done;
  logic         status_req;
  logic         status_done;
  logic         bist_req;
  logic         bist_busy;
  logic         tok_drained;
  logic [5:0]   status_errors;
  logic         status_p1_valid;
  logic         err_dram_index;
  logic         err_dram_verify;

  lrm_ctrl u_ctrl (
    .clk(clk),
    .rst(rst[0]),
    .rst_port(rst_port),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .hash_ready(hash_ready),
    .dline_ready(dline_ready),
    .cfg_pass(cfg_pass),
    .cfg_bucket_bits(cfg_bucket_bits),
    .cfg_tag(cfg_tag),
    .cfg_seg_base(cfg_seg_base),
    .cfg_idx_base(cfg_idx_base),
    .seg_start(seg_start),
    .seg_bytes(seg_bytes),
    .seg_closed(seg_closed),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .p1_done(p1_done),
    .p2_done(p2_done),
    .clear_req(clear_req),
    .clear_done(clear_done),
    .status_req(status_req),
    .status_done(status_done),
    .bist_req(bist_req),
    .bist_busy(bist_busy),
    .tok_drained(tok_drained),
    .err_dram(err_dram_index | err_dram_verify),
    .status_errors(status_errors),
    .status_p1_valid(status_p1_valid)
  );

  // hash lanes and anchor queue
  logic         anc_valid;
  logic [31:0]  anc_pos;
  logic [63:0]  anc_hash;
  logic         anc_ready;
  logic [31:0]  anc_frontier;
  logic         anc_end;

  lrm_hash u_hash (
    .clk(clk),
    .rst(rst[1]),
    .test_en(test_en),
    .cfg_pass(cfg_pass),
    .seg_start(seg_start),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .hash_ready(hash_ready),
    .anc_valid(anc_valid),
    .anc_pos(anc_pos),
    .anc_hash(anc_hash),
    .anc_ready(anc_ready),
    .anc_frontier(anc_frontier),
    .anc_end(anc_end)
  );

  // bist command groups
  logic [BIST_CMD_W-1:0] bist_cmd_g0;
  logic [BIST_CMD_W-1:0] bist_cmd_g1;
  logic [BIST_CMD_W-1:0] bist_cmd_g2;
  logic [BIST_CMD_W-1:0] bist_cmd_g3;
  logic                  bist_active_g0;
  logic                  bist_active_g1;
  logic                  bist_active_g2;
  logic                  bist_active_g3;
  logic [BIST_MACROS-1:0] bist_fail;

  // histogram
  logic         ha_valid;
  logic [31:0]  ha_pos;
  logic [63:0]  ha_hash;
  logic [7:0]   ha_count;
  logic         ha_ready;
  logic [31:0]  ha_frontier;
  logic         ha_end;

  lrm_hist u_hist (
    .clk(clk),
    .rst(rst[2]),
    .test_en(test_en),
    .cfg_pass(cfg_pass),
    .seg_start(seg_start),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .anc_valid(anc_valid),
    .anc_pos(anc_pos),
    .anc_hash(anc_hash),
    .anc_ready(anc_ready),
    .anc_frontier(anc_frontier),
    .anc_end(anc_end),
    .ha_valid(ha_valid),
    .ha_pos(ha_pos),
    .ha_hash(ha_hash),
    .ha_count(ha_count),
    .ha_ready(ha_ready),
    .ha_frontier(ha_frontier),
    .ha_end(ha_end),
    .bist_rst(rst_bist),
    .bist_active(bist_active_g0),
    .bist_cmd(bist_cmd_g0),
    .bist_fail(bist_fail[7:0])
  );

  // index
  logic         res_valid;
  logic [31:0]  res_pos;
  logic [31:0]  res_cand;
  logic         res_hit;
  logic         res_ready;
  logic [31:0]  res_frontier;
  logic         res_end;
  logic [31:0]  cnt_anchors;
  logic         idx_rd_req_valid;
  logic [2:0]   idx_rd_req_id;
  logic [39:0]  idx_rd_req_addr;
  logic         idx_rd_req_ready;
  logic         idx_rd_rsp_valid;
  logic [2:0]   idx_rd_rsp_id;
  logic [255:0] idx_rd_rsp_data;
  logic         idx_rd_rsp_err;
  logic         idx_rd_rsp_ready;
  logic         idx_wr_req_valid;
  logic [39:0]  idx_wr_req_addr;
  logic [255:0] idx_wr_req_data;
  logic         idx_wr_req_ready;
  logic         idx_wr_rsp_valid;
  logic         idx_wr_rsp_err;

  lrm_index u_index (
    .clk(clk),
    .rst(rst[3]),
    .test_en(test_en),
    .cfg_pass(cfg_pass),
    .cfg_bucket_bits(cfg_bucket_bits),
    .cfg_tag(cfg_tag),
    .cfg_idx_base(cfg_idx_base),
    .seg_start(seg_start),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .clear_req(clear_req),
    .clear_done(clear_done),
    .p1_done(p1_done),
    .err_dram(err_dram_index),
    .ha_valid(ha_valid),
    .ha_pos(ha_pos),
    .ha_hash(ha_hash),
    .ha_count(ha_count),
    .ha_ready(ha_ready),
    .ha_frontier(ha_frontier),
    .ha_end(ha_end),
    .res_valid(res_valid),
    .res_pos(res_pos),
    .res_cand(res_cand),
    .res_hit(res_hit),
    .res_ready(res_ready),
    .res_frontier(res_frontier),
    .res_end(res_end),
    .cnt_anchors(cnt_anchors),
    .rd_req_valid(idx_rd_req_valid),
    .rd_req_id(idx_rd_req_id),
    .rd_req_addr(idx_rd_req_addr),
    .rd_req_ready(idx_rd_req_ready),
    .rd_rsp_valid(idx_rd_rsp_valid),
    .rd_rsp_id(idx_rd_rsp_id),
    .rd_rsp_data(idx_rd_rsp_data),
    .rd_rsp_err(idx_rd_rsp_err),
    .rd_rsp_ready(idx_rd_rsp_ready),
    .wr_req_valid(idx_wr_req_valid),
    .wr_req_addr(idx_wr_req_addr),
    .wr_req_data(idx_wr_req_data),
    .wr_req_ready(idx_wr_req_ready),
    .wr_rsp_valid(idx_wr_rsp_valid),
    .wr_rsp_err(idx_wr_rsp_err),
    .bist_rst(rst_bist),
    .bist_active_wcb(bist_active_g2),
    .bist_cmd_wcb(bist_cmd_g2),
    .bist_active_bucket(bist_active_g0),
    .bist_cmd_bucket(bist_cmd_g0),
    .bist_fail_wcb(bist_fail[15:8]),
    .bist_fail_bucket(bist_fail[31:16])
  );

  // verifier
  logic         sp_valid;
  logic [31:0]  sp_start;
  logic [10:0]  sp_len;
  logic [31:0]  sp_offset;
  logic         sp_ready;
  logic [31:0]  sp_frontier;
  logic         sp_end;
  logic         tl_req_valid;
  logic [27:0]  tl_req_beat;
  logic         tl_req_ready;
  logic         tl_rsp_valid;
  logic [127:0] tl_rsp_data;
  logic [27:0]  tl_free_beat;
  logic [31:0]  cnt_candidates;
  logic         vf_rd_req_valid;
  logic [2:0]   vf_rd_req_id;
  logic [39:0]  vf_rd_req_addr;
  logic         vf_rd_req_ready;
  logic         vf_rd_rsp_valid;
  logic [2:0]   vf_rd_rsp_id;
  logic [255:0] vf_rd_rsp_data;
  logic         vf_rd_rsp_err;
  logic         vf_rd_rsp_ready;

  lrm_verify u_verify (
    .clk(clk),
    .rst(rst[4]),
    .test_en(test_en),
    .cfg_pass(cfg_pass),
    .cfg_seg_base(cfg_seg_base),
    .seg_start(seg_start),
    .seg_bytes(seg_bytes),
    .seg_closed(seg_closed),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .dline_ready(dline_ready),
    .res_valid(res_valid),
    .res_pos(res_pos),
    .res_cand(res_cand),
    .res_hit(res_hit),
    .res_ready(res_ready),
    .res_frontier(res_frontier),
    .res_end(res_end),
    .sp_valid(sp_valid),
    .sp_start(sp_start),
    .sp_len(sp_len),
    .sp_offset(sp_offset),
    .sp_ready(sp_ready),
    .sp_frontier(sp_frontier),
    .sp_end(sp_end),
    .tl_req_valid(tl_req_valid),
    .tl_req_beat(tl_req_beat),
    .tl_req_ready(tl_req_ready),
    .tl_rsp_valid(tl_rsp_valid),
    .tl_rsp_data(tl_rsp_data),
    .tl_free_beat(tl_free_beat),
    .cnt_candidates(cnt_candidates),
    .err_dram(err_dram_verify),
    .rd_req_valid(vf_rd_req_valid),
    .rd_req_id(vf_rd_req_id),
    .rd_req_addr(vf_rd_req_addr),
    .rd_req_ready(vf_rd_req_ready),
    .rd_rsp_valid(vf_rd_rsp_valid),
    .rd_rsp_id(vf_rd_rsp_id),
    .rd_rsp_data(vf_rd_rsp_data),
    .rd_rsp_err(vf_rd_rsp_err),
    .rd_rsp_ready(vf_rd_rsp_ready),
    .bist_rst(rst_bist),
    .bist_active(bist_active_g1),
    .bist_cmd(bist_cmd_g1),
    .bist_fail_cand(bist_fail[35:32]),
    .bist_fail_dline(bist_fail[39:36])
  );

  // span resolver and token port
  logic                   flags_done;
  logic                   flags_pass;
  logic [BIST_MACROS-1:0] flags;

  lrm_resolve u_resolve (
    .clk(clk),
    .rst(rst[5]),
    .rst_port(rst_port),
    .test_en(test_en),
    .cfg_pass(cfg_pass),
    .cfg_tag(cfg_tag),
    .seg_start(seg_start),
    .seg_bytes(seg_bytes),
    .seg_closed(seg_closed),
    .sp_valid(sp_valid),
    .sp_start(sp_start),
    .sp_len(sp_len),
    .sp_offset(sp_offset),
    .sp_ready(sp_ready),
    .sp_frontier(sp_frontier),
    .sp_end(sp_end),
    .tl_req_valid(tl_req_valid),
    .tl_req_beat(tl_req_beat),
    .tl_req_ready(tl_req_ready),
    .tl_rsp_valid(tl_rsp_valid),
    .tl_rsp_data(tl_rsp_data),
    .tl_free_beat(tl_free_beat),
    .tok_data(tok_data),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_drained(tok_drained),
    .status_req(status_req),
    .status_done(status_done),
    .status_errors(status_errors),
    .status_p1_valid(status_p1_valid),
    .status_bist_done(flags_done),
    .status_bist_pass(flags_pass),
    .status_bist_flags(flags),
    .cnt_anchors(cnt_anchors),
    .cnt_candidates(cnt_candidates),
    .p2_done(p2_done),
    .bist_rst(rst_bist),
    .bist_active(bist_active_g3),
    .bist_cmd(bist_cmd_g3),
    .bist_fail_fifo(bist_fail[41:40])
  );

  // dram master
  lrm_axi u_axi (
    .clk(clk),
    .rst(rst[6]),
    .rst_port(rst_port),
    .test_en(test_en),
    .idx_rd_req_valid(idx_rd_req_valid),
    .idx_rd_req_id(idx_rd_req_id),
    .idx_rd_req_addr(idx_rd_req_addr),
    .idx_rd_req_ready(idx_rd_req_ready),
    .idx_rd_rsp_valid(idx_rd_rsp_valid),
    .idx_rd_rsp_id(idx_rd_rsp_id),
    .idx_rd_rsp_data(idx_rd_rsp_data),
    .idx_rd_rsp_err(idx_rd_rsp_err),
    .idx_rd_rsp_ready(idx_rd_rsp_ready),
    .idx_wr_req_valid(idx_wr_req_valid),
    .idx_wr_req_addr(idx_wr_req_addr),
    .idx_wr_req_data(idx_wr_req_data),
    .idx_wr_req_ready(idx_wr_req_ready),
    .idx_wr_rsp_valid(idx_wr_rsp_valid),
    .idx_wr_rsp_err(idx_wr_rsp_err),
    .vf_rd_req_valid(vf_rd_req_valid),
    .vf_rd_req_id(vf_rd_req_id),
    .vf_rd_req_addr(vf_rd_req_addr),
    .vf_rd_req_ready(vf_rd_req_ready),
    .vf_rd_rsp_valid(vf_rd_rsp_valid),
    .vf_rd_rsp_id(vf_rd_rsp_id),
    .vf_rd_rsp_data(vf_rd_rsp_data),
    .vf_rd_rsp_err(vf_rd_rsp_err),
    .vf_rd_rsp_ready(vf_rd_rsp_ready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  // bist controller
  lrm_bist u_bist (
    .clk(clk),
    .rst(rst[7]),
    .rst_bist(rst_bist),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_sel(bist_sel),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_flag(bist_flag),
    .bist_req(bist_req),
    .tok_drained(tok_drained),
    .bist_busy(bist_busy),
    .func_reset_req(func_reset_req),
    .bist_active_g0(bist_active_g0),
    .bist_active_g1(bist_active_g1),
    .bist_active_g2(bist_active_g2),
    .bist_active_g3(bist_active_g3),
    .bist_cmd_g0(bist_cmd_g0),
    .bist_cmd_g1(bist_cmd_g1),
    .bist_cmd_g2(bist_cmd_g2),
    .bist_cmd_g3(bist_cmd_g3),
    .bist_fail(bist_fail),
    .flags_done(flags_done),
    .flags_pass(flags_pass),
    .flags(flags)
  );

endmodule
