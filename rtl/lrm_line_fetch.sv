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
  input  logic         queue_take,

  input  logic [3:0]   track_busy,
  input  logic [2:0]   track_context [4],

  input  logic [2:0]   head_tag,
  input  logic [2:0]   stay_tag,
  input  logic [2:0]   after_tag,
  input  logic         pop,
  output logic         head_start,
  output logic [27:0]  head_line,
  output logic [27:0]  head_need,
  output logic         head_dead,
  input  logic         pop_continuous,

  output logic         pool_alloc,
  output logic [2:0]   pool_tag,
  input  logic [7:0]   pool_slot,
  input  logic         pool_space,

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
  localparam int DEPTH = 8;
  localparam int QW = $clog2(DEPTH);
  localparam logic [27:0] LOOKAHEAD = 28'd288;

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

  // a line is fetched only when it is known to lie inside the segment
  function automatic logic line_inside(input logic [26:0] line, input logic known, input logic [31:0] known_length,
                                       input logic [27:0] received);
    if (known) begin
      line_inside = ({line, 5'd0} < known_length);
    end else begin
      line_inside = ({1'b0, line, 5'd0} + 33'd32 <= {1'b0, received, 4'd0});
    end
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
  logic [CONTEXTS-1:0] bound;

  // an offset is bound while a busy comparator runs on it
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
  logic [31:0] entry_offset [DEPTH];
  logic [7:0]  entry_position [DEPTH];
  logic [27:0] entry_line [DEPTH];
  logic [2:0]  entry_context [DEPTH];
  logic [QW:0] write_pointer;
  logic [QW:0] fetch_pointer;
  logic [QW:0] read_pointer;
  logic [QW:0] queued;
  logic [QW:0] unfetched;
  logic [QW:0] occupied;
  logic        fetch_step;

  // an entry stays until it is both allocated and has its start lines fetched
  assign queued = write_pointer - read_pointer;
  assign unfetched = write_pointer - fetch_pointer;
  assign occupied = (unfetched > queued) ? unfetched : queued;
  assign queue_valid = (queued != '0);

  // arrivals, one register stage after the port
  logic        take;
  logic        hit_take;
  logic        arrival;
  logic [31:0] arrival_position;
  logic [31:0] arrival_offset;
  logic [27:0] arrival_beat;
  logic [4:0]  arrival_phase;
  logic        arrival_early;
  logic [31:0] early_need;
  logic [27:0] stream_need;
  logic [27:0] arrival_line;
  logic [27:0] arrival_stream;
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
      arrival <= 1'b0;
    end else begin
      arrival <= hit_take;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_take) begin
      arrival_position <= res_pos;
      arrival_offset <= res_pos - res_cand;
      arrival_beat <= reach_beat(res_pos);
    end
  end

  // the offset's first running line follows the two start lines, or is line 0 when they lie before the segment
  assign arrival_phase = {arrival_beat[0], 4'd0} - arrival_offset[4:0];
  assign early_need = arrival_offset - 32'd17;
  assign arrival_line = first_line(arrival_beat, arrival_offset);
  assign arrival_stream = arrival_line + 28'd2;
  assign arrival_early = arrival_stream[27];
  assign stream_line = arrival_early ? 27'd0 : arrival_stream[26:0];
  assign stream_need = arrival_early ? early_need[31:4] : arrival_beat + {26'd0, ~arrival_phase[4], arrival_phase[4]};

  always_comb begin
    matched = 1'b0;
    match_context = 3'd0;
    free_context = 3'd0;
    free_count = 4'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if ((state[c] == LIVE) & (context_offset[c] == arrival_offset)) begin
        matched = 1'b1;
        match_context = 3'(c);
      end
      if (state[c] == FREE) begin
        free_context = 3'(c);
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      free_count = free_count + {3'd0, state[c] == FREE};
    end
  end

  assign attach = arrival & matched;
  assign create = arrival & ~matched;
  assign arrival_context = matched ? match_context : free_context;

  // room for the entry in the stage, the one taken now and one more
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= ({1'b0, occupied} + (QW + 2)'(arrival) + (QW + 2)'(hit_take) <= (QW + 2)'(DEPTH - 1))
                 & (free_count > {3'd0, create} + {3'd0, hit_take});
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
      entry_offset[write_pointer[QW-1:0]] <= arrival_offset;
      entry_position[write_pointer[QW-1:0]] <= arrival_position[7:0];
      entry_line[write_pointer[QW-1:0]] <= arrival_line;
      entry_context[write_pointer[QW-1:0]] <= arrival_context;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // the head entry is kept in flops, read one cycle ahead
  logic [QW:0] read_next;

  assign read_next = read_pointer + (QW + 1)'(queue_take);

  always_ff @(posedge clk) begin
    if (arrival & (write_pointer == read_next)) begin
      queue_beat <= arrival_beat;
      queue_offset <= arrival_offset;
      queue_position <= arrival_position[7:0];
      queue_context <= arrival_context;
      queue_line <= arrival_line;
    end else begin
      queue_beat <= entry_beat[read_next[QW-1:0]];
      queue_offset <= entry_offset[read_next[QW-1:0]];
      queue_position <= entry_position[read_next[QW-1:0]];
      queue_context <= entry_context[read_next[QW-1:0]];
      queue_line <= entry_line[read_next[QW-1:0]];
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

  assign horizon_raw = (end_armed & res_end) ? BEAT_MAX : reach_beat(res_valid ? res_pos : res_frontier);
  assign horizon_cap = (end_armed & res_end) ? BEAT_MAX : reach_beat(closed ? length : {head, 4'd0});

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      horizon <= 28'd0;
    end else begin
      horizon <= lower(horizon_raw, horizon_cap);
    end
  end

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
  logic        line_known [CONTEXTS];
  logic        beyond [CONTEXTS];

  // a decided line waits in one register until the request slice takes it, and gets its ring slot then
  assign pool_alloc = decision_valid & (~rd_req_valid | rd_req_ready) & pool_space;
  assign pool_tag = decision_tag;
  assign can_decide = ~decision_valid | pool_alloc;

  // lines are fetched at most 288 beats ahead of the compare pointer, which covers 300 cycles of latency with the
  // compare pointer slowed by the lines it pops; fetching further only adds lines past span ends that nothing reads
  logic [27:0] fetch_limit;

  always_ff @(posedge clk) begin
    fetch_limit <= compare_beat + LOOKAHEAD;
  end

  assign beat_open = active & (~closed | (fetch_beat <= last_beat)) & (fetch_beat <= fetch_limit);

  logic [CONTEXTS-1:0] eligible;
  logic                last_eligible;

  always_comb begin
    any_eligible = 1'b0;
    fetch_context = 3'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      eligible[c] = beat_open & (state[c] == LIVE) & ~exhausted[c] & (fetch_need[c] == fetch_beat);
      if (eligible[c]) begin
        any_eligible = 1'b1;
        fetch_context = 3'(c);
      end
    end
    last_eligible = ((eligible & (eligible - 1'b1)) == '0);
  end

  // where the next line of an offset lies, a cycle late and cleared when the line moves on; a context fetches at
  // most every second beat, so the delay never holds it back
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic moved;
      moved = (create & (free_context == 3'(c))) | (issue_stream & (fetch_context == 3'(c)));
      if (rst | clear | moved) begin
        line_known[c] <= 1'b0;
        beyond[c] <= 1'b0;
      end else begin
        line_known[c] <= line_inside(fetch_line[c], closed, length, head);
        beyond[c] <= closed & ~line_inside(fetch_line[c], closed, length, head);
      end
    end
  end

  assign next_fetch_line = fetch_line[fetch_context];
  assign issue_stream = any_eligible & line_known[fetch_context] & can_decide;
  assign exhaust = any_eligible & beyond[fetch_context];

  // the entry at the fetch pointer is kept in flops, read one cycle ahead
  logic [QW:0] fetch_next;
  logic [27:0] start_first;

  assign fetch_next = fetch_pointer + (QW + 1)'(step_done & fetch_step);

  always_ff @(posedge clk) begin
    if (arrival & (write_pointer == fetch_next)) begin
      start_beat <= arrival_beat;
      start_first <= arrival_line;
    end else begin
      start_beat <= entry_beat[fetch_next[QW-1:0]];
      start_first <= entry_line[fetch_next[QW-1:0]];
    end
  end

  assign start_valid = (fetch_pointer != write_pointer);
  assign start_line = start_first + {27'd0, fetch_step};
  assign start_due = beat_open & start_valid & (start_beat == fetch_beat) & ~any_eligible;
  assign start_inside = ~start_line[27] & line_inside(start_line[26:0], closed, length, head);
  assign start_skip = start_line[27] | (closed & ~start_inside);
  assign issue_start = start_due & ~start_skip & start_inside & can_decide;
  assign step_done = start_due & (start_skip | issue_start);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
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
  logic [27:0] stream_need_min;
  logic [27:0] fetch_end;
  logic [2:0]  created_recently;

  always_ff @(posedge clk) begin
    logic [27:0] running [CONTEXTS + 1];
    for (int c = 0; c < CONTEXTS; c++) begin
      running[c] = ((state[c] == LIVE) & ~exhausted[c]) ? fetch_need[c] : BEAT_MAX;
    end
    running[CONTEXTS] = BEAT_MAX;
    for (int h = 0; h < 4; h++) begin
      stream_pair[h] <= lower(running[2 * h], running[2 * h + 1]);
    end
  end

  always_ff @(posedge clk) begin
    stream_need_min <= lower(lower(stream_pair[0], stream_pair[1]), lower(stream_pair[2], stream_pair[3]));
    fetch_end <= closed ? last_beat + 28'd1 : BEAT_MAX;
    fetch_jump <= lower(lower(horizon, stream_need_min),
                        lower(lower(fetch_limit, fetch_end), start_valid ? start_beat : BEAT_MAX));
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      created_recently <= 3'd0;
    end else begin
      created_recently <= {created_recently[1:0], create};
    end
  end

  // a beat is done when nothing is due at it, or as its last running line is decided
  assign beat_done = active & (~any_eligible | (issue_stream & last_eligible))
                   & ~(start_valid & (start_beat == fetch_beat)) & (fetch_beat < horizon)
                   & (~closed | (fetch_beat <= last_beat)) & (fetch_beat < fetch_limit);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fetch_beat <= 28'd0;
      fetch_pointer <= '0;
      fetch_step <= 1'b0;
    end else begin
      if (beat_done) begin
        fetch_beat <= ((created_recently == 3'd0) & (fetch_jump > fetch_beat)) ? fetch_jump : fetch_beat + 28'd1;
      end
      if (step_done) begin
        fetch_step <= ~fetch_step;
        if (fetch_step) begin
          fetch_pointer <= fetch_pointer + 1'b1;
        end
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

  always_ff @(posedge clk) begin
    if (pool_alloc) begin
      rd_req_id <= pool_slot[2:0];
      rd_req_addr <= {seg_base[39:5] + {8'd0, decision_line}, 5'd0};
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

  // the head's need beat and line are kept in flops, taken a cycle ahead from the owner of each head that may follow
  logic [27:0] stay_need;
  logic [27:0] after_need;
  logic [26:0] stay_line;
  logic [26:0] after_line;

  always_comb begin
    stay_need = 28'd0;
    after_need = 28'd0;
    stay_line = 27'd0;
    after_line = 27'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      logic again;
      again = ~head_start & (head_tag == 3'(c));
      if (stay_tag == 3'(c)) begin
        stay_need = read_need[c];
        stay_line = read_line[c];
      end
      if (after_tag == 3'(c)) begin
        after_need = read_need[c] + {26'd0, again, 1'b0};
        after_line = read_line[c] + {26'd0, again};
      end
    end
  end

  always_ff @(posedge clk) begin
    head_need <= pop ? after_need : stay_need;
    head_line <= {1'b0, pop ? after_line : stay_line};
  end

  // context updates
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic created;
      logic attached;
      logic taken;
      logic issued;
      logic popped;
      created = create & (free_context == 3'(c));
      attached = attach & (match_context == 3'(c));
      taken = queue_take & (queue_context == 3'(c));
      issued = issue_stream & (fetch_context == 3'(c));
      popped = pop_continuous & (head_tag == 3'(c));
      if (rst | clear) begin
        state[c] <= FREE;
        ring_count[c] <= 9'd0;
        references[c] <= '0;
      end else begin
        ring_count[c] <= ring_count[c] + {8'd0, issued} - {8'd0, popped};
        references[c] <= references[c] + (QW + 1)'(created | attached) - (QW + 1)'(taken);
        case (state[c])
          FREE: begin
            if (created) begin
              state[c] <= LIVE;
            end
          end
          LIVE: begin
            if ((references[c] == '0) & ~bound[c] & ~attached) begin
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
      end else begin
        if (issued) begin
          fetch_need[c] <= fetch_need[c] + 28'd2;
          fetch_line[c] <= fetch_line[c] + 27'd1;
        end
        if (exhaust & (fetch_context == 3'(c))) begin
          exhausted[c] <= 1'b1;
        end
        if (popped) begin
          read_need[c] <= read_need[c] + 28'd2;
          read_line[c] <= read_line[c] + 27'd1;
        end
      end
    end
  end

endmodule
