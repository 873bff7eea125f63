module lrm_line_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         count_clear,
  input  logic         active,
  input  logic [39:0]  seg_base,
  input  logic         closed,
  input  logic [31:0]  length,
  input  logic [27:0]  head,
  input  logic [27:0]  last_beat,
  input  logic [27:0]  compare_beat,
  input  logic         span_running,
  input  logic         rewind,

  input  logic         res_valid,
  input  logic [31:0]  res_pos,
  input  logic [31:0]  res_cand,
  input  logic         res_hit,
  output logic         res_ready,
  input  logic [31:0]  res_frontier,
  input  logic         res_end,
  output logic [31:0]  cnt_candidates,

  output logic [27:0]  horizon,

  output logic         queue_valid,
  output logic [7:0]   queue_position,
  output logic [31:0]  queue_offset,
  output logic [2:0]   queue_context,
  output logic [27:0]  queue_beat,
  output logic [27:0]  queue_line,
  output logic         queue_skipped,
  output logic         queue_known,
  output logic         queue_before,
  output logic         second_valid,
  output logic [27:0]  second_beat,
  input  logic         queue_take,

  input  logic [3:0]   track_busy,
  input  logic [2:0]   track_context [4],

  input  logic [2:0]   head_tag,
  input  logic [2:0]   stay_tag,
  input  logic [2:0]   after_tag,
  input  logic         pop,
  input  logic         compare,
  output logic         head_start,
  output logic [27:0]  head_line,
  output logic         need_reached,
  output logic         need_ahead,
  output logic         head_dead,
  input  logic         pop_continuous,
  input  logic         head_flushed,
  input  logic         line_held,
  input  logic [2:0]   held_tag,

  output logic         pool_alloc,
  output logic [2:0]   pool_tag,
  input  logic [7:0]   pool_slot,
  input  logic         pool_space,

  output logic [27:0]  line_limit,
  output logic         limit_closed,

  output logic         rd_req_valid,
  output logic [2:0]   rd_req_id,
  output logic [39:0]  rd_req_addr,
  input  logic         rd_req_ready,
  output logic         idle
);

  localparam logic [27:0] BEAT_MAX = 28'hfffffff;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam int CONTEXTS = 7;
  localparam logic [2:0] START_TAG = 3'd7;
  localparam int DEPTH = 16;
  localparam int QW = $clog2(DEPTH);
  localparam logic [27:0] LOOKAHEAD = 28'd288;
  localparam logic [27:0] GUESS_LEAD = 28'd128;

  // allocation beat of an anchor, where its backward reach begins
  function automatic logic [27:0] reach_beat(input logic [31:0] position);
    logic [31:0] reach;
    reach = position - 32'd159;
    reach_beat = (position < 32'd159) ? 28'd0 : reach[31:4];
  endfunction

  // source line under the first byte of a beat
  function automatic logic [27:0] first_line(input logic [27:0] start_beat, input logic [31:0] distance);
    logic [32:0] source;
    source = {1'b0, start_beat, 4'd0} - {1'b0, distance};
    first_line = source[32:5];
  endfunction

  function automatic logic [27:0] lower(input logic [27:0] a, input logic [27:0] b);
    lower = (a < b) ? a : b;
  endfunction

  // contexts, one for each offset being fetched; tag 7 marks the start lines of a candidate
  logic [1:0]  state [CONTEXTS];
  logic [31:0] context_offset [CONTEXTS];
  logic [27:0] fetch_need [CONTEXTS];
  logic [26:0] fetch_line [CONTEXTS];
  logic        exhausted [CONTEXTS];
  logic [27:0] read_need [CONTEXTS];
  logic [26:0] read_line [CONTEXTS];
  logic [8:0]  ring_count [CONTEXTS];
  logic [QW:0] references [CONTEXTS];
  logic        wanted [CONTEXTS];
  logic [CONTEXTS-1:0] bound;

  // an offset is bound while a busy comparator runs on it; an offset that was not bound before the candidate
  // that rewinds was allocated starts its lines again from the first entry fetched after the rewind
  logic [CONTEXTS-1:0] bound_last;

  always_ff @(posedge clk) begin
    bound_last <= bound;
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      bound[c] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (track_busy[t] & (track_context[t] == 3'(c))) begin
          bound[c] = 1'b1;
        end
      end
    end
  end

  // candidate queue
  logic [27:0] entry_beat [DEPTH];
  logic [7:0]  entry_position [DEPTH];
  logic [27:0] entry_line [DEPTH];
  logic [2:0]  entry_context [DEPTH];
  logic [27:0] entry_need [DEPTH];
  logic        entry_skipped [DEPTH];
  logic        entry_known [DEPTH];
  logic        entry_before [DEPTH];
  logic [QW:0] write_pointer;
  logic [QW:0] fetch_pointer;
  logic [QW:0] read_pointer;
  logic [QW:0] queued;
  logic [QW:0] unfetched;
  logic [QW:0] occupied;
  logic        fetch_step;
  logic        decide;
  logic        skip_entry;
  logic        want;
  logic [2:0]  start_context;

  // an entry stays until it is both allocated and has its start lines fetched
  assign queued = write_pointer - read_pointer;
  assign unfetched = write_pointer - fetch_pointer;
  assign occupied = (unfetched > queued) ? unfetched : queued;
  assign queue_valid = (queued != '0);

  // arrivals, three register stages after the port: the port itself, the offset, then the lines
  logic        take;
  logic        hit_take;
  logic        port_valid;
  logic [31:0] port_position;
  logic [31:0] port_candidate;
  logic        offset_valid;
  logic [31:0] offset_position;
  logic [31:0] offset_value;
  logic [27:0] offset_beat;
  logic [27:0] offset_line;
  logic        arrival;
  logic [31:0] arrival_position;
  logic [31:0] arrival_offset;
  logic [27:0] arrival_beat;
  logic [27:0] arrival_line;
  logic [4:0]  arrival_phase;
  logic        arrival_before;
  logic [31:0] early_need;
  logic [27:0] arrival_stream;
  logic        arrival_early;
  logic [27:0] stream_need;
  logic [26:0] stream_line;
  logic        matched;
  logic [2:0]  match_context;
  logic [2:0]  free_context;
  logic [3:0]  free_count;
  logic        create;
  logic        attach;
  logic [2:0]  arrival_context;

  assign take = res_valid & res_ready;
  assign hit_take = take & res_hit;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      port_valid <= 1'b0;
      offset_valid <= 1'b0;
      arrival <= 1'b0;
    end else begin
      port_valid <= hit_take;
      offset_valid <= port_valid;
      arrival <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_take) begin
      port_position <= res_pos;
      port_candidate <= res_cand;
    end
    if (port_valid) begin
      offset_position <= port_position;
      offset_value <= port_position - port_candidate;
      offset_beat <= reach_beat(port_position);
    end
  end

  assign offset_line = first_line(offset_beat, offset_value);

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      arrival_position <= offset_position;
      arrival_offset <= offset_value;
      arrival_beat <= offset_beat;
      arrival_line <= offset_line;
    end
  end

  // the offset's first running line follows the two start lines, or is line 0 when they lie before the segment
  assign arrival_phase = {arrival_beat[0], 4'd0} - arrival_offset[4:0];
  assign early_need = arrival_offset - 32'd17;
  assign arrival_stream = arrival_line + 28'd2;
  assign arrival_before = arrival_line[27] & ~&arrival_line[26:0];
  assign arrival_early = arrival_stream[27];
  assign stream_line = arrival_early ? 27'd0 : arrival_stream[26:0];
  assign stream_need = arrival_early ? early_need[31:4]
                     : arrival_beat + {26'd0, ~arrival_phase[4], arrival_phase[4]};

  // the offset is matched against the live contexts a stage early, and against the one created meanwhile; a
  // context so matched is kept live for the arrival
  logic [CONTEXTS-1:0] offset_match;
  logic [CONTEXTS-1:0] arrival_match;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic live;
      logic born;
      live = (state[c] == LIVE) & (context_offset[c] == offset_value);
      born = create & (free_context == 3'(c)) & (arrival_offset == offset_value);
      offset_match[c] = offset_valid & (live | born);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      arrival_match <= '0;
    end else begin
      arrival_match <= offset_match;
    end
  end

  always_comb begin
    matched = |arrival_match;
    match_context = 3'd0;
    free_context = 3'd0;
    free_count = 4'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (state[c] == FREE) begin
        free_context = 3'(c);
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (arrival_match[c]) begin
        match_context = match_context | 3'(c);
      end
      free_count = free_count + {3'd0, state[c] == FREE};
    end
  end

  assign attach = arrival & matched;
  assign create = arrival & ~matched;
  assign arrival_context = matched ? match_context : free_context;

  // room for every entry in the stages, the one taken now and one more; the entry that a rewind goes back to
  // counts as occupied again only from the cycle after the rewind
  logic [QW+2:0] inbound;
  logic [3:0]    reserved;

  assign inbound = (QW + 3)'(arrival) + (QW + 3)'(offset_valid) + (QW + 3)'(port_valid) + (QW + 3)'(hit_take);
  assign reserved = {3'd0, create} + {3'd0, offset_valid} + {3'd0, port_valid} + {3'd0, hit_take};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= ({2'd0, occupied} + inbound <= (QW + 3)'(DEPTH - 1)) & (free_count > reserved) & ~rewind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | count_clear) begin
      cnt_candidates <= 32'd0;
    end else if (arrival) begin
      cnt_candidates <= cnt_candidates + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      entry_beat[write_pointer[QW-1:0]] <= arrival_beat;
      entry_position[write_pointer[QW-1:0]] <= arrival_position[7:0];
      entry_line[write_pointer[QW-1:0]] <= arrival_line;
      entry_context[write_pointer[QW-1:0]] <= arrival_context;
      entry_need[write_pointer[QW-1:0]] <= stream_need;
      entry_before[write_pointer[QW-1:0]] <= arrival_before;
    end
  end

  // whether the fetch has decided an entry, and whether it passed over its start lines; a rewind decides every
  // entry again
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst | clear | rewind) begin
        entry_known[e] <= 1'b0;
      end else if (decide & (fetch_pointer[QW-1:0] == QW'(e))) begin
        entry_known[e] <= 1'b1;
      end else if (arrival & (write_pointer[QW-1:0] == QW'(e))) begin
        entry_known[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      entry_skipped[fetch_pointer[QW-1:0]] <= skip_entry;
    end
  end

  // the pointer one past the head, kept in flops
  logic [QW:0] read_after;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_after <= (QW + 1)'(1);
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_take) begin
        read_pointer <= read_after;
        read_after <= read_after + 1'b1;
      end
    end
  end

  // the head entry is kept in flops and changes only at a take or at an arrival into an empty queue, so the
  // take only selects and stays off the read addresses
  logic          arrives_head;
  logic          arrives_after;
  logic          arrives_next;
  logic [QW-1:0] behind_one;
  logic [QW-1:0] behind_two;
  logic [2:0]    after_context;
  logic [31:0]   after_offset;

  assign behind_one = read_after[QW-1:0];
  assign behind_two = read_after[QW-1:0] + 1'b1;
  assign arrives_head = arrival & (write_pointer == read_pointer);
  assign arrives_after = arrival & (write_pointer == read_after);
  assign arrives_next = queue_take ? arrives_after : arrives_head;
  assign after_context = entry_context[behind_one];

  // an entry's offset is that of its context, which stays live until the entry is taken
  always_comb begin
    after_offset = 32'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (after_context == 3'(c)) begin
        after_offset = context_offset[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrives_next) begin
      queue_beat <= arrival_beat;
      queue_offset <= arrival_offset;
      queue_position <= arrival_position[7:0];
      queue_context <= arrival_context;
      queue_line <= arrival_line;
      queue_before <= arrival_before;
    end else if (queue_take) begin
      queue_beat <= entry_beat[behind_one];
      queue_offset <= after_offset;
      queue_position <= entry_position[behind_one];
      queue_context <= after_context;
      queue_line <= entry_line[behind_one];
      queue_before <= entry_before[behind_one];
    end
  end

  // the entry behind the head, for the due flag of the cycle after a take; an entry written in this cycle counts,
  // because a take in the next cycle must see it
  logic [QW:0] written;
  logic        arrives_one;
  logic        arrives_two;

  assign written = write_pointer - read_pointer + (QW + 1)'(arrival);
  assign arrives_one = arrival & (write_pointer[QW-1:0] == behind_one);
  assign arrives_two = arrival & (write_pointer[QW-1:0] == behind_two);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      second_valid <= 1'b0;
    end else if (queue_take) begin
      second_valid <= (written >= (QW + 1)'(3));
    end else begin
      second_valid <= (written >= (QW + 1)'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      second_beat <= arrives_two ? arrival_beat : entry_beat[behind_two];
    end else begin
      second_beat <= arrives_one ? arrival_beat : entry_beat[behind_one];
    end
  end

  // an entry decided in this very cycle is taken from the decision
  logic decide_head;
  logic decide_after;

  assign decide_head = decide & (fetch_pointer == read_pointer);
  assign decide_after = decide & (fetch_pointer == read_after);

  always_ff @(posedge clk) begin
    if (rst | clear | rewind) begin
      queue_known <= 1'b0;
    end else if (arrives_next) begin
      queue_known <= 1'b0;
    end else if (queue_take) begin
      queue_known <= decide_after | entry_known[behind_one];
    end else if (decide_head) begin
      queue_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      queue_skipped <= decide_after ? skip_entry : entry_skipped[behind_one];
    end else if (decide_head) begin
      queue_skipped <= skip_entry;
    end
  end

  // horizon: no candidate still unknown can be allocated before it
  logic        end_armed;
  logic [27:0] horizon_raw;
  logic [27:0] horizon_cap;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      end_armed <= 1'b0;
    end else if (~res_end) begin
      end_armed <= 1'b1;
    end
  end

  // the port's horizon goes through as many stages as a candidate does, so it never passes one still on its way
  logic [31:0] horizon_position;
  logic        horizon_end;
  logic [27:0] horizon_port;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      horizon_position <= 32'd0;
      horizon_end <= 1'b0;
      horizon_port <= 28'd0;
      horizon <= 28'd0;
    end else begin
      horizon_position <= res_valid ? res_pos : res_frontier;
      horizon_end <= end_armed & res_end;
      horizon_port <= horizon_raw;
      horizon <= lower(horizon_port, horizon_cap);
    end
  end

  assign horizon_raw = horizon_end ? BEAT_MAX : reach_beat(horizon_position);
  assign horizon_cap = horizon_end ? BEAT_MAX : reach_beat(closed ? length : {head, 4'd0});

  // fetch order: per beat of need, running offsets by context number, then new candidates in order
  logic [27:0] fetch_beat;
  logic        decision_valid;
  logic [2:0]  decision_tag;
  logic [26:0] decision_line;
  logic        can_decide;
  logic        beat_open;
  logic        any_eligible;
  logic [2:0]  fetch_context;
  logic [26:0] next_fetch_line;
  logic        issue_stream;
  logic        exhaust;
  logic        start_valid;
  logic [27:0] start_beat;
  logic [27:0] start_line;
  logic        start_due;
  logic        start_inside;
  logic        start_skip;
  logic        issue_start;
  logic        step_done;
  logic        beat_done;
  logic [27:0] fetch_jump;
  logic [CONTEXTS-1:0] line_known;
  logic [CONTEXTS-1:0] beyond;

  // a rewind goes back to the lines that the compare side has not yet taken, and holds the fetch until the beat
  // flags and the jump target have been taken again from the rewound needs
  logic [5:0] rewind_hold;
  logic       rewinding;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      rewind_hold <= 6'd0;
    end else begin
      rewind_hold <= {rewind_hold[4:0], rewind};
    end
  end

  assign rewinding = rewind | (rewind_hold != 6'd0);

  // a decided line waits in one register until the request slice takes it, and gets its ring slot then; a
  // rewind drops a line still waiting there
  assign pool_alloc = decision_valid & (~rd_req_valid | rd_req_ready) & pool_space & ~rewind;
  assign pool_tag = decision_tag;
  assign can_decide = ~decision_valid | pool_alloc;

  // first line not known to lie inside the segment, from the length once it is known, else from the lines
  // received; it lags the delay line by a cycle, which only delays a fetch
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      line_limit <= 28'd0;
      limit_closed <= 1'b0;
    end else begin
      line_limit <= closed ? 28'(({1'b0, length} + 33'd31) >> 5) : {1'b0, head[27:1]};
      limit_closed <= closed;
    end
  end

  // lines are fetched at most 288 beats ahead of the compare pointer, which covers 300 cycles of latency with the
  // compare pointer slowed by the lines it pops; fetching further only adds lines past span ends that nothing reads
  logic [27:0] fetch_limit;

  always_ff @(posedge clk) begin
    fetch_limit <= compare_beat + LOOKAHEAD;
  end

  // while a span runs on the only offset being fetched, the fetch may pass the horizon up to the data received,
  // because a candidate that arrives behind the fetch beat is passed over and rewinds the fetch only if it is
  // taken. With a second offset, or one whose candidate is not yet allocated, the fetch stays at the horizon, so
  // that lines past the compare pointer's reach never keep more than one offset from being freed. It stays there
  // also while the look-ups lead the compare pointer by 128 beats, because every new offset would otherwise arrive
  // behind the fetch and be passed over, and the offset after an edit would rewind the fetch.
  logic                span_seen;
  logic                lone;
  logic                guess_room;
  logic [CONTEXTS-1:0] fetching;
  logic [27:0]         reach_limit;
  logic [27:0]         fetch_horizon;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fetching[c] = (state[c] == LIVE) & wanted[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      span_seen <= 1'b0;
      lone <= 1'b0;
    end else begin
      span_seen <= span_running;
      lone <= ((fetching & (fetching - 1'b1)) == '0) & ((fetching & ~bound) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      reach_limit <= 28'd0;
    end else begin
      reach_limit <= horizon_cap;
    end
  end

  assign fetch_horizon = (span_seen & lone & ~guess_room) ? reach_limit : horizon;

  // where the fetch beat stands against the segment end, the lookahead limit and the horizon, kept in flops for
  // the beat it moves to; the limit and the horizon only grow while the segment is open, so flags taken a cycle
  // early can only hold the beat back a cycle, and the segment end is known long before the fetch beat nears it
  logic        beat_inside;
  logic        beat_allowed;
  logic        beat_movable;
  logic        jump_taken;
  logic [27:0] step_beat;
  logic [3:0]  created_recently;

  assign jump_taken = (created_recently == '0) & (fetch_jump > fetch_beat);
  assign step_beat = jump_taken ? fetch_jump : fetch_beat + 28'd1;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      beat_inside <= 1'b0;
      beat_allowed <= 1'b0;
      beat_movable <= 1'b0;
    end else if (beat_done & jump_taken) begin
      beat_inside <= ~closed | (fetch_jump <= last_beat);
      beat_allowed <= (fetch_jump <= fetch_limit);
      beat_movable <= (fetch_jump < fetch_horizon) & (fetch_jump < fetch_limit);
    end else if (beat_done) begin
      beat_inside <= ~closed | (fetch_beat < last_beat);
      beat_allowed <= (fetch_beat < fetch_limit);
      beat_movable <= (fetch_beat < fetch_horizon) & (step_beat != fetch_horizon) & (fetch_beat < fetch_limit)
                    & (step_beat != fetch_limit);
    end else begin
      beat_inside <= ~closed | (fetch_beat <= last_beat);
      beat_allowed <= (fetch_beat <= fetch_limit);
      beat_movable <= (fetch_beat < fetch_horizon) & (fetch_beat < fetch_limit);
    end
  end

  // as the segment closes the horizon may step back to the segment end, so the flags are taken twice anew
  logic [1:0] closed_seen;
  logic       steady;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      closed_seen <= 2'b00;
    end else begin
      closed_seen <= {closed_seen[0], closed};
    end
  end

  assign steady = (closed_seen == {2{closed}});
  assign beat_open = active & steady & beat_inside & beat_allowed;

  // the lowest eligible context goes first
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] chosen;
  logic                last_eligible;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible[c] = beat_open & (state[c] == LIVE) & wanted[c] & ~exhausted[c] & (fetch_need[c] == fetch_beat);
    end
  end

  assign chosen = eligible & ~(eligible - 1'b1);
  assign any_eligible = |eligible;
  assign last_eligible = (eligible == chosen);

  always_comb begin
    fetch_context = 3'd0;
    next_fetch_line = 27'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (chosen[c]) begin
        fetch_context = fetch_context | 3'(c);
        next_fetch_line = next_fetch_line | fetch_line[c];
      end
    end
  end

  // where the next line of an offset lies, a cycle late and cleared while the line moves on; a context fetches at
  // most every second beat, so the delay seldom holds it back. The line of an issued context moves on a cycle
  // after the issue, from the decision register.
  logic [CONTEXTS-1:0] issued_last;

  always_ff @(posedge clk) begin
    if (rst | clear | rewind) begin
      issued_last <= '0;
    end else begin
      issued_last <= issue_stream ? chosen : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic moved;
      logic below;
      moved = (create & (free_context == 3'(c))) | (issue_stream & chosen[c]) | issued_last[c] | rewind
            | (wanted_now & (want_context == 3'(c)));
      below = ({1'b0, fetch_line[c]} < line_limit);
      if (rst | clear | moved) begin
        line_known[c] <= 1'b0;
        beyond[c] <= 1'b0;
      end else begin
        line_known[c] <= below;
        beyond[c] <= limit_closed & ~below;
      end
    end
  end

  assign issue_stream = |(chosen & line_known) & can_decide & ~rewinding;
  assign exhaust = |(chosen & beyond);

  // the entry at the fetch pointer is kept in flops; once the pointer moves on they are a cycle stale, and the
  // entry is neither started nor passed over until they hold it
  logic [27:0] start_first;
  logic [27:0] start_need;
  logic        start_fresh;
  logic        entry_done;

  always_ff @(posedge clk) begin
    if (rst | clear | rewind) begin
      start_fresh <= 1'b0;
    end else begin
      start_fresh <= ~entry_done;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival & (write_pointer == fetch_pointer)) begin
      start_beat <= arrival_beat;
      start_first <= arrival_line;
      start_context <= arrival_context;
      start_need <= stream_need;
    end else begin
      start_beat <= entry_beat[fetch_pointer[QW-1:0]];
      start_first <= entry_line[fetch_pointer[QW-1:0]];
      start_context <= entry_context[fetch_pointer[QW-1:0]];
      start_need <= entry_need[fetch_pointer[QW-1:0]];
    end
  end

  // while a span runs, a candidate not yet allocated and on an offset that is neither run nor fetched is
  // expected to be dropped at its allocation beat, so neither its start lines nor its offset's lines are fetched;
  // should it be taken after all, the compare side asks for a rewind
  logic        start_bound;
  logic        ahead;
  logic [27:0] want_stream;
  logic [26:0] want_line;

  always_comb begin
    start_bound = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((bound[c] | wanted[c]) & (start_context == 3'(c))) begin
        start_bound = 1'b1;
      end
    end
  end

  // an entry whose beat the fetch has already passed, which it may while a span runs, is passed over as well
  logic behind;

  assign ahead = (unfetched <= queued);
  assign behind = active & steady & start_valid & start_fresh & ~fetch_step & (start_beat < fetch_beat)
                & ~rewinding;
  // While the look-ups lead the compare pointer by 128 beats, the first offset that would be passed over is
  // fetched all the same, so that a chain after an edit in a copy finds its lines without a rewind. A shorter
  // lead bars it, because an unbound offset holds the fetch at the horizon.
  logic        guess_barred;
  logic [27:0] guess_floor;

  always_ff @(posedge clk) begin
    guess_floor <= compare_beat + GUESS_LEAD;
    guess_room <= (horizon >= guess_floor);
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      guess_barred <= 1'b0;
    end else begin
      guess_barred <= |(fetching & ~bound) | ~guess_room;
    end
  end

  assign skip_entry = ahead & ((start_due & ~fetch_step & span_seen & ~start_bound & guess_barred) | behind);
  assign want_stream = start_first + 28'd2;
  assign want_line = want_stream[27] ? 27'd0 : want_stream[26:0];

  // the lines of an offset start from its first entry fetched, a cycle after the decision, to keep the decision
  // off the context registers; the offset cannot be chosen before, because it is not yet wanted. A rewind in that
  // cycle decides the entry again, so it voids the delayed start.
  logic        wanted_now;
  logic [2:0]  want_context;
  logic [27:0] want_need;
  logic [26:0] want_first;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      wanted_now <= 1'b0;
    end else begin
      wanted_now <= want;
    end
  end

  always_ff @(posedge clk) begin
    want_context <= start_context;
    want_need <= start_need;
    want_first <= want_line;
  end

  assign start_valid = (fetch_pointer != write_pointer);
  assign start_line = start_first + {27'd0, fetch_step};
  assign start_due = beat_open & start_valid & start_fresh & (start_beat == fetch_beat) & ~any_eligible
                   & ~rewinding;
  assign start_inside = ~start_line[27] & (start_line < line_limit);
  assign start_skip = start_line[27] | (limit_closed & ~start_inside);
  assign issue_start = start_due & ~skip_entry & ~start_skip & start_inside & can_decide;
  assign step_done = start_due & ~skip_entry & (start_skip | issue_start);
  assign decide = skip_entry | (step_done & ~fetch_step);
  assign entry_done = skip_entry | (step_done & fetch_step);
  assign want = step_done & ~fetch_step;

  always_ff @(posedge clk) begin
    if (rst | clear | rewind) begin
      decision_valid <= 1'b0;
    end else if (issue_stream | issue_start) begin
      decision_valid <= 1'b1;
    end else if (pool_alloc) begin
      decision_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_stream | issue_start) begin
      decision_tag <= issue_stream ? fetch_context : START_TAG;
      decision_line <= issue_stream ? next_fetch_line : start_line[26:0];
    end
  end

  // earliest need of a running offset, and from it the next beat worth visiting, all a few cycles late; they can
  // only lag low, because the horizon bounds every candidate not yet queued and a new offset needs a beat past its
  // candidate's start lines, except for the cycles right after an offset is created, in which the fetch beat steps
  logic [27:0] stream_pair [4];
  logic [27:0] stream_half [2];
  logic [27:0] stream_need_min;
  logic [27:0] fetch_end;
  logic [27:0] limit_end;

  always_ff @(posedge clk) begin
    logic [27:0] running [CONTEXTS + 1];
    for (int c = 0; c < CONTEXTS; c++) begin
      running[c] = ((state[c] == LIVE) & wanted[c] & ~exhausted[c]) ? fetch_need[c] : BEAT_MAX;
    end
    running[CONTEXTS] = BEAT_MAX;
    for (int h = 0; h < 4; h++) begin
      stream_pair[h] <= lower(running[2 * h], running[2 * h + 1]);
    end
  end

  always_ff @(posedge clk) begin
    stream_half[0] <= lower(stream_pair[0], stream_pair[1]);
    stream_half[1] <= lower(stream_pair[2], stream_pair[3]);
    stream_need_min <= lower(stream_half[0], stream_half[1]);
    fetch_end <= closed ? last_beat + 28'd1 : BEAT_MAX;
    limit_end <= lower(fetch_limit, fetch_end);
    fetch_jump <= lower(lower(fetch_horizon, stream_need_min),
                        lower(limit_end, start_valid ? start_beat : BEAT_MAX));
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      created_recently <= 4'd0;
    end else begin
      created_recently <= {created_recently[2:0], create | wanted_now};
    end
  end

  // a beat is done when nothing is due at it, or as its last running line is decided
  assign beat_done = active & steady & (~any_eligible | (issue_stream & last_eligible))
                   & ~(start_valid & (~start_fresh | (start_beat == fetch_beat))) & beat_movable & beat_inside
                   & ~rewinding;

  // a rewind starts again from beat 0 and the candidate just taken, and jumps from there once the hold ends
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fetch_beat <= 28'd0;
      fetch_pointer <= '0;
      fetch_step <= 1'b0;
    end else if (rewind) begin
      fetch_beat <= 28'd0;
      fetch_pointer <= read_pointer - 1'b1;
      fetch_step <= 1'b0;
    end else begin
      if (beat_done) begin
        fetch_beat <= step_beat;
      end
      if (step_done) begin
        fetch_step <= ~fetch_step;
      end
      if (entry_done) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
    end
  end

  // requests
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      rd_req_valid <= 1'b0;
    end else if (pool_alloc) begin
      rd_req_valid <= 1'b1;
    end else if (rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
  end

  // the base is taken into a local flop, long before the first line of a segment is fetched
  logic [34:0] line_base;

  always_ff @(posedge clk) begin
    line_base <= seg_base[39:5];
  end

  always_ff @(posedge clk) begin
    if (pool_alloc) begin
      rd_req_id <= pool_slot[2:0];
      rd_req_addr <= {line_base + {8'd0, decision_line}, 5'd0};
    end
  end

  assign idle = ~rd_req_valid & ~decision_valid;

  // the head of the ring, a line of a running offset or a start line
  assign head_start = (head_tag == START_TAG);

  // a line of an offset that no longer runs can go out as soon as it reaches the head
  always_comb begin
    head_dead = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((head_tag == 3'(c)) & (state[c] == DRAIN)) begin
        head_dead = 1'b1;
      end
    end
  end

  // the head's need beat and line are kept in flops, taken a cycle ahead from the owner of each head that may
  // follow; the need equals that of the head's owner, so a pop moves the owner on from the head's own values
  logic [27:0] head_need;
  logic [27:0] popped_need;
  logic [26:0] popped_line;
  logic        again;
  logic [27:0] stay_need;
  logic [27:0] after_need;
  logic [26:0] stay_line;
  logic [26:0] after_line;

  assign popped_need = head_need + 28'd2;
  assign popped_line = head_line[26:0] + 27'd1;
  assign again = ~head_start & ~head_flushed & (after_tag == head_tag);

  always_comb begin
    stay_need = 28'd0;
    after_need = 28'd0;
    stay_line = 27'd0;
    after_line = 27'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (stay_tag == 3'(c)) begin
        stay_need = read_need[c];
        stay_line = read_line[c];
      end
      if (after_tag == 3'(c)) begin
        after_need = read_need[c];
        after_line = read_line[c];
      end
    end
    if (again) begin
      after_need = popped_need;
      after_line = popped_line;
    end
  end

  // the next head's need against the compare pointer of the next cycle: reached, or one beat ahead of it; both
  // heads that may follow are tested, so that the pop and the compare only select. Without a pop the head keeps
  // its need, except where its slot was taken just now, and such a head is not yet filled.
  logic [27:0] beat_next;
  logic [27:0] beat_after;
  logic [2:0]  stay_test;
  logic [2:0]  after_test;

  assign beat_next = compare_beat + 28'd1;
  assign beat_after = compare_beat + 28'd2;
  assign stay_test = {head_need <= compare_beat, head_need == beat_next, head_need == beat_after};
  assign after_test = {after_need <= compare_beat, after_need == beat_next, after_need == beat_after};

  always_ff @(posedge clk) begin
    logic [2:0] test;
    test = pop ? after_test : stay_test;
    head_need <= pop ? after_need : stay_need;
    head_line <= {1'b0, pop ? after_line : stay_line};
    if (compare) begin
      need_reached <= test[2] | test[1];
      need_ahead <= test[0];
    end else begin
      need_reached <= test[2];
      need_ahead <= test[1];
    end
  end

  // context updates; the chosen context's need is the fetch beat, and its line the one decided a cycle before
  logic [27:0] issued_need;
  logic [26:0] issued_line;

  assign issued_need = fetch_beat + 28'd2;
  assign issued_line = decision_line + 27'd1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic created;
      logic attached;
      logic taken;
      logic issued;
      logic popped;
      logic first;
      logic returned;
      created = create & (free_context == 3'(c));
      attached = attach & (match_context == 3'(c));
      taken = queue_take & (queue_context == 3'(c));
      issued = issue_stream & chosen[c];
      popped = pop_continuous & (head_tag == 3'(c));
      first = wanted_now & (want_context == 3'(c)) & ~wanted[c] & ~rewind;
      returned = line_held & (held_tag == 3'(c));
      if (rst | clear) begin
        state[c] <= FREE;
        ring_count[c] <= 9'd0;
        references[c] <= '0;
        wanted[c] <= 1'b0;
      end else begin
        if (created) begin
          wanted[c] <= 1'b0;
        end else if (first) begin
          wanted[c] <= 1'b1;
        end else if (rewind) begin
          wanted[c] <= wanted[c] & bound_last[c];
        end
        if (rewind & decision_valid & (decision_tag == 3'(c))) begin
          ring_count[c] <= ring_count[c] - 9'd1;
        end else if (issued & ~popped) begin
          ring_count[c] <= ring_count[c] + 9'd1;
        end else if (popped & ~issued) begin
          ring_count[c] <= ring_count[c] - 9'd1;
        end
        references[c] <= references[c] + (QW + 1)'(created | attached) - (QW + 1)'(taken);
        case (state[c])
          FREE: begin
            if (created) begin
              state[c] <= LIVE;
            end
          end
          LIVE: begin
            if ((references[c] == '0) & ~bound[c] & ~attached & ~offset_match[c]) begin
              state[c] <= DRAIN;
            end
          end
          default: begin
            if (ring_count[c] == 9'd0) begin
              state[c] <= FREE;
            end
          end
        endcase
      end
      if (created) begin
        context_offset[c] <= arrival_offset;
        fetch_need[c] <= stream_need;
        fetch_line[c] <= stream_line;
        read_need[c] <= stream_need;
        read_line[c] <= stream_line;
        exhausted[c] <= 1'b0;
      end else if (first) begin
        fetch_need[c] <= want_need;
        fetch_line[c] <= want_first;
        read_need[c] <= want_need;
        read_line[c] <= want_first;
        exhausted[c] <= 1'b0;
      end else if (rewind & returned) begin
        // the pool drops a line held ahead of its beat at a rewind, so its offset steps back to fetch it again
        fetch_need[c] <= read_need[c] - 28'd2;
        fetch_line[c] <= read_line[c] - 27'd1;
        read_need[c] <= read_need[c] - 28'd2;
        read_line[c] <= read_line[c] - 27'd1;
        exhausted[c] <= 1'b0;
      end else if (rewind) begin
        fetch_need[c] <= read_need[c];
        fetch_line[c] <= read_line[c];
        exhausted[c] <= 1'b0;
      end else begin
        if (issued) begin
          fetch_need[c] <= issued_need;
        end
        if (issued_last[c]) begin
          fetch_line[c] <= issued_line;
        end
        if (exhaust & chosen[c]) begin
          exhausted[c] <= 1'b1;
        end
        if (popped & ~head_flushed) begin
          read_need[c] <= popped_need;
          read_line[c] <= popped_line;
        end
      end
    end
  end

endmodule
