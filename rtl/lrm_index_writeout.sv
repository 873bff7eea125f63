module lrm_index_writeout #(
  parameter int DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              seg_start,
  input  logic [16:0]       base_low,
  input  logic [17:0]       base_high,
  input  logic [17:0]       base_next,
  input  logic [16:0]       bucket_mask,
  input  logic [7:0]        cfg_tag,

  input  logic              push_valid,
  input  logic [16:0]       push_bucket,
  input  logic              push_slot,
  input  logic              push_wait,
  input  logic              push_flush,
  output logic              push_full,
  output logic              quiet,

  output logic              rreq_valid,
  output logic [39:0]       rreq_addr,
  input  logic              rreq_ready,
  input  logic              rsp_valid,
  input  logic [255:0]      rsp_data,
  input  logic [3:0]        rsp_kept,
  output logic              rsp_take,

  output logic              stage_request,
  output logic              stage_write,
  output logic [8:0]        stage_line,
  output logic              stage_slot,
  input  logic              stage_grant,

  output logic              wcb_request,
  output logic              wcb_write,
  output logic [8:0]        wcb_line,
  input  logic              wcb_grant,

  output logic              capture,
  output logic              capture_wcb,
  output logic [1:0]        capture_bank,
  input  logic [255:0]      capture_data,

  output logic              wreq_valid,
  output logic [39:0]       wreq_addr,
  output logic [255:0]      wreq_data,
  input  logic              wreq_ready,
  input  logic              wrsp_valid,

  output logic              zero_event,
  output logic [8:0]        zero_line,
  output logic              zero_slot,

  input  logic              clear_req,
  output logic              clear_done,
  output logic              idle
);

  // write-outs waiting for their bucket read
  logic        waiting_pop;
  logic [17:0] push_sum;
  logic [29:0] waiting_head;
  logic        waiting_empty;
  logic [8:0]  waiting_line;
  logic [17:0] waiting_sum;
  logic        waiting_slot;
  logic        waiting_hold;
  logic        waiting_flush;

  logic [3:0]  waiting_count;
  logic [3:0]  waiting_next;
  logic        waiting_full;

  // the low half of the line address is added as the write-out is queued, so that the read leaves from a mux
  assign push_sum = {1'b0, base_low} + {1'b0, push_bucket};

  lrm_index_queue #(.WIDTH(30), .DEPTH(8)) u_waiting (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .push(push_valid),
    .push_data({push_flush, push_wait, push_slot, push_bucket[8:0], push_sum}),
    .pop(waiting_pop),
    .head_data(waiting_head),
    .empty(waiting_empty),
    .full(waiting_full)
  );

  // full one entry early, from a register, since the insert pipeline decides on it late in its cycle
  assign waiting_next = waiting_count + 4'(push_valid) - 4'(waiting_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_count <= 4'd0;
      push_full <= 1'b0;
    end else begin
      waiting_count <= waiting_next;
      push_full <= (waiting_next >= 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(push_valid & waiting_full)) else $error("write-out queue overrun");
    end
  end

  assign waiting_sum = waiting_head[17:0];
  assign waiting_line = waiting_head[26:18];
  assign waiting_slot = waiting_head[27];
  assign waiting_hold = waiting_head[28];
  assign waiting_flush = waiting_head[29];

  // write-outs whose bucket read is in flight, answered in order
  logic        reading_pop;
  logic [9:0]  reading_head;
  logic        reading_empty;
  logic        reading_full;

  lrm_index_queue #(.WIDTH(10), .DEPTH(DEPTH)) u_reading (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .push(waiting_pop & ~waiting_flush),
    .push_data({waiting_slot, waiting_line}),
    .pop(reading_pop),
    .head_data(reading_head),
    .empty(reading_empty),
    .full(reading_full)
  );

  // write-outs whose line write is in flight, answered in order
  logic        writing_push;
  logic        writing_pop;
  logic [9:0]  writing_head;
  logic        writing_empty;
  logic        writing_full;

  lrm_index_queue #(.WIDTH(10), .DEPTH(DEPTH)) u_writing (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .push(writing_push),
    .push_data(reading_head),
    .pop(writing_pop),
    .head_data(writing_head),
    .empty(writing_empty),
    .full(writing_full)
  );

  // write-outs from read issue until their staging slot is cleared
  logic [6:0] outstanding;
  logic [5:0] unzeroed;
  logic [3:0] queued_normal;

  // flush reads in flight and flush writes not yet answered
  logic [9:0] flush_reads;
  logic [9:0] flush_writes;
  logic [6:0] normal_writes;
  logic [8:0] flush_line;

  // bucket reads leave through two registers, so that the queue does not wait on the port's ready
  logic [1:0][39:0] request_addr;
  logic [1:0]       request_count;
  logic             request_head;
  logic             request_tail;
  logic             request_take;

  assign request_take = rreq_valid & rreq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= 2'd0;
      request_head <= 1'b0;
      request_tail <= 1'b0;
    end else begin
      request_count <= request_count + 2'(waiting_pop) - 2'(request_take);
      if (waiting_pop) begin
        request_tail <= ~request_tail;
      end
      if (request_take) begin
        request_head <= ~request_head;
      end
    end
  end

  logic [39:0] waiting_addr;

  assign waiting_addr = {waiting_sum[17] ? base_next : base_high, waiting_sum[16:0], 5'd0};

  for (genvar r = 0; r < 2; r++) begin : g_request
    logic        request_clk;
    logic [39:0] request_entry;

    lrm_clock_gate u_request_gate (
      .clk(clk),
      .enable(waiting_pop & (request_tail == 1'(r))),
      .test_enable(test_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_entry <= waiting_addr;
    end

    assign request_addr[r] = request_entry;
  end

  assign rreq_valid = (request_count != 2'd0);
  assign rreq_addr = request_addr[request_head];

  // a write-out that follows another of its bucket waits until all before it are written
  assign waiting_pop = ~waiting_empty & (~reading_full | waiting_flush) & (~waiting_hold | (outstanding == 7'd0)) & (request_count != 2'd2);

  // fetch the buffered line into the capture register, then merge it with the bucket line into the write register
  logic         fetch_normal;
  logic         fetch_flush;
  logic         fetching;
  logic         fetched_flush;
  logic         captured;
  logic         captured_flush;
  logic [8:0]   captured_line;
  logic [255:0] captured_data;
  logic         capture_free;
  logic         merge_now;
  logic         zero_want;
  logic         clear_active;
  logic         captured_new;
  logic         captured_empty;
  logic         flush_counted;
  logic         flush_more;
  logic         flush_answer;
  logic [9:0]   flush_unfetched;

  // an empty flush line is found from the capture register and dropped, so that no logic follows the macro read
  assign captured_empty = captured_flush & ~|captured_data[31:0];
  assign merge_now = captured & ~captured_empty & rsp_valid & ~wreq_valid & (captured_flush | ~writing_full);
  assign capture_free = ~fetching & (~captured | captured_empty | merge_now);

  // flush answers follow every write-out answer, since their reads were issued after them
  assign zero_want = (unzeroed != 6'd0);
  assign fetch_normal = ~fetching & ~captured & ~reading_empty & ~clear_active & ~zero_want;
  // a line captured in this cycle is counted at its end
  assign flush_counted = captured_new & captured_flush & ~captured_empty;
  assign flush_more = (flush_unfetched != 10'd0) & ~(flush_counted & (flush_unfetched == 10'd1));
  assign fetch_flush = capture_free & reading_empty & flush_more;
  assign stage_request = zero_want | fetch_normal;
  assign stage_write = zero_want;
  assign stage_line = zero_want ? writing_head[8:0] : reading_head[8:0];
  assign stage_slot = zero_want ? writing_head[9] : reading_head[9];

  // the macro returns the old word on a write, so one access reads the line and clears it
  assign wcb_request = fetch_flush;
  assign wcb_write = 1'b1;
  assign wcb_line = flush_line;

  assign zero_event = stage_grant & zero_want;
  assign zero_line = writing_head[8:0];
  assign zero_slot = writing_head[9];
  assign writing_pop = zero_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      captured_new <= 1'b0;
      captured <= 1'b0;
    end else begin
      fetching <= (stage_grant & ~zero_want) | (fetch_flush & wcb_grant);
      captured_new <= fetching;
      if (fetching) begin
        captured <= 1'b1;
      end else if (merge_now | captured_empty) begin
        captured <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_grant & ~zero_want) begin
      fetched_flush <= 1'b0;
    end else if (fetch_flush & wcb_grant) begin
      fetched_flush <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_grant & ~zero_want) begin
      captured_line <= reading_head[8:0];
    end else if (fetch_flush & wcb_grant) begin
      captured_line <= flush_line;
    end
  end

  // the flush walk skips empty lines exactly as the flush reads did
  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      flush_line <= 9'd0;
    end else if (fetch_flush & wcb_grant) begin
      flush_line <= flush_line + 9'd1;
    end
  end

  assign rsp_take = merge_now;
  assign reading_pop = merge_now & ~captured_flush;
  assign writing_push = merge_now & ~captured_flush;
  assign flush_answer = wrsp_valid & ~clear_active & (normal_writes == 7'd0);

  // pops and merges are counted a cycle late, which only holds the flush walk back for that cycle; a write
  // cannot be answered in the cycle after its merge, and idle is held off by the request and write registers
  logic popped_flush;
  logic merged_flush;
  logic merged_normal;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_flush <= 1'b0;
      merged_flush <= 1'b0;
      merged_normal <= 1'b0;
    end else begin
      popped_flush <= waiting_pop & waiting_flush;
      merged_flush <= merge_now & captured_flush;
      merged_normal <= writing_push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 7'd0;
      unzeroed <= 6'd0;
      queued_normal <= 4'd0;
      flush_unfetched <= 10'd0;
      flush_reads <= 10'd0;
      flush_writes <= 10'd0;
      normal_writes <= 7'd0;
    end else begin
      outstanding <= outstanding + {6'd0, waiting_pop & ~waiting_flush} - {6'd0, zero_event};
      unzeroed <= unzeroed + {5'd0, wrsp_valid & ~clear_active & ~flush_answer} - {5'd0, zero_event};
      queued_normal <= queued_normal + {3'd0, push_valid & ~push_flush} - {3'd0, waiting_pop & ~waiting_flush};
      flush_unfetched <= flush_unfetched + {9'd0, popped_flush} - {9'd0, flush_counted};
      flush_reads <= flush_reads + {9'd0, popped_flush} - {9'd0, merged_flush};
      flush_writes <= flush_writes + {9'd0, merged_flush} - {9'd0, flush_answer};
      normal_writes <= normal_writes + {6'd0, merged_normal} - {6'd0, wrsp_valid & ~clear_active & ~flush_answer};
    end
  end

  assign quiet = (outstanding == 7'd0) & (queued_normal == 4'd0);

  // bucket line merge: entries of this segment stay, new check values fill the empty slots in order
  logic [3:0]       kept;
  logic [3:0]       fresh;
  logic [3:0][1:0]  empty_rank;
  logic [3:0][1:0]  fresh_rank;
  logic [3:0][63:0] merged;
  logic [3:0][63:0] staged;

  assign staged = captured_data;

  // slot ranks among the empty slots and among the new entries
  assign empty_rank[0] = 2'd0;
  assign empty_rank[1] = {1'b0, ~kept[0]};
  assign empty_rank[2] = {1'b0, ~kept[0]} + {1'b0, ~kept[1]};
  assign empty_rank[3] = {1'b0, ~kept[0]} + {1'b0, ~kept[1]} + {1'b0, ~kept[2]};
  assign fresh_rank[0] = 2'd0;
  assign fresh_rank[1] = {1'b0, fresh[0]};
  assign fresh_rank[2] = {1'b0, fresh[0]} + {1'b0, fresh[1]};
  assign fresh_rank[3] = {1'b0, fresh[0]} + {1'b0, fresh[1]} + {1'b0, fresh[2]};

  assign kept = rsp_kept;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fresh[i] = |staged[i][31:0];
      for (int j = 0; j < 4; j++) begin
        if (kept[j] & (rsp_data[64*j+40 +: 24] == staged[i][63:40])) begin
          fresh[i] = 1'b0;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      merged[j] = kept[j] ? rsp_data[64*j +: 64] : 64'd0;
      for (int i = 0; i < 4; i++) begin
        if (~kept[j] & fresh[i] & (fresh_rank[i] == empty_rank[j])) begin
          merged[j] = {staged[i][63:40], cfg_tag, staged[i][31:0]};
        end
      end
    end
  end

  // capture register, shared with the look-up, which uses it only in pass 2
  assign capture = fetching;
  assign capture_wcb = fetched_flush;
  assign capture_bank = {captured_line[0], reading_head[9]};
  assign captured_data = capture_data;

  always_ff @(posedge clk) begin
    if (fetching) begin
      captured_flush <= fetched_flush;
    end
  end

  // write register: the merged line, or zero for the clear
  logic line_clk;
  logic clear_start;

  // the request is taken a cycle late, so that the bucket bits and base of the same beat are in place
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start <= 1'b0;
    end else begin
      clear_start <= clear_req;
    end
  end

  lrm_clock_gate u_line_gate (
    .clk(clk),
    .enable(merge_now | clear_start),
    .test_enable(test_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (clear_start) begin
      wreq_data <= 256'd0;
    end else begin
      wreq_data <= merged;
    end
  end

  // clear index: lines written and answers back count up until they reach 2^B
  logic [17:0] clear_sent;
  logic [17:0] clear_back;
  logic        clear_issue;

  assign clear_issue = clear_active & ~|(clear_sent & ~{1'b0, bucket_mask}) & (~wreq_valid | wreq_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clear_active <= 1'b1;
      end else if (clear_active & (|(clear_back & ~{1'b0, bucket_mask}))) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_sent <= 18'd0;
      clear_back <= 18'd0;
    end else begin
      if (clear_issue) begin
        clear_sent <= clear_sent + 18'd1;
      end
      if (clear_active & wrsp_valid) begin
        clear_back <= clear_back + 18'd1;
      end
    end
  end

  // line addresses
  logic [39:0] merge_addr;
  logic [39:0] clear_addr;

  lrm_index_address u_merge_address (
    .base_low(base_low),
    .base_high(base_high),
    .base_next(base_next),
    .bucket({captured_data[39:32], captured_line}),
    .address(merge_addr)
  );

  lrm_index_address u_clear_address (
    .base_low(base_low),
    .base_high(base_high),
    .base_next(base_next),
    .bucket(clear_sent[16:0]),
    .address(clear_addr)
  );

  // line write
  always_ff @(posedge clk) begin
    if (rst) begin
      wreq_valid <= 1'b0;
    end else if (merge_now | clear_issue) begin
      wreq_valid <= 1'b1;
    end else if (wreq_ready) begin
      wreq_valid <= 1'b0;
    end
  end

  logic address_clk;

  lrm_clock_gate u_address_gate (
    .clk(clk),
    .enable(merge_now | clear_issue),
    .test_enable(test_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    wreq_addr <= merge_now ? merge_addr : clear_addr;
  end

  assign idle = waiting_empty & reading_empty & writing_empty & (outstanding == 7'd0) & (unzeroed == 6'd0) & (flush_reads == 10'd0) & (flush_writes == 10'd0) & ~fetching & ~captured & ~wreq_valid & ~rreq_valid;

endmodule
