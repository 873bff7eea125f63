module lrm_verify (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic [39:0] cfg_seg_base,
  input  logic seg_start,
  input  logic [31:0] seg_bytes,
  input  logic seg_closed,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0] beat_count,
  input  logic beat_last,
  input  logic beat_take,
  output logic dline_ready,
  input  logic res_valid,
  input  logic [31:0] res_pos,
  input  logic [31:0] res_cand,
  input  logic res_hit,
  output logic res_ready,
  input  logic [31:0] res_frontier,
  input  logic res_end,
  output logic sp_valid,
  output logic [31:0] sp_start,
  output logic [10:0] sp_len,
  output logic [31:0] sp_offset,
  input  logic sp_ready,
  output logic [31:0] sp_frontier,
  output logic sp_end,
  input  logic tl_req_valid,
  input  logic [27:0] tl_req_beat,
  output logic tl_req_ready,
  output logic tl_rsp_valid,
  output logic [127:0] tl_rsp_data,
  input  logic [27:0] tl_free_beat,
  output logic [31:0] cnt_candidates,
  output logic err_dram,
  output logic rd_req_valid,
  output logic [2:0] rd_req_id,
  output logic [39:0] rd_req_addr,
  input  logic rd_req_ready,
  input  logic rd_rsp_valid,
  input  logic [2:0] rd_rsp_id,
  input  logic [255:0] rd_rsp_data,
  input  logic rd_rsp_err,
  output logic rd_rsp_ready,
  input  logic bist_rst,
  input  logic bist_active,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd,
  output logic [3:0] bist_fail_cand,
  output logic [3:0] bist_fail_dline
);

  import lrm_pkg::*;

  localparam logic [27:0] BEAT_MAX = 28'hfffffff;
  localparam logic [4:0]  CHAIN_BEATS = 5'd16;

  // segment
  logic        clear;
  logic        active;
  logic        mask_valid;
  logic [27:0] mask_beat;
  logic        compare;
  logic        hold_busy;
  logic        pop_ahead;
  logic        continuous_pop;
  logic        jump;
  logic        window;
  logic        head_dead;

  assign clear = seg_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (seg_start) begin
      active <= (cfg_pass == PASS_TWO);
    end
  end

  // delay line
  logic [27:0]  head;
  logic         closed;
  logic [31:0]  length;
  logic [27:0]  last_beat;
  logic         restart;
  logic [27:0]  restart_beat;
  logic         consume;
  logic         front_valid;
  logic [127:0] front_data;
  logic [3:0]   dline_ce;
  logic [3:0]   dline_we;
  logic [7:0]   dline_addr [4];
  logic [127:0] dline_wd;
  logic [127:0] dline_rd [4];

  assign last_beat = length[31:4];

  lrm_delay_line u_delay_line (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .clear(clear),
    .pass_two(cfg_pass == PASS_TWO),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .dline_ready(dline_ready),
    .head(head),
    .closed(closed),
    .length(length),
    .restart_beat(restart_beat),
    .restart(restart),
    .consume(consume),
    .front_valid(front_valid),
    .front_data(front_data),
    .tl_req_valid(tl_req_valid),
    .tl_req_beat(tl_req_beat),
    .tl_req_ready(tl_req_ready),
    .tl_rsp_valid(tl_rsp_valid),
    .tl_rsp_data(tl_rsp_data),
    .tl_free_beat(tl_free_beat),
    .ram_ce(dline_ce),
    .ram_we(dline_we),
    .ram_addr(dline_addr),
    .ram_wd(dline_wd),
    .ram_rd(dline_rd)
  );

  generate
    for (genvar k = 0; k < 4; k++) begin : g_dline
      lrm_sram #(
        .DEPTH(256),
        .WIDTH(128)
      ) u_dline_ram (
        .clk(clk),
        .bist_rst(bist_rst),
        .test_en(test_en),
        .ce(dline_ce[k]),
        .we(dline_we[k]),
        .addr(dline_addr[k]),
        .wd(dline_wd),
        .rd(dline_rd[k]),
        .bist_active(bist_active),
        .bist_cmd(bist_cmd),
        .bist_fail(bist_fail_dline[k])
      );
    end
  endgenerate

  // candidate line pool
  logic         pool_alloc;
  logic [2:0]   pool_tag;
  logic [2:0]   head_tag;
  logic [2:0]   stay_tag;
  logic [2:0]   after_tag;
  logic [7:0]   pool_slot;
  logic         pool_space;
  logic         pool_empty;
  logic         pool_ready;
  logic         pop;
  logic [27:0]  pop_line;
  logic         pop_early;
  logic         rewind;
  logic         head_flushed;
  logic [2:0]   hold_tag;
  logic         running;
  logic         span_long;
  logic         line_valid;
  logic [27:0]  line_index;
  logic [27:0]  line_back_one;
  logic [27:0]  line_back_two;
  logic [255:0] line_data;
  logic         line_error;
  logic [3:0]   pool_ce;
  logic [3:0]   pool_we;
  logic [5:0]   pool_addr [4];
  logic [255:0] pool_rd [4];

  assign rd_rsp_ready = 1'b1;

  lrm_line_pool u_line_pool (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .clear(clear),
    .alloc(pool_alloc),
    .alloc_tag(pool_tag),
    .alloc_slot(pool_slot),
    .space(pool_space),
    .empty(pool_empty),
    .fill_valid(rd_rsp_valid),
    .fill_id(rd_rsp_id),
    .fill_data(rd_rsp_data),
    .fill_error(rd_rsp_err),
    .head_ready(pool_ready),
    .flush(rewind),
    .head_flushed(head_flushed),
    .head_tag(head_tag),
    .stay_tag(stay_tag),
    .after_tag(after_tag),
    .pop(pop),
    .pop_ahead(pop_early),
    .pop_index(pop_line),
    .compare(compare),
    .release_hold(jump),
    .hold_busy(hold_busy),
    .hold_tag(hold_tag),
    .line_valid(line_valid),
    .line_index(line_index),
    .line_back_one(line_back_one),
    .line_back_two(line_back_two),
    .line_data(line_data),
    .line_error(line_error),
    .ram_ce(pool_ce),
    .ram_we(pool_we),
    .ram_addr(pool_addr),
    .ram_rd(pool_rd)
  );

  generate
    for (genvar k = 0; k < 4; k++) begin : g_pool
      lrm_sram #(
        .DEPTH(64),
        .WIDTH(256)
      ) u_pool_ram (
        .clk(clk),
        .bist_rst(bist_rst),
        .test_en(test_en),
        .ce(pool_ce[k]),
        .we(pool_we[k]),
        .addr(pool_addr[k]),
        .wd(rd_rsp_data),
        .rd(pool_rd[k]),
        .bist_active(bist_active),
        .bist_cmd(bist_cmd),
        .bist_fail(bist_fail_cand[k])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst) begin
      err_dram <= 1'b0;
    end else begin
      err_dram <= rd_rsp_valid & rd_rsp_err;
    end
  end

  // fetch order and candidate queue
  logic [27:0]  beat;
  logic [27:0]  horizon;
  logic         queue_valid;
  logic [7:0]   queue_position;
  logic [31:0]  queue_offset;
  logic [2:0]   queue_context;
  logic [27:0]  queue_beat;
  logic [27:0]  queue_line;
  logic         queue_skipped;
  logic         queue_known;
  logic         queue_before;
  logic         second_valid;
  logic [27:0]  second_beat;
  logic         queue_take;
  logic [3:0]   busy;
  logic [2:0]   track_context [4];
  logic         head_start;
  logic         need_reached;
  logic [27:0]  line_limit;
  logic         limit_closed;
  logic [27:0]  head_line;
  logic         pop_continuous;
  logic         fetch_idle;

  lrm_line_fetch u_line_fetch (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .count_clear(seg_start & (cfg_pass == PASS_TWO)),
    .active(active),
    .seg_base(cfg_seg_base),
    .closed(closed),
    .length(length),
    .head(head),
    .last_beat(last_beat),
    .compare_beat(beat),
    .span_running(span_long),
    .rewind(rewind),
    .res_valid(res_valid),
    .res_pos(res_pos),
    .res_cand(res_cand),
    .res_hit(res_hit),
    .res_ready(res_ready),
    .res_frontier(res_frontier),
    .res_end(res_end),
    .cnt_candidates(cnt_candidates),
    .horizon(horizon),
    .queue_valid(queue_valid),
    .queue_position(queue_position),
    .queue_offset(queue_offset),
    .queue_context(queue_context),
    .queue_beat(queue_beat),
    .queue_line(queue_line),
    .queue_skipped(queue_skipped),
    .queue_known(queue_known),
    .queue_before(queue_before),
    .second_valid(second_valid),
    .second_beat(second_beat),
    .queue_take(queue_take),
    .track_busy(busy),
    .track_context(track_context),
    .head_tag(head_tag),
    .stay_tag(stay_tag),
    .after_tag(after_tag),
    .pop(pop),
    .head_start(head_start),
    .compare(compare),
    .need_reached(need_reached),
    .need_ahead(pop_ahead),
    .head_dead(head_dead),
    .head_line(head_line),
    .pop_continuous(pop_continuous),
    .head_flushed(head_flushed),
    .line_held(hold_busy),
    .held_tag(hold_tag),
    .pool_alloc(pool_alloc),
    .pool_tag(pool_tag),
    .pool_slot(pool_slot),
    .pool_space(pool_space),
    .line_limit(line_limit),
    .limit_closed(limit_closed),
    .rd_req_valid(rd_req_valid),
    .rd_req_id(rd_req_id),
    .rd_req_addr(rd_req_addr),
    .rd_req_ready(rd_req_ready),
    .idle(fetch_idle)
  );

  // comparators
  logic [3:0]   alloc;
  logic [3:0]   ready;
  logic [31:0]  offset [4];
  logic [15:0]  equal_mask [4];
  logic [3:0]   establish;
  logic [31:0]  establish_start;
  logic [3:0]   establish_index;
  logic         finish;
  logic [3:0]   has_pending;
  logic [3:0]   chain_active;
  logic [31:0]  chain_start [4];
  logic [31:0]  piece_start [4];
  logic [4:0]   chain_from [4];
  logic [31:0]  run_start [4];
  logic [7:0]   stamp;
  logic [3:0]   piece_valid;
  logic [31:0]  piece_head_start [4];
  logic [10:0]  piece_head_length [4];
  logic [31:0]  piece_head_offset [4];
  logic [7:0]   piece_head_stamp [4];
  logic [3:0]   piece_take;
  logic [3:0]   piece_room;
  logic [15:0]  beat_inside;

  generate
    for (genvar t = 0; t < 4; t++) begin : g_track
      lrm_comparator u_comparator (
        .clk(clk),
        .rst(rst),
        .test_en(test_en),
        .clear(clear),
        .alloc(alloc[t]),
        .alloc_beat(beat),
        .alloc_offset(queue_offset),
        .alloc_context(queue_context),
        .alloc_line(queue_line),
        .busy(busy[t]),
        .offset(offset[t]),
        .context_id(track_context[t]),
        .line_valid(line_valid),
        .line_index(line_index),
        .line_back_one(line_back_one),
        .line_back_two(line_back_two),
        .line_data(line_data),
        .line_error(line_error),
        .line_limit(line_limit),
        .limit_closed(limit_closed),
        .ready(ready[t]),
        .compare(compare),
        .beat_data(front_data),
        .beat_inside(beat_inside),
        .equal_mask(equal_mask[t]),
        .establish(establish[t]),
        .establish_start(establish_start),
        .establish_index(establish_index),
        .finish(finish),
        .finish_beat(mask_beat),
        .has_pending(has_pending[t]),
        .chain_active(chain_active[t]),
        .chain_start(chain_start[t]),
        .piece_start(piece_start[t]),
        .chain_from(chain_from[t]),
        .run_start(run_start[t]),
        .stamp(stamp),
        .piece_valid(piece_valid[t]),
        .piece_head_start(piece_head_start[t]),
        .piece_head_length(piece_head_length[t]),
        .piece_head_offset(piece_head_offset[t]),
        .piece_head_stamp(piece_head_stamp[t]),
        .piece_take(piece_take[t]),
        .piece_room(piece_room[t])
      );
    end
  endgenerate

  // allocated candidates waiting for their window beat
  logic [3:0]  pending_window [32];
  logic [3:0]  pending_index [32];
  logic [1:0]  pending_track [32];
  logic [5:0]  pending_head;
  logic [5:0]  pending_tail;
  logic [5:0]  pending_count [4];
  logic        pending_empty;
  logic [3:0]  head_window;
  logic [3:0]  window_index;
  logic [1:0]  window_track;
  logic [1:0]  target_track;
  logic        placed;

  assign pending_empty = (pending_head == pending_tail);

  // the oldest entry is kept in flops, read a cycle ahead for both heads that may follow; placing and taking an
  // entry never fall in one cycle
  logic [5:0] head_after;

  assign head_after = pending_head + 6'd1;

  always_ff @(posedge clk) begin
    if (placed & (pending_tail == pending_head)) begin
      head_window <= queue_position[7:4];
      window_index <= queue_position[3:0];
      window_track <= target_track;
    end else if (window) begin
      head_window <= pending_window[head_after[4:0]];
      window_index <= pending_index[head_after[4:0]];
      window_track <= pending_track[head_after[4:0]];
    end
  end

  // a window takes two cycles, the first to test its run and its cover and to find its reach, the second to start
  // the chain; nothing that these read changes between the two
  logic        window_due;
  logic        window_armed;
  logic [31:0] window_position;
  logic [31:0] window_low;
  logic [15:0] window_range;
  logic [15:0] window_unequal;
  logic [31:0] window_reach;
  logic [31:0] first_run;
  logic [31:0] first_reach;
  logic        first_whole;
  logic [3:0]  first_covered;
  logic        finish_ready;

  assign window_due = mask_valid & ~pending_empty & (head_window == mask_beat[3:0]);
  assign window = window_due & window_armed;

  always_ff @(posedge clk) begin
    if (rst | clear | window) begin
      window_armed <= 1'b0;
    end else if (window_due) begin
      window_armed <= 1'b1;
    end
  end

  // the window is equal throughout when its beat has no unequal byte up to the anchor and the run before the beat
  // reaches back past its first byte; the earliest byte the span may reach back to follows from the offset
  assign window_position = {mask_beat, window_index};
  assign window_low = window_position - 32'd31;
  assign window_range = 16'hffff >> (4'd15 - window_index);
  assign window_unequal = ~equal_mask[window_track] & window_range;
  assign window_reach = ((window_position >= 32'd159) & (window_position - 32'd159 > offset[window_track]))
                      ? window_position - 32'd159 : offset[window_track];

  // a chain that still runs at the anchor covers the window when it started at or before the window's first byte
  always_ff @(posedge clk) begin
    first_run <= run_start[window_track];
    first_reach <= window_reach;
    first_whole <= ~|window_unequal & (run_start[window_track] <= window_low);
    for (int t = 0; t < 4; t++) begin
      logic [15:0] ended;
      ended = ~equal_mask[t] & window_range & (16'hffff << chain_from[t]);
      first_covered[t] <= chain_active[t] & (chain_start[t] <= window_low) & ~|ended;
    end
  end

  assign establish_start = (first_run > first_reach) ? first_run : first_reach;
  assign establish_index = window_index;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      establish[t] = window & (window_track == 2'(t)) & first_whole & ~|first_covered;
    end
  end

  // end of the beat on every comparator, once each has room for a piece
  assign finish_ready = &piece_room;
  assign finish = mask_valid & ~window_due & finish_ready;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      has_pending[t] = (pending_count[t] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      stamp <= 8'd0;
    end else if (finish) begin
      stamp <= stamp + 8'd1;
    end
  end

  // beat engine
  logic        any_busy;
  logic        all_ready;
  logic        past_end;
  logic        virtual_beat;
  logic        queue_due;
  logic [1:0]  start_step;
  logic [27:0] start_first;
  logic [27:0] start_line;
  logic        start_inside;
  logic        start_skip;
  logic        start_pop;
  logic        allocate;
  logic [27:0] jump_beat;
  logic        joined;
  logic [1:0]  join_track;
  logic        free_found;
  logic [1:0]  free_track;
  logic        done;

  assign any_busy = |busy;
  assign all_ready = &ready;

  // where the compare pointer stands against the segment end, the horizon and the queue head, kept in flops for
  // the beat it moves to, and after a take for the entry behind the head. The horizon only grows while the
  // segment is open, and a queue head that arrives meanwhile lies at or after the horizon, so these flags are
  // never wrong for a compare. After a jump they are taken again before the next decision, and as the segment
  // closes, when the horizon may step back to the segment end, twice.
  logic [27:0] beat_step;
  logic        beat_below;
  logic        beat_at_last;
  logic        beat_at_horizon;
  logic        beat_at_queue;
  logic        flag_before;
  logic        flag_last;
  logic        flag_past;
  logic        flag_horizon;
  logic        flag_queue;
  logic        flag_jumped;
  logic [1:0]  flag_closed;
  logic        settled;

  assign beat_step = beat + 28'd1;
  assign beat_below = (beat < last_beat);
  assign beat_at_last = (beat_step == last_beat);
  assign beat_at_horizon = (beat_step == horizon);
  assign beat_at_queue = (beat_step == queue_beat);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      flag_before <= 1'b0;
      flag_last <= 1'b0;
      flag_past <= 1'b0;
      flag_horizon <= 1'b0;
      flag_queue <= 1'b0;
      flag_jumped <= 1'b1;
      flag_closed <= 2'b00;
    end else begin
      flag_jumped <= jump;
      flag_closed <= {flag_closed[0], closed};
      if (compare) begin
        flag_before <= beat_below & ~beat_at_last;
        flag_last <= beat_at_last;
        flag_past <= closed & ~beat_below;
        flag_horizon <= (horizon > beat) & ~beat_at_horizon;
        flag_queue <= queue_valid & ((queue_beat <= beat) | beat_at_queue);
      end else begin
        flag_before <= beat_below;
        flag_last <= (beat == last_beat);
        flag_past <= closed & (beat > last_beat);
        flag_horizon <= (horizon > beat);
        flag_queue <= queue_take ? second_valid & (second_beat <= beat) : queue_valid & (queue_beat <= beat);
      end
    end
  end

  assign settled = ~flag_jumped & (flag_closed == {2{closed}});
  assign past_end = flag_past;
  assign virtual_beat = closed & (flag_past | (flag_last & (length[3:0] == 4'd0)));
  assign queue_due = flag_queue;

  // bytes of the beat before the segment end
  always_comb begin
    if (~closed | flag_before) begin
      beat_inside = 16'hffff;
    end else if (flag_last) begin
      beat_inside = ~(16'hffff << length[3:0]);
    end else begin
      beat_inside = 16'h0000;
    end
  end

  // start lines of the candidate just allocated, skipped where they lie outside the segment; whether a line lies
  // inside or past it is known a cycle late and cleared at each step, and both answers only ever turn from no to
  // yes, so the delay costs a cycle and never a wrong decision
  logic start_known_in;
  logic start_known_out;

  assign start_line = start_first + {27'd0, start_step == 2'd2};
  assign start_inside = ~start_line[27] & (start_line < line_limit);

  always_ff @(posedge clk) begin
    if (rst | clear | allocate | start_pop | start_skip) begin
      start_known_in <= 1'b0;
      start_known_out <= 1'b0;
    end else begin
      start_known_in <= start_inside;
      start_known_out <= start_line[27] | (limit_closed & ~start_inside);
    end
  end

  assign start_skip = (start_step != 2'd0) & start_known_out;
  assign start_pop = (start_step != 2'd0) & start_known_in & pool_ready & ~hold_busy & head_start & ~head_flushed
                   & ~rewind;

  assign allocate = active & settled & (start_step == 2'd0) & queue_due & queue_known & ~mask_valid;

  assign compare = active & settled & ~past_end & any_busy & (start_step == 2'd0) & ~queue_due & flag_horizon
                 & all_ready & (virtual_beat | front_valid) & (~mask_valid | finish);
  assign consume = compare & ~virtual_beat;

  // a running offset's line goes out once its comparator is at most one beat from moving onto the line before it,
  // but not ahead while a candidate waits for allocation, whose start lines may be fetched only after a rewind
  assign continuous_pop = settled & pool_ready & ~rewind
                        & (head_flushed | (~hold_busy & ~head_start
                                           & (need_reached | (pop_ahead & ~queue_due) | head_dead)));
  assign pop_early = continuous_pop & pop_ahead & ~queue_due & ~head_dead;

  // the jump target is taken a cycle early; a candidate queued since then lies at or after the horizon of that
  // cycle, and the other terms only grow, but for the segment end, which holds decisions two cycles as it closes
  logic [27:0] jump_target;

  // least of the next queued candidate, the horizon and the beat after the segment, each pair compared at once
  logic [27:0] queue_term;
  logic [27:0] end_term;
  logic        queue_below_horizon;
  logic        queue_below_end;
  logic        horizon_below_end;

  assign queue_term = queue_valid ? queue_beat : BEAT_MAX;

  always_ff @(posedge clk) begin
    end_term <= closed ? last_beat + 28'd1 : BEAT_MAX;
  end

  assign queue_below_horizon = (queue_term <= horizon);
  assign queue_below_end = (queue_term <= end_term);
  assign horizon_below_end = (horizon <= end_term);

  always_comb begin
    if (queue_below_horizon & queue_below_end) begin
      jump_beat = queue_term;
    end else if (horizon_below_end & ~queue_below_horizon) begin
      jump_beat = horizon;
    end else begin
      jump_beat = end_term;
    end
  end

  always_ff @(posedge clk) begin
    jump_target <= jump_beat;
  end

  assign jump = active & settled & ~past_end & ~any_busy & pending_empty & ~mask_valid & (start_step == 2'd0)
              & ~queue_due & (jump_target > beat);
  assign restart = jump;
  assign restart_beat = jump_target;

  assign pop = start_pop | continuous_pop;
  assign pop_line = start_pop ? start_line : head_line;
  assign pop_continuous = continuous_pop;

  // allocation: join the comparator on the same offset, else take a free one, else drop; one live context serves
  // each offset, so a busy comparator on the candidate's context runs at its offset
  always_comb begin
    joined = 1'b0;
    join_track = 2'd0;
    free_found = 1'b0;
    free_track = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (busy[t] & (track_context[t] == queue_context)) begin
        joined = 1'b1;
        join_track = 2'(t);
      end
      if (~busy[t]) begin
        free_found = 1'b1;
        free_track = 2'(t);
      end
    end
  end

  // a chain still running after the beat before takes every free track from new candidates
  assign running = |chain_active;

  // a chain that has run for 16 compared beats is expected to run on over the candidates that the fetch meets
  // next, which it then passes over. A shorter run starts the pass-over sooner on periodic data, but guesses
  // wrong more often on mixed data, where each wrong guess rewinds the fetch for a DRAM latency.
  logic [3:0] chain_long;
  logic [4:0] chain_beats [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (rst | clear | ~chain_active[t]) begin
        chain_beats[t] <= 5'd0;
      end else if (compare & ~chain_long[t]) begin
        chain_beats[t] <= chain_beats[t] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      chain_long[t] <= chain_active[t] & (chain_beats[t] >= CHAIN_BEATS);
    end
  end

  assign span_long = |chain_long;

  assign target_track = joined ? join_track : free_track;
  assign placed = allocate & (joined | (free_found & ~running));
  assign queue_take = allocate;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      alloc[t] = allocate & ~joined & free_found & ~running & (free_track == 2'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      beat <= 28'd0;
      start_step <= 2'd0;
      mask_valid <= 1'b0;
    end else begin
      if (compare) begin
        beat <= beat + 28'd1;
      end else if (jump) begin
        beat <= jump_target;
      end

      // a candidate that takes no free comparator and whose start lines both lie before the segment has no line
      // in the ring, so it leaves without the start steps
      if (allocate & ((~queue_skipped & ~queue_before) | (placed & ~joined))) begin
        start_step <= 2'd1;
      end else if (start_pop | start_skip) begin
        start_step <= (start_step == 2'd1) ? 2'd2 : 2'd0;
      end
      if (compare) begin
        mask_valid <= 1'b1;
      end else if (finish) begin
        mask_valid <= 1'b0;
      end
    end
  end

  // a candidate that takes a free comparator after its start lines were passed over rewinds the fetch, while a
  // joined one runs on the lines that its comparator is given anyway
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      rewind <= 1'b0;
    end else begin
      rewind <= allocate & placed & ~joined & queue_skipped;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      start_first <= queue_line;
    end
    if (compare) begin
      mask_beat <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pending_head <= 6'd0;
      pending_tail <= 6'd0;
      for (int t = 0; t < 4; t++) begin
        pending_count[t] <= 6'd0;
      end
    end else begin
      if (placed) begin
        pending_tail <= pending_tail + 6'd1;
      end
      if (window) begin
        pending_head <= pending_head + 6'd1;
      end
      for (int t = 0; t < 4; t++) begin
        pending_count[t] <= pending_count[t] + {5'd0, placed & (target_track == 2'(t))}
                          - {5'd0, window & (window_track == 2'(t))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (placed) begin
      pending_window[pending_tail[4:0]] <= queue_position[7:4];
      pending_index[pending_tail[4:0]] <= queue_position[3:0];
      pending_track[pending_tail[4:0]] <= target_track;
    end
  end

  // span order and frontier
  logic [31:0] bound;
  logic        merge_empty;

  // the lowest start still possible: a waiting window lies at or after the beat before the compare pointer, so
  // its span starts at most 175 bytes before that pointer, and a running chain goes on from its piece start; every
  // term only moves forward, so the bound keeps the larger of its old and new value and may lag by a few cycles,
  // as long as all terms are taken in the same cycle
  logic [31:0] compare_position;
  logic [31:0] waiting_start;
  logic [31:0] waiting_low;
  logic [31:0] chain_low [2];
  logic [31:0] lowest;

  function automatic logic [31:0] least(input logic [31:0] a, input logic [31:0] b);
    least = (a < b) ? a : b;
  endfunction

  assign compare_position = {beat, 4'd0};
  assign waiting_start = pending_empty ? compare_position
                       : (compare_position > 32'd175) ? compare_position - 32'd175 : 32'd0;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      waiting_low <= 32'd0;
      chain_low[0] <= 32'd0;
      chain_low[1] <= 32'd0;
      lowest <= 32'd0;
    end else begin
      waiting_low <= waiting_start;
      for (int h = 0; h < 2; h++) begin
        logic [31:0] first;
        logic [31:0] second;
        first = chain_active[2 * h] ? piece_start[2 * h] : 32'hffffffff;
        second = chain_active[2 * h + 1] ? piece_start[2 * h + 1] : 32'hffffffff;
        chain_low[h] <= least(first, second);
      end
      lowest <= least(waiting_low, least(chain_low[0], chain_low[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      bound <= 32'd0;
    end else if (lowest > bound) begin
      bound <= lowest;
    end
  end

  lrm_span_merge u_span_merge (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .piece_valid(piece_valid),
    .piece_start(piece_head_start),
    .piece_length(piece_head_length),
    .piece_offset(piece_head_offset),
    .piece_stamp(piece_head_stamp),
    .piece_take(piece_take),
    .bound(bound),
    .sp_valid(sp_valid),
    .sp_start(sp_start),
    .sp_len(sp_len),
    .sp_offset(sp_offset),
    .sp_ready(sp_ready),
    .sp_frontier(sp_frontier),
    .empty(merge_empty)
  );

  // the segment ends when every beat is compared, every span sent and every line returned
  assign done = active & past_end & ~any_busy & ~mask_valid & pending_empty & (start_step == 2'd0)
              & merge_empty & pool_empty & fetch_idle;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      sp_end <= 1'b0;
    end else begin
      sp_end <= done;
    end
  end

endmodule
