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
  localparam int HIGH_W = 32 - NEAR_W;

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_armed;
  logic [ENTRIES-1:0][31:0]       entry_key;
  logic [ENTRIES-1:0][31:0]       entry_position;
  logic [ENTRIES-1:0][HIGH_W-1:0] entry_next;
  logic [SLOT_W-1:0]  turn;
  logic [SLOT_W-1:0]  next_turn;
  logic               held_write;
  logic               held_arm;
  logic [ENTRIES-1:0] held_slot;
  logic [HIGH_W-1:0]  held_next;

  // an anchor lies less than SPAN bytes after a position when its upper bits equal the position's and its lower
  // bits are not below, or equal the position's upper bits plus one and its lower bits are below; the plus one
  // is kept with every position, so that no subtraction lies on the compare
  function automatic logic near(input logic [31:0] anchor, input logic [31:0] position,
                                input logic [HIGH_W-1:0] position_next);
    logic low_below;
    low_below = anchor[NEAR_W-1:0] < position[NEAR_W-1:0];
    return ((anchor[31:NEAR_W] == position[31:NEAR_W]) & ~low_below)
         | ((anchor[31:NEAR_W] == position_next) & low_below);
  endfunction

  // compare with the entries and with the held anchor; the held anchor writes its entry in this cycle, so that
  // entry's own compare gives way to the held one, which keeps the write's select off the wide compares
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] entry_same;
  logic [ENTRIES-1:0] entry_hit;
  logic               held_same;
  logic               held_hit;
  logic               skip;
  logic               found;
  logic [ENTRIES-1:0] found_slot;
  logic [SLOT_W-1:0]  seen_turn;
  logic [ENTRIES-1:0] slot_next;

  assign next_turn = (turn == SLOT_W'(ENTRIES - 1)) ? '0 : turn + 1'b1;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending[i] = held_write & held_slot[i];
      entry_same[i] = entry_valid[i] & (entry_key[i] == in_key);
      entry_hit[i] = entry_same[i] & entry_armed[i] & near(in_position, entry_position[i], entry_next[i]);
    end
    held_same = held_write & (held_key == in_key);
    held_hit = held_same & held_arm & near(in_position, held_position, held_next);
    skip = enable & (held_hit | (|(entry_hit & ~pending)));
    found_slot = held_same ? held_slot : (entry_same & ~pending);
    found = |found_slot;
    seen_turn = (held_write & ~held_arm) ? next_turn : turn;
    slot_next = found ? found_slot : ENTRIES'(1) << seen_turn;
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

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_next <= in_position[31:NEAR_W] + 1'b1;
    end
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
      entry_next[i] <= held_next;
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
