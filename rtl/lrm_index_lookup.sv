module lrm_index_lookup #(
  parameter int DEPTH = 32,
  localparam int IW = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                active,
  input  logic                seg_start,
  input  logic [16:0]         base_low,
  input  logic [17:0]         base_high,
  input  logic [17:0]         base_next,

  input  logic                anchor_valid,
  input  logic [31:0]         anchor_pos,
  input  logic [23:0]         anchor_check,
  input  logic [16:0]         anchor_bucket,
  input  logic [7:0]          anchor_count,
  output logic                anchor_ready,
  input  logic [31:0]         anchor_frontier,
  input  logic                anchor_end,

  output logic                res_valid,
  output logic [31:0]         res_pos,
  output logic [31:0]         res_cand,
  output logic                res_hit,
  input  logic                res_ready,
  output logic [31:0]         res_frontier,
  output logic                res_end,

  output logic [15:0]         ram_ce,
  output logic [15:0]         ram_we,
  output logic [7:0]          ram_addr,
  output logic [63:0]         ram_wd,
  output logic [1:0]          capture_bank,
  input  logic [3:0][63:0]    capture_entry,

  output logic                rreq_valid,
  output logic [39:0]         rreq_addr,
  input  logic                rreq_ready,
  input  logic                rsp_valid,
  input  logic [255:0]        rsp_data,
  input  logic [3:0]          rsp_kept,
  output logic                rsp_take
);

  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;

  // pipeline stage registers
  logic        s0_valid;
  logic [1:0]  s0_kind;
  logic [IW-1:0] s0_index;
  logic [16:0] s0_bucket;
  logic [23:0] s0_check;
  logic [7:0]  s0_count;
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [IW-1:0] s1_index;
  logic [16:0] s1_bucket;
  logic [23:0] s1_check;
  logic [7:0]  s1_count;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [IW-1:0] s2_index;
  logic [DEPTH-1:0] s2_select;
  logic [16:0] s2_bucket;
  logic [23:0] s2_check;
  logic [7:0]  s2_count;
  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [IW-1:0] s3_index;
  logic [16:0] s3_bucket;
  logic [23:0] s3_check;
  logic [7:0]  s3_count;
  logic [31:0] s3_pos;
  logic [3:0]  s3_used;
  logic        s3_hit;
  logic [31:0] s3_cand;
  logic [5:0]  s3_upper_below;
  logic [5:0]  s3_upper_equal;
  logic [5:0]  s3_lower_keeps;
  logic [DEPTH-1:0] s3_same_set;
  logic [DEPTH-1:0] s3_older;

  // reorder queue
  logic [IW-1:0]     rob_head;
  logic [IW-1:0]     rob_tail;
  logic [IW:0]       rob_count;
  logic              rob_empty;
  logic              rob_full;
  logic              alloc;
  logic              alloc_skip;
  logic              pop;
  logic              mark_en;
  logic              mark_joined;
  logic              mark_miss;
  logic [31:0]       mark_cand;
  logic              found_write;
  logic [IW-1:0]     found_index;
  logic              found_value;
  logic [1:0]        victim;
  logic              replay_issue;
  logic [DEPTH-1:0]  joined;
  logic [DEPTH-1:0]  pending;
  logic [DEPTH-1:0]  done;
  logic [DEPTH-1:0][9:0] set;
  logic [31:0]       stage_pos;
  logic [31:0]       head_pos;
  logic [31:0]       head_cand;
  logic              head_found;
  logic [IW-1:0]     info_index;
  logic [23:0]       info_check;
  logic [7:0]        info_count;
  logic [16:0]       info_bucket;
  logic [1:0]        info_victim;
  logic [IW-1:0]     pick_index;

  lrm_index_order #(.DEPTH(DEPTH)) u_order (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .alloc_en(alloc),
    .alloc_index(rob_tail),
    .alloc_pos(anchor_pos),
    .alloc_skip(alloc_skip),
    .mark_en(mark_en),
    .mark_index(s3_index),
    .mark_joined(mark_joined),
    .mark_miss(mark_miss),
    .mark_count(s3_count),
    .mark_bucket(s3_bucket),
    .mark_check(s3_check),
    .mark_cand(mark_cand),
    .mark_victim(victim),
    .found_en(found_write),
    .found_index(found_index),
    .found_value(found_value),
    .pick_en(replay_issue),
    .pick_index(pick_index),
    .joined(joined),
    .pending(pending),
    .done(done),
    .set(set),
    .stage_select(s2_select),
    .stage_pos(stage_pos),
    .head_index(rob_head),
    .head_pos(head_pos),
    .head_cand(head_cand),
    .head_found(head_found),
    .info_index(info_index),
    .info_check(info_check),
    .info_count(info_count),
    .info_bucket(info_bucket),
    .info_victim(info_victim)
  );

  // fill register, loaded in two steps from the reorder queue and the bucket line
  logic        fill_loading;
  logic        fill_choosing;
  logic        fill_valid;
  logic        fill_sent;
  logic [IW-1:0] fill_index;
  logic [23:0] fill_check;
  logic [7:0]  fill_count;
  logic [1:0]  fill_victim;
  logic [9:0]  fill_set;
  logic [31:0] fill_pos;

  // replay episode of one set after its fill
  logic        episode_active;
  logic        episode_ready;
  logic        episode_stop;
  logic [9:0]  episode_set;
  logic        episode_start;
  logic        episode_end;
  logic [DEPTH-1:0] episode_match;
  logic [DEPTH-1:0] pick_candidates;
  logic             pick_valid;
  logic        replay_in_flight;
  logic        stop_now;

  // miss queue of reorder indices, in issue order
  logic [DEPTH-1:0][IW-1:0] miss_index;
  logic [IW:0] miss_tail;
  logic [IW:0] miss_issue;
  logic [IW:0] miss_head;
  logic        miss_push;
  logic        issue_go;
  logic        issue_next;
  logic        issue_pending;
  logic [17:0] issue_sum;
  logic [16:0] issue_bucket;
  logic        merge_go;
  logic [IW-1:0] merge_entry;
  logic [IW-1:0] issue_entry;

  logic        fill_issue;
  logic        accept;

  assign rob_empty = (rob_count == '0);
  assign rob_full = (rob_count == (IW+1)'(DEPTH));

  // slot arbitration: fill, then replay, then a new anchor
  assign fill_issue = fill_valid & ~fill_sent & ~episode_active;
  assign replay_issue = pick_valid & episode_active & ~episode_stop;
  assign anchor_ready = active & ~rob_full & ~fill_issue & ~replay_issue;
  assign accept = anchor_valid & anchor_ready;
  assign alloc_skip = (anchor_count <= 8'd1);
  assign alloc = accept;

  // replay pick
  assign episode_start = s3_valid & (s3_kind == OP_FILL);

  for (genvar i = 0; i < DEPTH; i++) begin : g_episode
    assign episode_match[i] = (set[i] == episode_set);
  end

  // candidates of the set are gathered a cycle ahead, then the oldest one still joined is picked from the head on
  logic [DEPTH-1:0] episode_vector;
  logic [DEPTH-1:0] pick_mask;
  logic [DEPTH-1:0] from_head;
  logic [DEPTH-1:0] later;
  logic [IW-1:0]    later_index;
  logic [IW-1:0]    first_index;

  assign pick_mask = (pick_valid & ~episode_stop) ? (DEPTH'(1) << pick_index) : '0;

  always_ff @(posedge clk) begin
    episode_vector <= episode_match & joined;
  end

  assign pick_candidates = episode_vector & joined & ~pick_mask;

  assign from_head = ~((DEPTH'(1) << rob_head) - DEPTH'(1));

  assign later = pick_candidates & from_head;

  always_comb begin
    later_index = '0;
    first_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (later[i]) begin
        later_index = IW'(i);
      end
      if (pick_candidates[i]) begin
        first_index = IW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= episode_ready & ~episode_stop & ~stop_now & ~episode_end & (|pick_candidates);
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= (|later) ? later_index : first_index;
  end

  // shared read port of the reorder queue
  assign merge_go = active & rsp_valid & ~fill_valid & ~fill_loading & ~fill_choosing & ~replay_issue & (miss_head != miss_issue);
  assign issue_go = active & (miss_issue != miss_tail) & ~issue_next & ~issue_pending & ~replay_issue & ~merge_go;

  always_comb begin
    if (replay_issue) begin
      info_index = pick_index;
    end else if (merge_go) begin
      info_index = merge_entry;
    end else begin
      info_index = issue_entry;
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= fill_issue | replay_issue | (accept & ~alloc_skip);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      s0_kind <= OP_FILL;
      s0_index <= fill_index;
      s0_bucket <= {7'd0, fill_set};
      s0_check <= fill_check;
      s0_count <= fill_count;
    end else if (replay_issue) begin
      s0_kind <= OP_REPLAY;
      s0_index <= pick_index;
      s0_bucket <= info_bucket;
      s0_check <= info_check;
      s0_count <= info_count;
    end else begin
      s0_kind <= OP_NEW;
      s0_index <= rob_tail;
      s0_bucket <= anchor_bucket;
      s0_check <= anchor_check;
      s0_count <= anchor_count;
    end
  end

  // macro access from registers: a read of the four ways of one bank, or the write of one way
  logic [1:0]  issue_bank;
  logic [15:0] issue_ce;

  always_comb begin
    if (fill_issue) begin
      issue_bank = fill_set[1:0];
    end else if (replay_issue) begin
      issue_bank = info_bucket[1:0];
    end else begin
      issue_bank = anchor_bucket[1:0];
    end
    for (int m = 0; m < 16; m++) begin
      issue_ce[m] = (issue_bank == 2'(m / 4)) & (~fill_issue | (fill_victim == 2'(m % 4)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 16'd0;
      ram_we <= 16'd0;
    end else begin
      ram_ce <= (fill_issue | replay_issue | (accept & ~alloc_skip)) ? issue_ce : 16'd0;
      ram_we <= {16{fill_issue}};
    end
  end

  always_ff @(posedge clk) begin
    ram_wd <= fill_issue ? {fill_check, fill_count, fill_pos} : 64'd0;
  end

  assign ram_addr = s0_bucket[9:2];
  assign capture_bank = s1_bucket[1:0];

  // capture stage: the four ways of the bank are registered as they leave the macros, in the capture register
  // beside them
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= s0_kind;
    s1_index <= s0_index;
    s1_bucket <= s0_bucket;
    s1_check <= s0_check;
    s1_count <= s0_count;
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_index <= s1_index;
    s2_select <= DEPTH'(1) << s1_index;
    s2_bucket <= s1_bucket;
    s2_check <= s1_check;
    s2_count <= s1_count;
  end

  // compare stage
  logic [3:0]        way_used;
  logic [3:0]        way_hit;
  logic [31:0]       hit_pos;
  logic [5:0]        upper_below;
  logic [5:0]        upper_equal;
  logic [5:0]        lower_keeps;
  logic [DEPTH-1:0]  same_set;
  logic [DEPTH-1:0]  older;
  logic [IW-1:0]     s2_age;
  logic [DEPTH-1:0]  deciding;
  logic              deciding_same;

  // an empty way never hits, whatever check bits it holds
  always_comb begin
    hit_pos = 32'd0;
    for (int w = 0; w < 4; w++) begin
      way_used[w] = |capture_entry[w][31:0];
      way_hit[w] = way_used[w] & (capture_entry[w][63:40] == s2_check);
      if (way_hit[w]) begin
        hit_pos = hit_pos | capture_entry[w][31:0];
      end
    end
  end

  // eviction order on count and position, compared in two halves; pairs 01 02 03 12 13 23
  always_comb begin
    int n;
    n = 0;
    for (int w = 0; w < 4; w++) begin
      for (int v = w + 1; v < 4; v++) begin
        upper_below[n] = (capture_entry[w][39:16] < capture_entry[v][39:16]);
        upper_equal[n] = (capture_entry[w][39:16] == capture_entry[v][39:16]);
        lower_keeps[n] = (capture_entry[w][15:0] <= capture_entry[v][15:0]);
        n++;
      end
    end
  end

  // the entry decided in this cycle has its fields written only at the end of it
  assign s2_age = s2_index - rob_head;
  assign deciding = (s3_valid & (s3_kind != OP_FILL)) ? (DEPTH'(1) << s3_index) : '0;
  assign deciding_same = (s3_bucket[9:0] == s2_bucket[9:0]);

  for (genvar i = 0; i < DEPTH; i++) begin : g_search
    logic [IW-1:0] age;

    assign age = IW'(i) - rob_head;
    assign same_set[i] = deciding[i] ? deciding_same : (set[i] == s2_bucket[9:0]);
    assign older[i] = (age < s2_age);
  end

  // select stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_index <= s2_index;
    s3_bucket <= s2_bucket;
    s3_check <= s2_check;
    s3_count <= s2_count;
    s3_pos <= stage_pos;
    s3_used <= way_used;
    s3_hit <= |way_hit;
    s3_cand <= (s2_kind == OP_FILL) ? fill_pos : hit_pos;
    s3_upper_below <= upper_below;
    s3_upper_equal <= upper_equal;
    s3_lower_keeps <= lower_keeps;
    s3_same_set <= same_set;
    s3_older <= older;
  end

  logic        older_pending;
  logic        decide;
  logic [5:0]  keeps;

  assign older_pending = |(s3_same_set & s3_older & pending);
  assign decide = s3_valid & (s3_kind != OP_FILL);
  assign keeps = s3_upper_below | (s3_upper_equal & s3_lower_keeps);

  // lowest empty way, else the lowest count, then the lowest position, then the lowest way
  always_comb begin
    if (~s3_used[0]) begin
      victim = 2'd0;
    end else if (~s3_used[1]) begin
      victim = 2'd1;
    end else if (~s3_used[2]) begin
      victim = 2'd2;
    end else if (~s3_used[3]) begin
      victim = 2'd3;
    end else if (keeps[0] & keeps[1] & keeps[2]) begin
      victim = 2'd0;
    end else if (~keeps[0] & keeps[3] & keeps[4]) begin
      victim = 2'd1;
    end else if (~keeps[1] & ~keeps[3] & keeps[5]) begin
      victim = 2'd2;
    end else begin
      victim = 2'd3;
    end
  end

  always_comb begin
    mark_en = 1'b0;
    mark_joined = 1'b0;
    mark_miss = 1'b0;
    mark_cand = s3_cand;
    miss_push = 1'b0;
    if (s3_valid & (s3_kind == OP_FILL)) begin
      mark_en = 1'b1;
    end else if (decide) begin
      mark_en = 1'b1;
      if (older_pending) begin
        mark_joined = 1'b1;
      end else if (~s3_hit) begin
        mark_miss = 1'b1;
        miss_push = 1'b1;
      end
    end
  end

  // a candidate is used only below the anchor's own position; the compare is made in two halves at select and
  // finished a cycle later, when the flag is written
  logic found_any;
  logic found_upper_below;
  logic found_upper_equal;
  logic found_lower_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      found_write <= 1'b0;
    end else begin
      found_write <= mark_en;
    end
  end

  always_ff @(posedge clk) begin
    found_index <= s3_index;
    found_any <= (s3_kind == OP_FILL) | s3_hit;
    found_upper_below <= (s3_cand[31:16] < s3_pos[31:16]);
    found_upper_equal <= (s3_cand[31:16] == s3_pos[31:16]);
    found_lower_below <= (s3_cand[15:0] < s3_pos[15:0]);
  end

  assign found_value = found_any & (found_upper_below | (found_upper_equal & found_lower_below));

  // episodes
  assign replay_in_flight = (s0_valid & (s0_kind == OP_REPLAY)) | (s1_valid & (s1_kind == OP_REPLAY)) | (s2_valid & (s2_kind == OP_REPLAY)) | (s3_valid & (s3_kind == OP_REPLAY));
  assign stop_now = decide & (s3_kind == OP_REPLAY) & (mark_miss | mark_joined);
  assign episode_end = episode_ready & (episode_stop | ~|pick_candidates) & ~replay_in_flight & ~pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      episode_active <= 1'b0;
      episode_stop <= 1'b0;
    end else if (episode_start) begin
      episode_active <= 1'b1;
      episode_stop <= 1'b0;
    end else if (episode_end) begin
      episode_active <= 1'b0;
      episode_stop <= 1'b0;
    end else if (stop_now) begin
      episode_stop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (episode_start) begin
      episode_set <= s3_bucket[9:0];
    end
  end

  // the candidate vector of the new set is ready one cycle after the start
  always_ff @(posedge clk) begin
    if (rst | episode_end) begin
      episode_ready <= 1'b0;
    end else begin
      episode_ready <= episode_active;
    end
  end

  // miss queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_miss
    logic          miss_clk;
    logic [IW-1:0] miss_entry;

    lrm_clock_gate u_miss_gate (
      .clk(clk),
      .enable(miss_push & (miss_tail[IW-1:0] == IW'(i))),
      .test_enable(test_en),
      .gated_clk(miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      miss_entry <= s3_index;
    end

    assign miss_index[i] = miss_entry;
  end

  // the entries at the merge and issue pointers are copied a cycle ahead, so that the shared port reads the
  // reorder queue through one index mux; a merge or an issue never follows one of its own kind directly, and an
  // entry is merged only after it was issued, so only the issue copy has to bypass a push
  always_ff @(posedge clk) begin
    merge_entry <= miss_index[miss_head[IW-1:0]];
    if (miss_push & (miss_tail[IW-1:0] == miss_issue[IW-1:0])) begin
      issue_entry <= s3_index;
    end else begin
      issue_entry <= miss_index[miss_issue[IW-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_tail <= '0;
      miss_issue <= '0;
      miss_head <= '0;
    end else begin
      if (miss_push) begin
        miss_tail <= miss_tail + 1'b1;
      end
      if (issue_go) begin
        miss_issue <= miss_issue + 1'b1;
      end
      if (merge_go) begin
        miss_head <= miss_head + 1'b1;
      end
    end
  end

  // bucket line read: the bucket leaves the shared port first, its low address half is added in the next cycle
  // and the address follows in the one after
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_next <= 1'b0;
    end else begin
      issue_next <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pending <= 1'b0;
    end else if (issue_next) begin
      issue_pending <= 1'b1;
    end else if (~rreq_valid | rreq_ready) begin
      issue_pending <= 1'b0;
    end
  end

  logic issue_clk;

  lrm_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_go),
    .test_enable(test_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bucket <= info_bucket;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_valid <= 1'b0;
    end else if (issue_pending) begin
      rreq_valid <= 1'b1;
    end else if (rreq_ready) begin
      rreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    issue_sum <= {1'b0, base_low} + {1'b0, issue_bucket};
  end

  logic address_clk;

  lrm_clock_gate u_address_gate (
    .clk(clk),
    .enable(issue_pending & (~rreq_valid | rreq_ready)),
    .test_enable(test_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    rreq_addr <= {issue_sum[17] ? base_next : base_high, issue_sum[16:0], 5'd0};
  end

  // merge: the lowest position among entries of this segment with equal check bits, compared in the cycle after
  // the line is claimed and chosen in the next
  logic [3:0]       line_match;
  logic [3:0][31:0] line_pos;
  logic [5:0]       upper_before;
  logic [5:0]       upper_same;
  logic [5:0]       lower_before;
  logic [3:0]       merge_match;
  logic [5:0]       merge_upper_before;
  logic [5:0]       merge_upper_same;
  logic [5:0]       merge_lower_before;
  logic [5:0]       merge_before;
  logic [3:0]       merge_first;
  logic [31:0]      merge_pos;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      line_pos[j] = rsp_data[64*j +: 32];
      line_match[j] = rsp_kept[j] & (rsp_data[64*j+40 +: 24] == fill_check);
    end
  end

  // pairs in position order: 01 02 03 12 13 23, ties to the lower slot
  always_comb begin
    int n;
    n = 0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        upper_before[n] = (line_pos[j][31:16] < line_pos[k][31:16]);
        upper_same[n] = (line_pos[j][31:16] == line_pos[k][31:16]);
        lower_before[n] = (line_pos[j][15:0] <= line_pos[k][15:0]);
        n++;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_match <= line_match;
    merge_upper_before <= upper_before;
    merge_upper_same <= upper_same;
    merge_lower_before <= lower_before;
  end

  assign merge_before = merge_upper_before | (merge_upper_same & merge_lower_before);

  assign merge_first[0] = merge_match[0] & (~merge_match[1] | merge_before[0]) & (~merge_match[2] | merge_before[1]) & (~merge_match[3] | merge_before[2]);
  assign merge_first[1] = merge_match[1] & (~merge_match[0] | ~merge_before[0]) & (~merge_match[2] | merge_before[3]) & (~merge_match[3] | merge_before[4]);
  assign merge_first[2] = merge_match[2] & (~merge_match[0] | ~merge_before[1]) & (~merge_match[1] | ~merge_before[3]) & (~merge_match[3] | merge_before[5]);
  assign merge_first[3] = merge_match[3] & (~merge_match[0] | ~merge_before[2]) & (~merge_match[1] | ~merge_before[4]) & (~merge_match[2] | ~merge_before[5]);

  always_comb begin
    merge_pos = (|merge_match) ? 32'd0 : 32'hFFFF_FFFF;
    for (int j = 0; j < 4; j++) begin
      if (merge_first[j]) begin
        merge_pos = merge_pos | line_pos[j];
      end
    end
  end

  assign rsp_take = fill_choosing;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_loading <= 1'b0;
      fill_choosing <= 1'b0;
      fill_valid <= 1'b0;
      fill_sent <= 1'b0;
    end else begin
      fill_loading <= merge_go;
      fill_choosing <= fill_loading;
      if (fill_choosing) begin
        fill_valid <= 1'b1;
        fill_sent <= 1'b0;
      end else if (episode_start) begin
        fill_valid <= 1'b0;
        fill_sent <= 1'b0;
      end else if (fill_issue) begin
        fill_sent <= 1'b1;
      end
    end
  end

  logic fill_info_clk;

  lrm_clock_gate u_fill_info_gate (
    .clk(clk),
    .enable(merge_go),
    .test_enable(test_en),
    .gated_clk(fill_info_clk)
  );

  always_ff @(posedge fill_info_clk) begin
    fill_index <= merge_entry;
    fill_check <= info_check;
    fill_count <= info_count;
    fill_victim <= info_victim;
    fill_set <= info_bucket[9:0];
  end

  logic fill_clk;

  lrm_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_choosing),
    .test_enable(test_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_pos <= merge_pos;
  end

  // reorder queue pointers
  assign pop = ~rob_empty & done[rob_head] & (~res_valid | res_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_head <= '0;
      rob_tail <= '0;
      rob_count <= '0;
    end else begin
      if (alloc) begin
        rob_tail <= rob_tail + 1'b1;
      end
      if (pop) begin
        rob_head <= rob_head + 1'b1;
      end
      rob_count <= rob_count + (IW+1)'(alloc) - (IW+1)'(pop);
    end
  end

  // results in anchor order
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  logic result_clk;

  lrm_clock_gate u_result_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(test_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_pos <= head_pos;
    res_cand <= head_cand;
    res_hit <= (found_write & (found_index == rob_head)) ? found_value : head_found;
  end

  // frontier and end
  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      res_frontier <= 32'd0;
    end else if (~rob_empty) begin
      res_frontier <= head_pos;
    end else if (anchor_valid) begin
      res_frontier <= anchor_pos;
    end else begin
      res_frontier <= anchor_frontier;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      res_end <= 1'b0;
    end else begin
      res_end <= anchor_end & ~anchor_valid & rob_empty & ~res_valid & ~pop;
    end
  end

endmodule
