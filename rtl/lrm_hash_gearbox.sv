module lrm_hash_gearbox #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [127:0]       beat_data,
  input  logic [4:0]         beat_count,
  input  logic               beat_last,
  input  logic               beat_take,
  output logic               hash_ready,
  input  logic               group_allowed,
  output logic               group_valid,
  output logic [LANES*8-1:0] group_bytes,
  output logic [4:0]         group_count,
  output logic               group_last
);

  // the read offset moves in steps of the common divisor of the lane count and the beat width
  function automatic int common_step(input int lanes);
    int step;
    step = 1;
    for (int i = 1; i <= 16; i++) begin
      if ((16 % i == 0) && (lanes % i == 0)) begin
        step = i;
      end
    end
    return step;
  endfunction

  localparam int STEP = common_step(LANES);
  localparam int OFFSET_W = $clog2(16 / STEP);
  localparam int SLOTS = (16 % LANES == 0) ? 2 : 3;
  localparam int FILL_W = $clog2(SLOTS + 1);

  logic [127:0]        slot_data [SLOTS];
  logic [4:0]          slot_count [SLOTS];
  logic                slot_last [SLOTS];
  logic [FILL_W-1:0]   fill;
  logic [OFFSET_W-1:0] offset;

  // group from the two oldest beats
  logic [5:0]   offset_bytes;
  logic [5:0]   remaining;
  logic         has_first;
  logic         has_second;
  logic         last_seen;
  logic         emit;
  logic         final_group;
  logic [4:0]   emit_count;
  logic [255:0] window;

  assign offset_bytes = 6'(offset) * 6'(STEP);
  assign has_first = fill != '0;
  assign has_second = fill > FILL_W'(1);
  assign remaining = {1'b0, slot_count[0]} - offset_bytes + (has_second ? {1'b0, slot_count[1]} : 6'd0);
  assign last_seen = (has_first & slot_last[0]) | (has_second & slot_last[1]);
  assign emit = has_first & ((remaining >= 6'(LANES)) | last_seen) & group_allowed;
  assign final_group = last_seen & (remaining <= 6'(LANES));
  assign emit_count = (remaining >= 6'(LANES)) ? 5'(LANES) : remaining[4:0];
  assign window = {slot_data[1], slot_data[0]};

  always_ff @(posedge clk) begin
    group_bytes <= window[{offset_bytes[4:0], 3'b000} +: LANES*8];
    group_count <= emit_count;
    group_last <= final_group;
  end

  // beat slots, oldest first
  logic              pop_one;
  logic              pop_all;
  logic [FILL_W-1:0] fill_after_pop;
  logic [FILL_W-1:0] fill_next;

  assign pop_one = emit & ~final_group & (offset_bytes + 6'(LANES) >= 6'd16);
  assign pop_all = emit & final_group;
  assign fill_after_pop = pop_all ? '0 : fill - FILL_W'(pop_one);
  assign fill_next = fill_after_pop + FILL_W'(beat_take);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (beat_take && fill_after_pop == FILL_W'(i)) begin
        slot_data[i] <= beat_data;
        slot_count[i] <= beat_count;
        slot_last[i] <= beat_last;
      end else if (pop_one && i < SLOTS - 1) begin
        slot_data[i] <= slot_data[(i + 1) % SLOTS];
        slot_count[i] <= slot_count[(i + 1) % SLOTS];
        slot_last[i] <= slot_last[(i + 1) % SLOTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      offset <= '0;
      group_valid <= 1'b0;
      hash_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      group_valid <= emit;
      hash_ready <= fill_next < FILL_W'(SLOTS);
      if (pop_all) begin
        offset <= '0;
      end else if (emit) begin
        offset <= offset + OFFSET_W'(LANES / STEP);
      end
    end
  end

endmodule
