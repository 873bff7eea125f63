module lrm_recent_anchors #(
  parameter int ENTRIES = 8,
  parameter int SPAN = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        clear,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [31:0] in_position,
  input  logic [31:0] in_key,
  input  logic [31:0] held_position,
  input  logic [31:0] held_key,
  output logic        held_skip
);

  localparam int SLOT_W = $clog2(ENTRIES);
  localparam int NEAR_W = $clog2(SPAN);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_armed;
  logic [31:0]        entry_key [ENTRIES];
  logic [31:0]        entry_position [ENTRIES];
  logic [SLOT_W-1:0]  turn;
  logic               held_write;
  logic               held_arm;
  logic [ENTRIES-1:0] held_slot;

  // the held anchor writes its entry in this cycle, so the compare reads that entry as already written
  logic [SLOT_W-1:0]  next_turn;
  logic [ENTRIES-1:0] pending;
  logic [31:0]        seen_key [ENTRIES];
  logic [31:0]        seen_position [ENTRIES];
  logic [ENTRIES-1:0] seen_valid;
  logic [ENTRIES-1:0] seen_armed;
  logic [SLOT_W-1:0]  seen_turn;

  assign next_turn = (turn == SLOT_W'(ENTRIES - 1)) ? '0 : turn + 1'b1;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending[i] = held_write & held_slot[i];
      seen_key[i] = pending[i] ? held_key : entry_key[i];
      seen_position[i] = pending[i] ? held_position : entry_position[i];
      seen_valid[i] = pending[i] | entry_valid[i];
      seen_armed[i] = pending[i] ? held_arm : entry_armed[i];
    end
    seen_turn = turn;
    if (held_write & ~held_arm) begin
      seen_turn = next_turn;
    end
  end

  // compare
  logic [ENTRIES-1:0] same;
  logic [ENTRIES-1:0] near;
  logic [31:0]        distance [ENTRIES];
  logic [ENTRIES-1:0] slot_next;
  logic               found;
  logic               skip;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      distance[i] = in_position - seen_position[i];
      same[i] = seen_valid[i] & (seen_key[i] == in_key);
      near[i] = distance[i][31:NEAR_W] == '0;
    end
    found = |same;
    skip = enable & (|(same & seen_armed & near));
    slot_next = same;
    if (!found) begin
      slot_next = ENTRIES'(1) << seen_turn;
    end
  end

  // the decision is registered ahead of the entries' clock gates
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      held_write <= 1'b0;
      held_skip <= 1'b0;
    end else begin
      held_write <= in_valid & enable & ~skip;
      held_skip <= in_valid & skip;
    end
  end

  always_ff @(posedge clk) begin
    held_arm <= found;
    held_slot <= slot_next;
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    lrm_clock_gate u_gate (
      .clk(clk),
      .enable(pending[i]),
      .test_enable(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key[i] <= held_key;
      entry_position[i] <= held_position;
    end

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        entry_valid[i] <= 1'b0;
        entry_armed[i] <= 1'b0;
      end else if (pending[i]) begin
        entry_valid[i] <= 1'b1;
        entry_armed[i] <= held_arm;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      turn <= '0;
    end else if (held_write & ~held_arm) begin
      turn <= next_turn;
    end
  end

endmodule
