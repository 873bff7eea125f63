module lrm_hist (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic seg_start,
  input  logic sweep_active,
  input  logic [7:0] sweep_addr,
  input  logic anc_valid,
  input  logic [31:0] anc_pos,
  input  logic [63:0] anc_hash,
  output logic anc_ready,
  input  logic [31:0] anc_frontier,
  input  logic anc_end,
  output logic ha_valid,
  output logic [31:0] ha_pos,
  output logic [63:0] ha_hash,
  output logic [7:0] ha_count,
  input  logic ha_ready,
  output logic [31:0] ha_frontier,
  output logic ha_end,
  input  logic bist_rst,
  input  logic bist_active,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd,
  output logic [7:0] bist_fail
);

  import lrm_pkg::*;

  localparam int ROWS = 8;
  localparam int SLOTS = 5;

  // counter index of one sketch row
  function automatic logic [9:0] row_index(input logic [55:0] hash, input int row);
    logic [55:0] turned;
    turned = (hash >> (7 * row)) | (hash << ((56 - 7 * row) % 56));
    return turned[9:0] ^ turned[19:10] ^ turned[29:20] ^ turned[39:30] ^ turned[49:40] ^ {4'b0000, turned[55:50]};
  endfunction

  function automatic logic [7:0] lane_byte(input logic [31:0] word, input logic [1:0] lane);
    case (lane)
      2'd0: return word[7:0];
      2'd1: return word[15:8];
      2'd2: return word[23:16];
      default: return word[31:24];
    endcase
  endfunction

  function automatic logic [7:0] lower(input logic [7:0] first, input logic [7:0] second);
    return (second < first) ? second : first;
  endfunction

  // the pass changes only between segments, so a local copy a cycle behind keeps its fanout off the control unit
  logic pass_one;

  always_ff @(posedge clk) begin
    pass_one <= cfg_pass == PASS_ONE;
  end

  // anchor waiting to enter
  logic        in_valid;
  logic [31:0] in_pos;
  logic [55:0] in_hash;
  logic        in_leave;
  logic        accept;
  logic        in_clk;

  assign anc_ready = ~in_valid | in_leave;
  assign accept = anc_valid & anc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (anc_ready) begin
      in_valid <= anc_valid;
    end
  end

  lrm_clock_gate u_in_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_pos <= anc_pos;
    in_hash <= anc_hash[63:8];
  end

  // output slots, reserved when an anchor enters so that a read never waits for room
  logic [31:0]      slot_pos [SLOTS];
  logic [55:0]      slot_hash [SLOTS];
  logic [7:0]       slot_count [SLOTS];
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [2:0]       used;
  logic             slot_free;
  logic             slot_pop;

  logic             head_ready;
  logic             out_load;

  assign slot_free = used < 3'(SLOTS);
  assign head_ready = (used != 3'd0) & |(slot_ready & read_slot);
  assign out_load = ~ha_valid | ha_ready;
  assign slot_pop = head_ready & out_load;

  // macro pipeline: request, data on rd, captured word
  logic        request_valid;
  logic [9:0]  request_index [ROWS];
  logic [1:0]  request_add;
  logic [SLOTS-1:0] request_slot;
  logic        data_valid;
  logic [SLOTS-1:0] data_slot;
  logic [1:0]  data_add;
  logic [7:0]  data_addr [ROWS];
  logic [1:0]  data_lane [ROWS];
  logic        capture_valid;
  logic [SLOTS-1:0] capture_slot;
  logic [7:0]  capture_addr [ROWS];
  logic [1:0]  capture_lane [ROWS];
  logic [31:0] capture_word [ROWS];
  logic        write_now;
  logic        request_clk;
  logic        data_clk;
  logic        capture_clk;

  // pending increments of the last four hashes of pass 1. an anchor joins the entry of its hash, and each entry
  // goes to the macros as one update of 1 to 3, so an update carries the anchors of several cycles.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [55:0]        entry_hash [ENTRIES];
  logic [1:0]         entry_add [ENTRIES];
  logic [ENTRIES-1:0] entry_dirty;
  logic [ENTRIES-1:0] entry_heavy;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_next;
  logic [ENTRIES-1:0] entry_join;
  logic [ENTRIES-1:0] entry_issued;
  logic [ENTRIES-1:0] entry_taken;
  logic [ENTRIES-1:0] entry_pick;
  logic [ENTRIES-1:0] entry_candidate;
  logic               hit_any;
  logic               hit_full;
  logic               victim_dirty;
  logic               can_issue;
  logic               allocate;
  logic               flush;
  logic               issue;
  logic               sweeping;

  // a read may not fall on the write cycle of the update ahead of it
  assign can_issue = ~data_valid & ~sweeping;

  // a new hash waits until the entry that it replaces is flushed. a sweep starts only with the pipeline empty, so
  // its local copy a cycle behind is enough to hold anchors back.
  always_comb begin
    in_leave = in_valid & slot_free & ~sweeping;
    if (pass_one) begin
      in_leave = in_leave & (hit_any ? (~hit_full | can_issue) : ~victim_dirty);
    end
  end

  assign allocate = pass_one & in_leave & ~hit_any;
  assign entry_join = (pass_one & in_leave) ? entry_hit : '0;
  assign entry_taken = allocate ? entry_next : '0;

  // flush the dirty entries while the macros are free: the entry that holds back the waiting anchor, then those
  // of 2 or 3, then the rest
  always_comb begin
    if (in_valid & hit_full) begin
      entry_candidate = entry_hit;
    end else if (in_valid & ~hit_any & victim_dirty) begin
      entry_candidate = entry_next;
    end else if (|(entry_dirty & entry_heavy)) begin
      entry_candidate = entry_dirty & entry_heavy;
    end else begin
      entry_candidate = entry_dirty;
    end
  end

  assign flush = pass_one & can_issue & |entry_dirty;

  always_comb begin
    entry_pick = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (entry_candidate[j]) begin
        entry_pick = '0;
        entry_pick[j] = 1'b1;
      end
    end
  end

  assign entry_issued = flush ? entry_pick : '0;
  assign issue = pass_one ? flush : in_leave;

  // hash and increment of the update to issue
  logic [55:0] issue_hash;
  logic [1:0]  issue_add;

  always_comb begin
    issue_hash = pass_one ? 56'd0 : in_hash;
    issue_add = 2'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      issue_hash = issue_hash | (entry_issued[j] ? entry_hash[j] : 56'd0);
      issue_add = issue_add | (entry_issued[j] ? entry_add[j] : 2'd0);
    end
  end

  // entries
  logic [1:0]         add_next [ENTRIES];
  logic [ENTRIES-1:0] pointer_next;
  logic [ENTRIES-1:0] dirty_next;

  assign pointer_next = allocate ? {entry_next[ENTRIES-2:0], entry_next[ENTRIES-1]} : entry_next;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_taken[j]) begin
        add_next[j] = 2'd1;
      end else begin
        add_next[j] = (entry_issued[j] ? 2'd0 : entry_add[j]) + 2'(entry_join[j]);
      end
      dirty_next[j] = add_next[j] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_next <= ENTRIES'(1);
      entry_dirty <= '0;
      entry_heavy <= '0;
      victim_dirty <= 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        entry_add[j] <= 2'd0;
      end
    end else begin
      entry_valid <= entry_valid | entry_taken;
      entry_next <= pointer_next;
      entry_dirty <= dirty_next;
      victim_dirty <= |(pointer_next & dirty_next);
      for (int j = 0; j < ENTRIES; j++) begin
        entry_add[j] <= add_next[j];
        entry_heavy[j] <= add_next[j][1];
      end
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic        entry_clk;
    logic [55:0] hash;

    lrm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_taken[j]),
      .test_enable(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hash <= in_hash;
    end

    assign entry_hash[j] = hash;
  end

  // the hits of the next anchor are compared a cycle ahead, against the entries as this cycle leaves them, so
  // that anc_ready comes from flops through a few gates
  logic [ENTRIES-1:0] hit_next;
  logic [ENTRIES-1:0] full_next;
  logic               same_as_in;

  assign same_as_in = anc_hash[63:8] == in_hash;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (accept) begin
        hit_next[j] = entry_taken[j] ? same_as_in : entry_valid[j] & (anc_hash[63:8] == entry_hash[j]);
      end else begin
        hit_next[j] = entry_hit[j];
      end
      full_next[j] = &add_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_hit <= '0;
      hit_any <= 1'b0;
      hit_full <= 1'b0;
    end else begin
      entry_hit <= hit_next;
      hit_any <= |hit_next;
      hit_full <= |(hit_next & full_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      data_valid <= request_valid;
      capture_valid <= data_valid;
    end
  end

  lrm_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_en),
    .gated_clk(request_clk)
  );

  lrm_clock_gate u_data_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(test_en),
    .gated_clk(data_clk)
  );

  lrm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(data_valid),
    .test_enable(test_en),
    .gated_clk(capture_clk)
  );

  // the row indices are taken before the request register, so that the macro address comes from flops
  always_ff @(posedge request_clk) begin
    for (int k = 0; k < ROWS; k++) begin
      request_index[k] <= row_index(issue_hash, k);
    end
    request_add <= issue_add;
    request_slot <= write_slot;
  end

  always_ff @(posedge data_clk) begin
    data_slot <= request_slot;
    data_add <= request_add;
    for (int k = 0; k < ROWS; k++) begin
      data_addr[k] <= request_index[k][9:2];
      data_lane[k] <= request_index[k][1:0];
    end
  end

  assign write_now = capture_valid & pass_one;

  always_ff @(posedge capture_clk) begin
    capture_slot <= data_slot;
    capture_addr <= data_addr;
    capture_lane <= data_lane;
  end

  // each row takes its own copy of the sweep, one cycle behind, to keep the broadcast off the macro inputs
  logic       row_sweep [ROWS];
  logic [7:0] row_sweep_addr [ROWS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROWS; k++) begin
      row_sweep[k] <= sweep_active;
      row_sweep_addr[k] <= sweep_addr;
    end
    sweeping <= sweep_active;
  end

  // sketch rows
  logic [31:0] merged [ROWS];
  logic [31:0] read_word [ROWS];
  logic [7:0]  row_count [ROWS];

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic [7:0] count;
    logic [2:0] low_sum;
    logic [5:0] count_high;
    logic [1:0] count_low;
    logic       carry;
    logic [6:0] high_sum;
    logic [7:0] updated;
    logic       same_word;
    logic       forward;

    always_comb begin
      merged[k] = capture_word[k];

      // constant selects, since a variable part-select target is simulated wrongly from the netlist
      for (int lane = 0; lane < 4; lane++) begin
        if (capture_lane[k] == 2'(lane)) begin
          merged[k][8*lane +: 8] = updated;
        end
      end
    end

    // a read issued one cycle before the write of the same word returns the old word. the addresses are
    // compared as the read enters the data step.
    always_ff @(posedge data_clk) begin
      same_word <= data_addr[k] == request_index[k][9:2];
    end

    assign forward = write_now & same_word;
    assign count = forward ? lane_byte(merged[k], data_lane[k]) : lane_byte(read_word[k], data_lane[k]);

    // pass 1 adds in two parts around the capture register, the low bits before it and their carry after it.
    // pass 2 keeps the plain count there for the minimum.
    assign low_sum = {1'b0, count[1:0]} + {1'b0, data_add};

    always_ff @(posedge capture_clk) begin
      capture_word[k] <= forward ? merged[k] : read_word[k];
      count_high <= count[7:2];
      count_low <= pass_one ? low_sum[1:0] : count[1:0];
      carry <= pass_one & low_sum[2];
    end

    assign high_sum = {1'b0, count_high} + {6'd0, carry};
    assign updated = high_sum[6] ? 8'hff : {high_sum[5:0], count_low};
    assign row_count[k] = {count_high, count_low};

    lrm_sram #(
      .DEPTH(256),
      .WIDTH(32)
    ) u_row_ram (
      .clk(clk),
      .bist_rst(bist_rst),
      .test_en(test_en),
      .ce(row_sweep[k] | write_now | request_valid),
      .we(row_sweep[k] | write_now),
      .addr(row_sweep[k] ? row_sweep_addr[k] : write_now ? capture_addr[k] : request_index[k][9:2]),
      .wd(row_sweep[k] ? 32'd0 : merged[k]),
      .rd(read_word[k]),
      .bist_active(bist_active),
      .bist_cmd(bist_cmd),
      .bist_fail(bist_fail[k])
    );
  end

  // minimum over the rows, as the lower of each pair and then every pair of those compared at once, taking the
  // first of equal values
  localparam int PAIRS = ROWS / 2;

  logic [7:0]       pair_count [PAIRS];
  logic [PAIRS-1:0] not_above [PAIRS];
  logic [PAIRS-1:0] lowest;
  logic [7:0]       minimum;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_count[i] = lower(row_count[2*i], row_count[2*i+1]);
    end
    for (int i = 0; i < PAIRS; i++) begin
      for (int j = 0; j < PAIRS; j++) begin
        not_above[i][j] = 1'b0;
        if (i < j) begin
          not_above[i][j] = pair_count[i] <= pair_count[j];
        end
      end
    end
    minimum = 8'd0;
    for (int i = 0; i < PAIRS; i++) begin
      lowest[i] = 1'b1;
      for (int j = 0; j < PAIRS; j++) begin
        if (j < i && not_above[j][i]) begin
          lowest[i] = 1'b0;
        end
        if (j > i && !not_above[i][j]) begin
          lowest[i] = 1'b0;
        end
      end
      minimum = minimum | (lowest[i] ? pair_count[i] : 8'd0);
    end
  end

  // output slots
  logic [SLOTS-1:0] slot_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [31:0] stored_pos;
    logic [55:0] stored_hash;

    lrm_clock_gate u_gate (
      .clk(clk),
      .enable(in_leave & write_slot[s]),
      .test_enable(test_en),
      .gated_clk(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      stored_pos <= in_pos;
      stored_hash <= in_hash;
    end

    assign slot_pos[s] = stored_pos;
    assign slot_hash[s] = stored_hash;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_ready[s] <= 1'b0;
      end else if (in_leave && write_slot[s]) begin
        slot_ready[s] <= pass_one;
      end else if (capture_valid && !pass_one && capture_slot[s]) begin
        slot_ready[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (in_leave && write_slot[s]) begin
        slot_count[s] <= 8'd0;
      end else if (capture_valid && !pass_one && capture_slot[s]) begin
        slot_count[s] <= minimum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      used <= 3'd0;
    end else begin
      if (in_leave) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (slot_pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      used <= used + 3'(in_leave) - 3'(slot_pop);
    end
  end

  // one-hot read pointer
  logic [31:0] head_pos;
  logic [55:0] head_hash;
  logic [7:0]  head_count;

  always_comb begin
    head_pos = 32'd0;
    head_hash = 56'd0;
    head_count = 8'd0;
    for (int s = 0; s < SLOTS; s++) begin
      head_pos = head_pos | (read_slot[s] ? slot_pos[s] : 32'd0);
      head_hash = head_hash | (read_slot[s] ? slot_hash[s] : 56'd0);
      head_count = head_count | (read_slot[s] ? slot_count[s] : 8'd0);
    end
  end

  // output register, so that the index sees the anchor from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ha_valid <= 1'b0;
    end else if (out_load) begin
      ha_valid <= head_ready;
    end
  end

  // the word loads whenever the register is free, so that the slot flags stay off its enable
  always_ff @(posedge clk) begin
    if (out_load) begin
      ha_pos <= head_pos;
      ha_hash <= {head_hash, 8'h00};
      ha_count <= head_count;
    end
  end

  // progress seen by the index. the end is taken a cycle late from a local flop, which is safe because once
  // the anchors have ended and the unit has drained it stays drained until the next segment.
  logic drained;

  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      ha_frontier <= 32'd0;
      drained <= 1'b0;
      ha_end <= 1'b0;
    end else begin
      ha_frontier <= ha_valid ? ha_pos : (used != 3'd0) ? head_pos : in_valid ? in_pos : anc_frontier;
      drained <= anc_end & ~in_valid & (used == 3'd0) & ~ha_valid & ~|entry_dirty & ~request_valid & ~data_valid
                 & ~capture_valid;
      ha_end <= drained;
    end
  end

endmodule
