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
  input  logic [15:0][63:0]   ram_rd,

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
  logic [DEPTH-1:0] s1_select;
  logic [16:0] s1_bucket;
  logic [23:0] s1_check;
  logic [7:0]  s1_count;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [IW-1:0] s2_index;
  logic [16:0] s2_bucket;
  logic [23:0] s2_check;
  logic [7:0]  s2_count;
  logic [31:0] s2_anchor_pos;
  logic [15:0] s2_macro_hit;
  logic [3:0][39:0] s2_entry;
  logic [DEPTH-1:0] s2_same_set;
  logic [DEPTH-1:0] s2_older;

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
  logic              victim_write;
  logic [IW-1:0]     victim_index;
  logic [1:0]        victim_value;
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
    .mark_index(s2_index),
    .mark_joined(mark_joined),
    .mark_miss(mark_miss),
    .victim_en(victim_write),
    .victim_index(victim_index),
    .victim_value(victim_value),
    .mark_count(s2_count),
    .mark_bucket(s2_bucket),
    .mark_check(s2_check),
    .mark_cand(mark_cand),
    .found_en(found_write),
    .found_index(found_index),
    .found_value(found_value),
    .pick_en(replay_issue),
    .pick_index(pick_index),
    .joined(joined),
    .pending(pending),
    .done(done),
    .set(set),
    .stage_select(s1_select),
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
  logic        issue_pending;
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
  assign episode_start = s2_valid & (s2_kind == OP_FILL);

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
  assign merge_go = active & rsp_valid & ~fill_valid & ~fill_loading & ~replay_issue & (miss_head != miss_issue);
  assign issue_go = active & (miss_issue != miss_tail) & ~issue_pending & ~replay_issue & ~merge_go;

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

  // compare stage: every way of every bank is compared, and the bank's results are kept
  logic [15:0]       macro_hit;
  logic [3:0][39:0]  way_entry;
  logic [DEPTH-1:0]  same_set;
  logic [DEPTH-1:0]  older;
  logic [IW-1:0]     s1_age;
  logic [DEPTH-1:0]  deciding;
  logic              deciding_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= s0_kind;
    s1_index <= s0_index;
    s1_select <= DEPTH'(1) << s0_index;
    s1_bucket <= s0_bucket;
    s1_check <= s0_check;
    s1_count <= s0_count;
  end

  // an empty way never hits, whatever check bits it holds
  for (genvar m = 0; m < 16; m++) begin : g_compare
    assign macro_hit[m] = (|ram_rd[m][31:0]) & (ram_rd[m][63:40] == s1_check);
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_entry[w] = ram_rd[{s1_bucket[1:0], 2'(w)}][39:0];
    end
  end

  // the entry decided in this cycle has its fields written only at the end of it
  assign s1_age = s1_index - rob_head;
  assign deciding = (s2_valid & (s2_kind != OP_FILL)) ? (DEPTH'(1) << s2_index) : '0;
  assign deciding_same = (s2_bucket[9:0] == s1_bucket[9:0]);

  for (genvar i = 0; i < DEPTH; i++) begin : g_search
    logic [IW-1:0] age;

    assign age = IW'(i) - rob_head;
    assign same_set[i] = deciding[i] ? deciding_same : (set[i] == s1_bucket[9:0]);
    assign older[i] = (age < s1_age);
  end

  // decision stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_index <= s1_index;
    s2_bucket <= s1_bucket;
    s2_check <= s1_check;
    s2_count <= s1_count;
    s2_anchor_pos <= stage_pos;
    s2_macro_hit <= macro_hit;
    s2_entry <= way_entry;
    s2_same_set <= same_set;
    s2_older <= older;
  end

  logic        older_pending;
  logic [3:0]  s2_used;
  logic [3:0]  s2_hit;
  logic [5:0]  s2_keeps;
  logic [31:0] hit_pos;
  logic [1:0]  victim;
  logic [3:0]  victim_used;
  logic [5:0]  victim_keeps;
  logic        decide;

  assign older_pending = |(s2_same_set & s2_older & pending);
  assign decide = s2_valid & (s2_kind != OP_FILL);

  // the bank is selected after the compare register
  logic [3:0] way_below;
  logic       fill_below;

  always_comb begin
    hit_pos = 32'd0;
    for (int w = 0; w < 4; w++) begin
      s2_used[w] = |s2_entry[w][31:0];
      s2_hit[w] = s2_macro_hit[{s2_bucket[1:0], 2'(w)}];
      way_below[w] = (s2_entry[w][31:0] < s2_anchor_pos);
      if (s2_hit[w]) begin
        hit_pos = hit_pos | s2_entry[w][31:0];
      end
    end
  end

  assign fill_below = (fill_pos < s2_anchor_pos);

  // eviction order: lower count, then lower position, then lower way
  always_comb begin
    int n;
    n = 0;
    for (int w = 0; w < 4; w++) begin
      for (int v = w + 1; v < 4; v++) begin
        s2_keeps[n] = (s2_entry[w] <= s2_entry[v]);
        n++;
      end
    end
  end

  // pairs in victim_keeps: 01 02 03 12 13 23
  always_comb begin
    if (~victim_used[0]) begin
      victim = 2'd0;
    end else if (~victim_used[1]) begin
      victim = 2'd1;
    end else if (~victim_used[2]) begin
      victim = 2'd2;
    end else if (~victim_used[3]) begin
      victim = 2'd3;
    end else if (victim_keeps[0] & victim_keeps[1] & victim_keeps[2]) begin
      victim = 2'd0;
    end else if (~victim_keeps[0] & victim_keeps[3] & victim_keeps[4]) begin
      victim = 2'd1;
    end else if (~victim_keeps[1] & ~victim_keeps[3] & victim_keeps[5]) begin
      victim = 2'd2;
    end else begin
      victim = 2'd3;
    end
  end

  always_comb begin
    mark_en = 1'b0;
    mark_joined = 1'b0;
    mark_miss = 1'b0;
    mark_cand = hit_pos;
    miss_push = 1'b0;
    if (s2_valid & (s2_kind == OP_FILL)) begin
      mark_en = 1'b1;
      mark_cand = fill_pos;
    end else if (decide) begin
      mark_en = 1'b1;
      if (older_pending) begin
        mark_joined = 1'b1;
      end else if (~|s2_hit) begin
        mark_miss = 1'b1;
        miss_push = 1'b1;
      end
    end
  end

  // a candidate is used only below the anchor's own position; a set never holds two ways of one check,
  // so the compare is made for each way, registered, and written a cycle after the decision
  logic       found_fill;
  logic [3:0] found_hit;
  logic [3:0] found_way;
  logic       found_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      found_write <= 1'b0;
    end else begin
      found_write <= mark_en;
    end
  end

  always_ff @(posedge clk) begin
    found_index <= s2_index;
    found_fill <= (s2_kind == OP_FILL);
    found_hit <= s2_hit;
    found_way <= way_below;
    found_below <= fill_below;
  end

  assign found_value = found_fill ? found_below : |(found_hit & found_way);

  // the victim way is needed only when the fill arrives, so it is chosen and written a cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_write <= 1'b0;
    end else begin
      victim_write <= decide;
    end
  end

  always_ff @(posedge clk) begin
    victim_index <= s2_index;
    victim_used <= s2_used;
    victim_keeps <= s2_keeps;
  end

  assign victim_value = victim;

  // episodes
  assign replay_in_flight = (s0_valid & (s0_kind == OP_REPLAY)) | (s1_valid & (s1_kind == OP_REPLAY)) | (s2_valid & (s2_kind == OP_REPLAY));
  assign stop_now = decide & (s2_kind == OP_REPLAY) & (mark_miss | mark_joined);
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
      episode_set <= s2_bucket[9:0];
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
  always_ff @(posedge clk) begin
    if (miss_push) begin
      miss_index[miss_tail[IW-1:0]] <= s2_index;
    end
  end

  // the entries at the merge and issue pointers are copied a cycle ahead, so that the shared port reads the
  // reorder queue through one index mux; a merge or an issue never follows one of its own kind directly, and an
  // entry is merged only after it was issued, so only the issue copy has to bypass a push
  always_ff @(posedge clk) begin
    merge_entry <= miss_index[miss_head[IW-1:0]];
    if (miss_push & (miss_tail[IW-1:0] == miss_issue[IW-1:0])) begin
      issue_entry <= s2_index;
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

  // bucket line read: the bucket leaves the shared port first, the address follows a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pending <= 1'b0;
    end else if (issue_go) begin
      issue_pending <= 1'b1;
    end else if (~rreq_valid | rreq_ready) begin
      issue_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      issue_bucket <= info_bucket;
    end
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

  logic [39:0] issue_addr;

  lrm_index_address u_issue_address (
    .base_low(base_low),
    .base_high(base_high),
    .base_next(base_next),
    .bucket(issue_bucket),
    .address(issue_addr)
  );

  always_ff @(posedge clk) begin
    if (issue_pending & (~rreq_valid | rreq_ready)) begin
      rreq_addr <= issue_addr;
    end
  end

  // merge: the lowest position among entries of this segment with equal check bits
  logic [3:0]       line_match;
  logic [3:0][31:0] line_pos;
  logic [3:0]       line_first;
  logic [5:0]       line_before;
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
        line_before[n] = (line_pos[j] <= line_pos[k]);
        n++;
      end
    end
  end

  assign line_first[0] = line_match[0] & (~line_match[1] | line_before[0]) & (~line_match[2] | line_before[1]) & (~line_match[3] | line_before[2]);
  assign line_first[1] = line_match[1] & (~line_match[0] | ~line_before[0]) & (~line_match[2] | line_before[3]) & (~line_match[3] | line_before[4]);
  assign line_first[2] = line_match[2] & (~line_match[0] | ~line_before[1]) & (~line_match[1] | ~line_before[3]) & (~line_match[3] | line_before[5]);
  assign line_first[3] = line_match[3] & (~line_match[0] | ~line_before[2]) & (~line_match[1] | ~line_before[4]) & (~line_match[2] | ~line_before[5]);

  always_comb begin
    merge_pos = (|line_match) ? 32'd0 : 32'hFFFF_FFFF;
    for (int j = 0; j < 4; j++) begin
      if (line_first[j]) begin
        merge_pos = merge_pos | line_pos[j];
      end
    end
  end

  assign rsp_take = fill_loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_loading <= 1'b0;
      fill_valid <= 1'b0;
      fill_sent <= 1'b0;
    end else begin
      fill_loading <= merge_go;
      if (fill_loading) begin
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

  always_ff @(posedge clk) begin
    if (merge_go) begin
      fill_index <= merge_entry;
      fill_check <= info_check;
      fill_count <= info_count;
      fill_victim <= info_victim;
      fill_set <= info_bucket[9:0];
    end
  end

  logic fill_clk;

  lrm_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_loading),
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

  always_ff @(posedge clk) begin
    if (pop) begin
      res_pos <= head_pos;
      res_cand <= head_cand;
      res_hit <= (found_write & (found_index == rob_head)) ? found_value : head_found;
    end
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
