module lrm_axi (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,
  input  logic test_en,
  input  logic idx_rd_req_valid,
  input  logic [2:0] idx_rd_req_id,
  input  logic [39:0] idx_rd_req_addr,
  output logic idx_rd_req_ready,
  output logic idx_rd_rsp_valid,
  output logic [2:0] idx_rd_rsp_id,
  output logic [255:0] idx_rd_rsp_data,
  output logic idx_rd_rsp_err,
  input  logic idx_rd_rsp_ready,
  input  logic idx_wr_req_valid,
  input  logic [39:0] idx_wr_req_addr,
  input  logic [255:0] idx_wr_req_data,
  output logic idx_wr_req_ready,
  output logic idx_wr_rsp_valid,
  output logic idx_wr_rsp_err,
  input  logic vf_rd_req_valid,
  input  logic [2:0] vf_rd_req_id,
  input  logic [39:0] vf_rd_req_addr,
  output logic vf_rd_req_ready,
  output logic vf_rd_rsp_valid,
  output logic [2:0] vf_rd_rsp_id,
  output logic [255:0] vf_rd_rsp_data,
  output logic vf_rd_rsp_err,
  input  logic vf_rd_rsp_ready,
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [3:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready
);

  // single-beat 32-byte bursts
  assign m_axi_awid = 4'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_awaddr[4:0] = 5'd0;
  assign m_axi_araddr[4:0] = 5'd0;

  // read arbitration
  logic       ar_ready;
  logic       ar_valid;
  logic [38:0] ar_data;
  logic       prefer_verify;
  logic       grant_verify;

  assign idx_rd_req_ready = ar_ready & (~prefer_verify | ~vf_rd_req_valid);
  assign vf_rd_req_ready = ar_ready & (prefer_verify | ~idx_rd_req_valid);
  assign grant_verify = vf_rd_req_valid & (prefer_verify | ~idx_rd_req_valid);
  assign ar_valid = idx_rd_req_valid | vf_rd_req_valid;
  assign ar_data = grant_verify ? {1'b1, vf_rd_req_id, vf_rd_req_addr[39:5]} : {1'b0, idx_rd_req_id, idx_rd_req_addr[39:5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_verify <= 1'b0;
    end else if (ar_valid && ar_ready) begin
      prefer_verify <= ~grant_verify;
    end
  end

  lrm_axi_slice #(.WIDTH(39), .SKID(1'b1)) u_ar (
    .clk(clk),
    .rst(rst_port),
    .in_valid(ar_valid),
    .in_data(ar_data),
    .in_ready(ar_ready),
    .out_valid(m_axi_arvalid),
    .out_data({m_axi_arid, m_axi_araddr[39:5]}),
    .out_ready(m_axi_arready)
  );

  // writes, address and data taken together. two front registers come first, because the write-out sits about
  // two clock periods of wire from the port; each loads in every cycle in which it is free, so that its clock
  // gate sees only a local flop
  logic         front_valid;
  logic [34:0]  front_addr;
  logic [255:0] front_data;
  logic         middle_valid;
  logic [34:0]  middle_addr;
  logic [255:0] middle_data;
  logic         middle_clk;
  logic         front_clk;
  logic         aw_ready;
  logic         w_ready;
  logic         wr_take;

  assign idx_wr_req_ready = ~middle_valid;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      middle_valid <= 1'b0;
      front_valid <= 1'b0;
    end else begin
      if (middle_valid) begin
        middle_valid <= front_valid;
      end else begin
        middle_valid <= idx_wr_req_valid;
      end
      if (front_valid) begin
        front_valid <= ~(aw_ready & w_ready);
      end else begin
        front_valid <= middle_valid;
      end
    end
  end

  lrm_clock_gate u_middle_gate (
    .clk(clk),
    .enable(~middle_valid),
    .test_enable(test_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_addr <= idx_wr_req_addr[39:5];
    middle_data <= idx_wr_req_data;
  end

  lrm_clock_gate u_front_gate (
    .clk(clk),
    .enable(~front_valid),
    .test_enable(test_en),
    .gated_clk(front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_addr <= middle_addr;
    front_data <= middle_data;
  end

  assign wr_take = front_valid & aw_ready & w_ready;

  // index writes are rare, so these slices run at half rate without a skid register
  lrm_axi_slice #(.WIDTH(35), .SKID(1'b0)) u_aw (
    .clk(clk),
    .rst(rst_port),
    .in_valid(wr_take),
    .in_data(front_addr),
    .in_ready(aw_ready),
    .out_valid(m_axi_awvalid),
    .out_data(m_axi_awaddr[39:5]),
    .out_ready(m_axi_awready)
  );

  lrm_axi_slice #(.WIDTH(256), .SKID(1'b0)) u_w (
    .clk(clk),
    .rst(rst_port),
    .in_valid(wr_take),
    .in_data(front_data),
    .in_ready(w_ready),
    .out_valid(m_axi_wvalid),
    .out_data(m_axi_wdata),
    .out_ready(m_axi_wready)
  );

  // write responses, always taken by the index
  logic b_valid;
  logic b_err;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      m_axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_err <= |m_axi_bresp;
  end

  assign idx_wr_rsp_valid = b_valid;
  assign idx_wr_rsp_err = b_err;

  // read data register at the pins
  logic         pin_valid;
  logic         pin_verify;
  logic [2:0]   pin_id;
  logic [255:0] pin_data;
  logic         pin_err;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    pin_verify <= m_axi_rid[3];
    pin_id <= m_axi_rid[2:0];
    pin_data <= m_axi_rdata;
    pin_err <= |m_axi_rresp;
  end

  // output register, fed by the pin register or the two-entry skid behind it
  logic         out_valid;
  logic         out_verify;
  logic         out_take;
  logic         out_load;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_verify [2];
  logic [2:0]   skid_id [2];
  logic [255:0] skid_data [2];
  logic         skid_err [2];
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic         out_valid_next;
  logic [1:0]   stored_next;

  assign out_take = out_valid & (out_verify ? vf_rd_rsp_ready : idx_rd_rsp_ready);
  assign out_load = ~out_valid | out_take;
  assign skid_pop = out_load & (skid_count != 2'd0);
  assign skid_push = pin_valid & ~(out_load & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign out_valid_next = out_load ? ((skid_count != 2'd0) | pin_valid) : 1'b1;
  assign stored_next = skid_count_next + {1'b0, out_valid_next};

  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  // the free skid entry takes every pin word, so that its enable stays local
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      skid_verify[skid_write] <= pin_verify;
      skid_id[skid_write] <= pin_id;
      skid_data[skid_write] <= pin_data;
      skid_err[skid_write] <= pin_err;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_verify <= (skid_count != 2'd0) ? skid_verify[skid_read] : pin_verify;
      idx_rd_rsp_id <= (skid_count != 2'd0) ? skid_id[skid_read] : pin_id;
      idx_rd_rsp_data <= (skid_count != 2'd0) ? skid_data[skid_read] : pin_data;
      idx_rd_rsp_err <= (skid_count != 2'd0) ? skid_err[skid_read] : pin_err;
    end
  end

  assign idx_rd_rsp_valid = out_valid & ~out_verify;
  assign vf_rd_rsp_valid = out_valid & out_verify;
  assign vf_rd_rsp_id = idx_rd_rsp_id;
  assign vf_rd_rsp_data = idx_rd_rsp_data;
  assign vf_rd_rsp_err = idx_rd_rsp_err;

  // ready for a beat only if the output and skid registers can still take it and the one now at the pins
  always_ff @(posedge clk) begin
    if (rst_port) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= (m_axi_rvalid & m_axi_rready) ? (stored_next <= 2'd1) : (stored_next != 2'd3);
    end
  end

endmodule
