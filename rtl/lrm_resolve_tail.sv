module lrm_resolve_tail (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] seg_bytes,
  input  logic        seg_closed,
  input  logic [31:0] sp_frontier,
  input  logic        sp_end,
  input  logic        span_busy,
  input  logic [31:0] span_start,
  input  logic [31:0] latest_start,
  input  logic        bottom_valid,
  input  logic [31:0] bottom_start,
  input  logic [31:0] bottom_end,
  input  logic [31:0] bottom_offset,
  output logic        bottom_pop,
  input  logic        status_req,
  input  logic        command_room,
  output logic        command_push,
  output logic [1:0]  command_kind,
  output logic [10:0] command_length,
  output logic [31:0] command_value,
  input  logic [1:0]  beats_taken,
  output logic        tl_req_valid,
  output logic [27:0] tl_req_beat,
  input  logic        tl_req_ready,
  output logic [27:0] tl_free_beat,
  input  logic        drained,
  output logic        p2_done,
  output logic [31:0] match_records,
  output logic [31:0] literal_records,
  output logic [31:0] match_bytes
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [31:0] LITERAL_CUT = 32'd2045;
  localparam logic [2:0] BEAT_CREDITS = 3'd4;

  logic        active;
  logic [1:0]  phase;
  logic [31:0] tail;
  logic [31:0] cut_limit;
  logic [31:0] frontier;
  logic        spans_ended;
  logic [31:0] total_bytes;
  logic        closed;
  logic        status_pending;

  // a decision takes four cycles: the cut limit follows the tail, the halves of every comparison are taken, they
  // are joined, and the record issues. the bounds only rise, so comparisons that are two cycles old stay safe.
  localparam logic [1:0] PHASE_LIMIT = 2'd0;
  localparam logic [1:0] PHASE_SPLIT = 2'd1;
  localparam logic [1:0] PHASE_JOIN = 2'd2;
  localparam logic [1:0] PHASE_ISSUE = 2'd3;

  // halves of a comparison: upper below, upper equal, lower below (or equal)
  function automatic logic [2:0] split_compare(
    input logic [31:0] left,
    input logic [31:0] right,
    input logic        or_equal
  );
    logic lower;
    lower = or_equal ? (left[15:0] <= right[15:0]) : (left[15:0] < right[15:0]);
    return {left[31:16] < right[31:16], left[31:16] == right[31:16], lower};
  endfunction

  function automatic logic join_compare(input logic [2:0] parts);
    return parts[2] | (parts[1] & parts[0]);
  endfunction

  // a position is final once no span can still start or be trimmed before it
  function automatic logic is_final(
    input logic [2:0] below_frontier,
    input logic [2:0] below_latest,
    input logic [2:0] below_span,
    input logic       ended,
    input logic       busy
  );
    logic bounded;
    bounded = ended | join_compare(below_frontier) | join_compare(below_latest);
    return bounded & (~busy | join_compare(below_span));
  endfunction

  // split comparisons
  logic [2:0] end_frontier;
  logic [2:0] end_latest;
  logic [2:0] end_span;
  logic [2:0] limit_frontier;
  logic [2:0] limit_latest;
  logic [2:0] limit_span;
  logic [2:0] total_frontier;
  logic [2:0] total_latest;
  logic [2:0] total_span;
  logic [2:0] bottom_limit;
  logic [2:0] bottom_total;
  logic [2:0] limit_total;
  logic [2:0] tail_total;
  logic [1:0] bottom_at_tail;
  logic       split_bottom;
  logic       split_ended;
  logic       split_busy;
  logic       split_closed;

  always_ff @(posedge clk) begin
    if (phase == PHASE_SPLIT) begin
      end_frontier <= split_compare(bottom_end, frontier, 1'b1);
      end_latest <= split_compare(bottom_end, latest_start, 1'b1);
      end_span <= split_compare(bottom_end, span_start, 1'b1);
      limit_frontier <= split_compare(cut_limit, frontier, 1'b1);
      limit_latest <= split_compare(cut_limit, latest_start, 1'b1);
      limit_span <= split_compare(cut_limit, span_start, 1'b1);
      total_frontier <= split_compare(total_bytes, frontier, 1'b1);
      total_latest <= split_compare(total_bytes, latest_start, 1'b1);
      total_span <= split_compare(total_bytes, span_start, 1'b1);
      bottom_limit <= split_compare(bottom_start, cut_limit, 1'b0);
      bottom_total <= split_compare(bottom_start, total_bytes, 1'b0);
      limit_total <= split_compare(cut_limit, total_bytes, 1'b1);
      tail_total <= split_compare(tail, total_bytes, 1'b0);
      bottom_at_tail <= {bottom_start[31:16] == tail[31:16], bottom_start[15:0] == tail[15:0]};
      split_bottom <= bottom_valid;
      split_ended <= spans_ended & closed;
      split_busy <= span_busy;
      split_closed <= closed;
    end
  end

  // joined comparisons
  logic seen_bottom;
  logic seen_at_match;
  logic seen_bottom_final;
  logic seen_bottom_below_limit;
  logic seen_bottom_below_total;
  logic seen_limit_within;
  logic seen_limit_final;
  logic seen_total_final;
  logic seen_bytes_left;
  logic seen_closed;
  logic [10:0] seen_match_length;
  logic [10:0] seen_bottom_length;
  logic [10:0] seen_total_length;

  always_ff @(posedge clk) begin
    if (phase == PHASE_JOIN) begin
      seen_bottom <= split_bottom;
      seen_at_match <= &bottom_at_tail;
      seen_bottom_final <= is_final(end_frontier, end_latest, end_span, split_ended, split_busy);
      seen_bottom_below_limit <= join_compare(bottom_limit);
      seen_bottom_below_total <= join_compare(bottom_total);
      seen_limit_within <= join_compare(limit_total);
      seen_limit_final <= is_final(limit_frontier, limit_latest, limit_span, split_ended, split_busy);
      seen_total_final <= is_final(total_frontier, total_latest, total_span, split_ended, split_busy);
      seen_bytes_left <= join_compare(tail_total);
      seen_closed <= split_closed;
    end
    if (phase == PHASE_SPLIT) begin
      seen_match_length <= bottom_end[10:0] - bottom_start[10:0];
      seen_bottom_length <= bottom_start[10:0] - tail[10:0];
      seen_total_length <= total_bytes[10:0] - tail[10:0];
    end
  end

  // decision
  logic use_total;
  logic bottom_first;
  logic literal_final;
  logic bytes_left;
  logic issuing;
  logic do_match;
  logic do_literal_to_bottom;
  logic do_literal_to_limit;
  logic do_literal;
  logic blocked;
  logic [31:0] next_tail;
  logic [10:0] literal_length;
  logic [11:0] beat_span;
  logic [7:0]  literal_beats;
  logic [3:0]  literal_rotate;
  logic        literal_dummy;
  logic        engine_busy;
  logic        engine_queued;
  logic        status_issue;

  assign use_total = seen_closed & ~seen_limit_within;
  assign bottom_first = seen_bottom & seen_bottom_below_limit & (~seen_closed | seen_bottom_below_total);
  assign literal_final = use_total ? seen_total_final : (seen_limit_final & (seen_closed | seen_limit_within));
  assign bytes_left = ~seen_closed | seen_bytes_left;

  assign issuing = active & (phase == PHASE_ISSUE);
  assign do_match = issuing & seen_bottom & seen_at_match & seen_bottom_final;
  assign do_literal_to_bottom = issuing & ~(seen_bottom & seen_at_match) & bottom_first & seen_bottom_final & bytes_left;
  assign do_literal_to_limit = issuing & ~(seen_bottom & seen_at_match) & ~bottom_first & literal_final & bytes_left;
  assign do_literal = do_literal_to_bottom | do_literal_to_limit;
  assign blocked = ~command_room | (do_literal & engine_queued);

  always_comb begin
    if (do_match) begin
      next_tail = bottom_end;
    end else if (do_literal_to_bottom) begin
      next_tail = bottom_start;
    end else if (use_total) begin
      next_tail = total_bytes;
    end else begin
      next_tail = cut_limit;
    end
  end

  always_comb begin
    if (do_literal_to_bottom) begin
      literal_length = seen_bottom_length;
    end else if (use_total) begin
      literal_length = seen_total_length;
    end else begin
      literal_length = LITERAL_CUT[10:0];
    end
  end

  // beats from the one holding the tail to the one holding the last byte
  assign beat_span = {1'b0, literal_length} + {7'd0, {1'b0, tail[3:0]} + 5'd15};
  assign literal_beats = beat_span[11:4];

  // the first word starts 3 bytes early for the header, in the beat before when the run starts in bytes 0 to 2
  assign literal_rotate = tail[3:0] - 4'd3;
  assign literal_dummy = (tail[3:0] < 4'd3);

  assign status_issue = ~active & status_pending & command_room;

  always_comb begin
    command_push = 1'b0;
    command_kind = KIND_STATUS;
    command_length = literal_length;
    command_value = {19'd0, literal_dummy, literal_beats, literal_rotate};
    if (status_issue) begin
      command_push = 1'b1;
    end else if (do_match && !blocked) begin
      command_push = 1'b1;
      command_kind = KIND_MATCH;
      command_length = seen_match_length;
      command_value = bottom_offset;
    end else if (do_literal && !blocked) begin
      command_push = 1'b1;
      command_kind = KIND_LITERAL;
    end
  end

  assign bottom_pop = do_match & ~blocked;

  // segment state
  logic all_emitted;
  logic pass_done;
  logic tail_move;

  assign tail_move = (do_match | do_literal) & ~blocked;

  assign all_emitted = closed & spans_ended & (tail == total_bytes) & ~bottom_valid & ~span_busy & ~engine_busy;
  assign pass_done = active & all_emitted & drained;

  // the control unit sees the end of the pass from a flop, one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_done <= 1'b0;
    end else begin
      p2_done <= pass_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= PHASE_LIMIT;
      tail <= 32'd0;
      spans_ended <= 1'b0;
      closed <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      phase <= PHASE_LIMIT;
      tail <= 32'd0;
      spans_ended <= 1'b0;
      closed <= 1'b0;
    end else begin
      spans_ended <= sp_end;
      closed <= seg_closed;
      if (pass_done) begin
        active <= 1'b0;
        phase <= PHASE_LIMIT;
      end else if (active && (phase != PHASE_ISSUE)) begin
        phase <= phase + 2'd1;
      end else if (!((do_match || do_literal) && blocked)) begin
        phase <= PHASE_LIMIT;
      end
      if (tail_move) begin
        tail <= next_tail;
      end
    end
  end

  // record counters, whose upper halves count on a registered carry
  logic match_low_full;
  logic literal_low_full;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      match_records <= 32'd0;
      match_low_full <= 1'b0;
    end else if (do_match && !blocked) begin
      match_records[15:0] <= match_records[15:0] + 16'd1;
      match_low_full <= match_records[15:0] == 16'hfffe;
      if (match_low_full) begin
        match_records[31:16] <= match_records[31:16] + 16'd1;
      end
    end
  end

  // bytes under match records, on one full adder since a length can carry into the upper half
  always_ff @(posedge clk) begin
    if (rst || start) begin
      match_bytes <= 32'd0;
    end else if (do_match && !blocked) begin
      match_bytes <= match_bytes + {21'd0, seen_match_length};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      literal_records <= 32'd0;
      literal_low_full <= 1'b0;
    end else if (do_literal && !blocked) begin
      literal_records[15:0] <= literal_records[15:0] + 16'd1;
      literal_low_full <= literal_records[15:0] == 16'hfffe;
      if (literal_low_full) begin
        literal_records[31:16] <= literal_records[31:16] + 16'd1;
      end
    end
  end

  // the limit is always the tail plus a full run, taken a cycle after the tail moves
  always_ff @(posedge clk) begin
    cut_limit <= tail + LITERAL_CUT;
    frontier <= sp_frontier;
  end

  always_ff @(posedge clk) begin
    total_bytes <= seg_bytes;
  end

  // status request waits for the segment in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b0;
    end else if (status_req) begin
      status_pending <= 1'b1;
    end else if (status_issue) begin
      status_pending <= 1'b0;
    end
  end

  // delay line reads for literal runs, with the next run queued behind the current one
  logic [27:0] engine_beat;
  logic [7:0]  engine_left;
  logic [27:0] queued_beat;
  logic [7:0]  queued_left;
  logic [2:0]  beats_out;
  logic        beat_fire;
  logic        engine_free;
  logic        literal_issue;
  logic        busy_next;
  logic [27:0] beat_next;
  logic [7:0]  left_next;
  logic [31:0] tail_next;

  assign tl_req_valid = engine_busy & (beats_out != BEAT_CREDITS);
  assign tl_req_beat = engine_beat;
  assign beat_fire = tl_req_valid & tl_req_ready;
  assign engine_free = ~engine_busy | (beat_fire & (engine_left == 8'd1));
  assign literal_issue = do_literal & ~blocked;
  assign busy_next = engine_free ? (engine_queued | literal_issue) : 1'b1;

  always_comb begin
    if (start) begin
      tail_next = 32'd0;
    end else if (tail_move) begin
      tail_next = next_tail;
    end else begin
      tail_next = tail;
    end
  end

  always_comb begin
    if (engine_free && engine_queued) begin
      beat_next = queued_beat;
      left_next = queued_left;
    end else if (engine_free && literal_issue) begin
      beat_next = tail[31:4];
      left_next = literal_beats;
    end else if (beat_fire) begin
      beat_next = engine_beat + 28'd1;
      left_next = engine_left - 8'd1;
    end else begin
      beat_next = engine_beat;
      left_next = engine_left;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_queued <= 1'b0;
      beats_out <= 3'd0;
    end else begin
      engine_busy <= busy_next;
      if (engine_free) begin
        engine_queued <= 1'b0;
      end else if (literal_issue) begin
        engine_queued <= 1'b1;
      end
      beats_out <= beats_out + {2'd0, beat_fire} - {1'b0, beats_taken};
    end
  end

  always_ff @(posedge clk) begin
    engine_beat <= beat_next;
    engine_left <= left_next;
    if (literal_issue) begin
      queued_beat <= tail[31:4];
      queued_left <= literal_beats;
    end
  end

  // the delay line frees up to the oldest beat still needed, from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      tl_free_beat <= 28'd0;
    end else begin
      tl_free_beat <= busy_next ? beat_next : tail_next[31:4];
    end
  end

endmodule
