module lrm_hash (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic seg_start,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0] beat_count,
  input  logic beat_last,
  input  logic beat_take,
  output logic hash_ready,
  output logic anc_valid,
  output logic [31:0] anc_pos,
  output logic [63:0] anc_hash,
  input  logic anc_ready,
  output logic [31:0] anc_frontier,
  output logic anc_end
);

  import lrm_pkg::*;

  `include "lrm_hash_table.svh"

  localparam int QUEUE_DEPTH = 16;
  localparam int LANE_W = $clog2(LANES);
  localparam int WINDOW = 32;

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    int shift;
    shift = amount % 64;
    if (shift == 0) begin
      return value;
    end
    return (value << shift) | (value >> (64 - shift));
  endfunction

  // groups of LANES bytes
  logic               group_valid;
  logic [LANES*8-1:0] group_bytes;
  logic [4:0]         group_count;
  logic               group_last;
  logic [4:0]         queue_count;
  logic               queue_pop;
  logic               stage_a_valid;
  logic               stage_b_valid;
  logic               stage_d_valid;
  logic               stage_e_valid;

  // the wide registers clear from a local copy of the segment start, a cycle late, which is safe because the first
  // group arrives later still. the position and the end flag are seen by the histogram at once and keep the start.
  logic restart;

  always_ff @(posedge clk) begin
    restart <= seg_start;
  end

  // every group in flight may still add one anchor, so the queue is reserved ahead
  if (LANES == 16) begin : g_direct
    logic [5:0] occupancy_next;
    logic       group_clk;

    // a beat is registered here before the table look-up, which needs the whole cycle
    lrm_clock_gate u_group_gate (
      .clk(clk),
      .enable(beat_take),
      .test_enable(test_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_bytes <= beat_data;
      group_count <= beat_count;
      group_last <= beat_last;
    end

    assign occupancy_next = {1'b0, queue_count} - 6'(queue_pop) + 6'(stage_e_valid) + 6'(stage_d_valid)
                          + 6'(stage_b_valid) + 6'(stage_a_valid) + 6'(group_valid) + 6'(beat_take);

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid <= 1'b0;
        hash_ready <= 1'b0;
      end else begin
        group_valid <= beat_take;
        hash_ready <= occupancy_next < 6'(QUEUE_DEPTH);
      end
    end
  end else begin : g_geared
    logic group_allowed;

    assign group_allowed = {1'b0, queue_count} + 6'(group_valid) + 6'(stage_a_valid) + 6'(stage_b_valid)
                         + 6'(stage_d_valid) + 6'(stage_e_valid) < 6'(QUEUE_DEPTH);

    lrm_hash_gearbox #(
      .LANES(LANES)
    ) u_gearbox (
      .clk(clk),
      .rst(rst),
      .beat_data(beat_data),
      .beat_count(beat_count),
      .beat_last(beat_last),
      .beat_take(beat_take),
      .hash_ready(hash_ready),
      .group_allowed(group_allowed),
      .group_valid(group_valid),
      .group_bytes(group_bytes),
      .group_count(group_count),
      .group_last(group_last)
    );
  end

  // stage a: table look-up
  logic [63:0] table_word [LANES];
  logic [63:0] table_q [LANES];
  logic [5:0]  early_position;
  logic [LANES-1:0] lane_anchor_ok;
  logic [LANES-1:0] lane_window_full;
  logic [LANES-1:0] stage_a_mask;
  logic [LANES-1:0] stage_a_full;
  logic        stage_a_last;
  logic        stage_a_clk;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      table_word[j] = hash_table_word(group_bytes[8*j +: 8]);
      lane_anchor_ok[j] = (5'(j) < group_count) && (early_position + 6'(j) >= 6'(WINDOW - 1));
      lane_window_full[j] = early_position + 6'(j) >= 6'(WINDOW);
    end
  end

  lrm_clock_gate u_stage_a_gate (
    .clk(clk),
    .enable(group_valid),
    .test_enable(test_en),
    .gated_clk(stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    table_q <= table_word;
    stage_a_mask <= lane_anchor_ok;
    stage_a_full <= lane_window_full;
    stage_a_last <= group_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
      early_position <= 6'd0;
    end else begin
      stage_a_valid <= group_valid;
      if (restart) begin
        early_position <= 6'd0;
      end else if (group_valid && early_position < 6'(WINDOW)) begin
        early_position <= early_position + 6'(LANES);
      end
    end
  end

  // stage b: removal of the byte leaving the window, then a prefix over the lanes in which each step
  // joins a run with the run before it
  localparam int LEVELS = $clog2(LANES);

  logic [63:0] history [WINDOW];
  logic [63:0] history_next [WINDOW];
  logic [63:0] scan [LEVELS+1][LANES];
  logic [63:0] prefix_q [LANES];
  logic [LANES-1:0] stage_b_mask;
  logic        stage_b_last;
  logic        stage_b_clk;

  // history holds the table words of the 32 positions before the group; those before the segment count as zero
  for (genvar q = 0; q < WINDOW; q++) begin : g_history
    if (q + LANES < WINDOW) begin : g_shift
      assign history_next[q] = history[q + LANES];
    end else begin : g_fill
      assign history_next[q] = table_q[q + LANES - WINDOW];
    end
  end

  always_comb begin
    int last_before;
    for (int i = 0; i < LANES; i++) begin
      scan[0][i] = table_q[i];
      if (stage_a_full[i]) begin
        scan[0][i] = table_q[i] ^ rotate_left(history[i], WINDOW);
      end
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < LANES; i++) begin
        last_before = ((i >> (l + 1)) << (l + 1)) + (1 << l) - 1;
        if (((i >> l) & 1) == 1) begin
          scan[l+1][i] = rotate_left(scan[l][last_before], i - last_before) ^ scan[l][i];
        end else begin
          scan[l+1][i] = scan[l][i];
        end
      end
    end
  end

  lrm_clock_gate u_stage_b_gate (
    .clk(clk),
    .enable(stage_a_valid),
    .test_enable(test_en),
    .gated_clk(stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    history <= history_next;
    prefix_q <= scan[LEVELS];
    stage_b_mask <= stage_a_mask;
    stage_b_last <= stage_a_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
    end
  end

  // stage c: join the previous group's hash, test the low byte, take the lowest anchor
  logic [63:0]       previous_hash;
  logic [63:0]       carried;
  logic [63:0]       lane_carried [LANES];
  logic [LANES-1:0]  hit;
  logic [LANE_W-1:0] first_lane;
  logic [63:8]       first_prefix;
  logic [63:0]       first_carried;
  logic [63:8]       anchor_hash;
  logic [31:0]       anchor_position;
  logic [31:0]       scan_position;
  logic              push;

  assign carried = rotate_left(previous_hash, 1);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_carried[i] = rotate_left(carried, i);
      hit[i] = stage_b_mask[i] && ((prefix_q[i][7:0] ^ lane_carried[i][7:0]) == 8'd0);
    end
    first_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (hit[i]) begin
        first_lane = LANE_W'(i);
      end
    end
  end

  // only the chosen lane needs its upper bits, so one lane is selected and rotated
  assign first_prefix = prefix_q[first_lane][63:8];
  assign first_carried = (carried << first_lane) | (carried >> (7'd64 - 7'(first_lane)));
  assign anchor_hash = first_prefix ^ first_carried[63:8];
  assign push = stage_b_valid & (|hit);

  always_ff @(posedge clk) begin
    if (restart) begin
      previous_hash <= 64'd0;
    end else if (stage_b_valid) begin
      previous_hash <= prefix_q[LANES-1] ^ lane_carried[LANES-1];
    end
  end

  if ((LANES & (LANES - 1)) == 0) begin : g_aligned_position
    localparam int LOW_W = 13;

    logic [LOW_W-1:0]         group_low;
    logic [31-LANE_W-LOW_W:0] group_high;
    logic                     low_full;

    // the upper part counts from a registered carry, so no incrementer spans the whole number
    always_ff @(posedge clk) begin
      if (rst | seg_start) begin
        group_low <= '0;
        group_high <= '0;
        low_full <= 1'b0;
      end else if (stage_b_valid) begin
        group_low <= group_low + 1'b1;
        low_full <= group_low == {{(LOW_W-1){1'b1}}, 1'b0};
        if (low_full) begin
          group_high <= group_high + 1'b1;
        end
      end
    end

    assign scan_position = {group_high, group_low, {LANE_W{1'b0}}};
    assign anchor_position = {group_high, group_low, first_lane};
  end else begin : g_counted_position
    logic [31:0] group_position;
    logic [31:0] position_next;
    logic [31:4] upper_next;
    logic [4:0]  low_sum;

    // the upper part is kept incremented ahead, so that the lane number only adds into four bits
    assign position_next = group_position + 32'(LANES);

    always_ff @(posedge clk) begin
      if (rst | seg_start) begin
        group_position <= 32'd0;
        upper_next <= 28'd1;
      end else if (stage_b_valid) begin
        group_position <= position_next;
        upper_next <= position_next[31:4] + 28'd1;
      end
    end

    assign low_sum = {1'b0, group_position[3:0]} + {1'b0, first_lane};
    assign scan_position = group_position;
    assign anchor_position = {low_sum[4] ? upper_next : group_position[31:4], low_sum[3:0]};
  end

  // stage d: compare with the keys of recent anchors
  logic [31:0] stage_d_position;
  logic [63:8] stage_d_hash;
  logic        stage_d_clk;

  lrm_clock_gate u_stage_d_gate (
    .clk(clk),
    .enable(push),
    .test_enable(test_en),
    .gated_clk(stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    stage_d_position <= anchor_position;
    stage_d_hash <= anchor_hash;
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      stage_d_valid <= 1'b0;
    end else begin
      stage_d_valid <= push;
    end
  end

  // stage e: the anchor enters the queue unless pass 2 skips it
  logic [31:0] stage_e_position;
  logic [63:8] stage_e_hash;
  logic        stage_e_skip;
  logic        stage_e_clk;

  lrm_clock_gate u_stage_e_gate (
    .clk(clk),
    .enable(stage_d_valid),
    .test_enable(test_en),
    .gated_clk(stage_e_clk)
  );

  always_ff @(posedge stage_e_clk) begin
    stage_e_position <= stage_d_position;
    stage_e_hash <= stage_d_hash;
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      stage_e_valid <= 1'b0;
    end else begin
      stage_e_valid <= stage_d_valid;
    end
  end

  lrm_recent_anchors u_recent (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .clear(restart),
    .enable(cfg_pass == PASS_TWO),
    .in_valid(stage_d_valid),
    .in_position(stage_d_position),
    .in_key(stage_d_hash[39:8]),
    .held_position(stage_e_position),
    .held_key(stage_e_hash[39:8]),
    .held_skip(stage_e_skip)
  );

  // anchor queue
  logic [87:0] head_data;
  logic        scanned_last;
  logic        queue_push;

  assign queue_pop = anc_valid & anc_ready;
  assign queue_push = stage_e_valid & ~stage_e_skip;

  lrm_anchor_queue #(
    .WIDTH(88),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .push(queue_push),
    .push_data({stage_e_position, stage_e_hash}),
    .pop(queue_pop),
    .head_valid(anc_valid),
    .head_data(head_data),
    .count(queue_count)
  );

  assign anc_pos = head_data[87:56];
  assign anc_hash = {head_data[55:0], 8'h00};

  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      scanned_last <= 1'b0;
    end else if (stage_b_valid & stage_b_last) begin
      scanned_last <= 1'b1;
    end
  end

  // anchors below the head, or below the anchors of stages d and e, or below the scanned groups, have been taken;
  // for the one cycle in which a pushed anchor sits in the store behind an empty head, the last value holds
  logic [31:0] frontier;

  always_comb begin
    if (anc_valid) begin
      anc_frontier = anc_pos;
    end else if (queue_count != 5'd0) begin
      anc_frontier = frontier;
    end else if (stage_e_valid) begin
      anc_frontier = stage_e_position;
    end else if (stage_d_valid) begin
      anc_frontier = stage_d_position;
    end else begin
      anc_frontier = scan_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      frontier <= 32'd0;
    end else begin
      frontier <= anc_frontier;
    end
  end

  assign anc_end = scanned_last & (queue_count == 5'd0) & ~stage_d_valid & ~stage_e_valid;

endmodule
