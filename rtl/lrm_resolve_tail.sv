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
  output logic [31:0] literal_records
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [31:0] LITERAL_CUT = 32'd2045;
  localparam logic [2:0] BEAT_CREDITS = 3'd6;

  logic        active;
  logic        issue_phase;
  logic [31:0] tail;
  logic [31:0] cut_limit;
  logic [31:0] frontier;
  logic        spans_ended;
  logic [31:0] total_bytes;
  logic        closed;
  logic        status_pending;

  // evaluation, one cycle ahead of the issue
  logic final_end;
  logic final_limit;
  logic final_total;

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

  // a position is final once no span can still start or be trimmed before it
  function automatic logic is_final(
    input logic [31:0] position,
    input logic        ended,
    input logic [31:0] bound,
    input logic        busy,
    input logic [31:0] busy_start
  );
    return (ended | (position <= bound)) & (~busy | (position <= busy_start));
  endfunction

  assign final_end = is_final(bottom_end, spans_ended & closed, frontier, span_busy, span_start);
  assign final_limit = is_final(cut_limit, spans_ended & closed, frontier, span_busy, span_start);
  assign final_total = is_final(total_bytes, spans_ended & closed, frontier, span_busy, span_start);

  always_ff @(posedge clk) begin
    if (!issue_phase) begin
      seen_bottom <= bottom_valid;
      seen_at_match <= (bottom_start == tail);
      seen_bottom_final <= final_end;
      seen_bottom_below_limit <= (bottom_start < cut_limit);
      seen_bottom_below_total <= (bottom_start < total_bytes);
      seen_limit_within <= (cut_limit <= total_bytes);
      seen_limit_final <= final_limit;
      seen_total_final <= final_total;
      seen_bytes_left <= (tail < total_bytes);
      seen_closed <= closed;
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

  assign issuing = active & issue_phase;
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
      issue_phase <= 1'b0;
      tail <= 32'd0;
      cut_limit <= LITERAL_CUT;
      frontier <= 32'd0;
      spans_ended <= 1'b0;
      closed <= 1'b0;
      match_records <= 32'd0;
      literal_records <= 32'd0;
    end else if (start) begin
      active <= 1'b1;
      issue_phase <= 1'b0;
      tail <= 32'd0;
      cut_limit <= LITERAL_CUT;
      frontier <= 32'd0;
      spans_ended <= 1'b0;
      closed <= 1'b0;
      match_records <= 32'd0;
      literal_records <= 32'd0;
    end else begin
      // spans come in start order, so the latest start taken also bounds later ones
      frontier <= (sp_frontier < latest_start) ? latest_start : sp_frontier;
      spans_ended <= sp_end;
      closed <= seg_closed;
      if (pass_done) begin
        active <= 1'b0;
        issue_phase <= 1'b0;
      end else if (active && !issue_phase) begin
        issue_phase <= 1'b1;
      end else if (!((do_match || do_literal) && blocked)) begin
        issue_phase <= 1'b0;
      end
      if ((do_match || do_literal) && !blocked) begin
        tail <= next_tail;
        cut_limit <= next_tail + LITERAL_CUT;
      end
      if (do_match && !blocked) begin
        match_records <= match_records + 32'd1;
      end
      if (do_literal && !blocked) begin
        literal_records <= literal_records + 32'd1;
      end
    end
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

  assign tl_req_valid = engine_busy & (beats_out != BEAT_CREDITS);
  assign tl_req_beat = engine_beat;
  assign beat_fire = tl_req_valid & tl_req_ready;
  assign tl_free_beat = engine_busy ? engine_beat : tail[31:4];
  assign engine_free = ~engine_busy | (beat_fire & (engine_left == 8'd1));
  assign literal_issue = do_literal & ~blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_queued <= 1'b0;
      beats_out <= 3'd0;
    end else begin
      if (engine_free) begin
        engine_busy <= engine_queued | literal_issue;
        engine_queued <= 1'b0;
      end else if (literal_issue) begin
        engine_queued <= 1'b1;
      end
      beats_out <= beats_out + {2'd0, beat_fire} - {1'b0, beats_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (engine_free && engine_queued) begin
      engine_beat <= queued_beat;
      engine_left <= queued_left;
    end else if (engine_free && literal_issue) begin
      engine_beat <= tail[31:4];
      engine_left <= literal_beats;
    end else if (beat_fire) begin
      engine_beat <= engine_beat + 28'd1;
      engine_left <= engine_left - 8'd1;
    end
    if (literal_issue) begin
      queued_beat <= tail[31:4];
      queued_left <= literal_beats;
    end
  end

endmodule
