module lrm_index_order #(
  parameter int DEPTH = 32,
  localparam int IW = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic              alloc_en,
  input  logic [IW-1:0]     alloc_index,
  input  logic [31:0]       alloc_pos,
  input  logic              alloc_skip,

  input  logic              mark_en,
  input  logic [IW-1:0]     mark_index,
  input  logic              mark_joined,
  input  logic              mark_miss,
  input  logic [7:0]        mark_count,
  input  logic [16:0]       mark_bucket,
  input  logic [23:0]       mark_check,
  input  logic [31:0]       mark_cand,
  input  logic [1:0]        mark_victim,

  input  logic              found_en,
  input  logic [IW-1:0]     found_index,
  input  logic              found_value,


  input  logic              pick_en,
  input  logic [IW-1:0]     pick_index,

  output logic [DEPTH-1:0]  joined,
  output logic [DEPTH-1:0]  pending,
  output logic [DEPTH-1:0]  done,
  output logic [DEPTH-1:0][9:0] set,

  input  logic [DEPTH-1:0]  stage_select,
  output logic [31:0]       stage_pos,

  input  logic [IW-1:0]     head_index,
  output logic [31:0]       head_pos,
  output logic [31:0]       head_cand,
  output logic              head_found,

  input  logic [IW-1:0]     info_index,
  output logic [23:0]       info_check,
  output logic [7:0]        info_count,
  output logic [16:0]       info_bucket,
  output logic [1:0]        info_victim
);

  localparam logic [2:0] STATE_NEW = 3'd0;
  localparam logic [2:0] STATE_REPLAY = 3'd1;
  localparam logic [2:0] STATE_JOINED = 3'd2;
  localparam logic [2:0] STATE_MISS = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  // look-up fields and candidate are kept apart, so that the decision only picks the enables
  logic [DEPTH-1:0][31:0] pos;
  logic [DEPTH-1:0][50:0] payload;
  logic [DEPTH-1:0][31:0] cand;
  logic [DEPTH-1:0][2:0]  state;
  logic [DEPTH-1:0]       found;

  logic [50:0] mark_payload;

  // the victim way of a fill's own mark is not read again, since the entry is then done
  assign mark_payload = {mark_victim, mark_count, mark_bucket, mark_check};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        alloc_here;
    logic        mark_here;
    logic        pick_here;
    logic        pos_clk;
    logic        payload_clk;
    logic [31:0] entry_pos;
    logic [50:0] entry_payload;
    logic [31:0] entry_cand;

    assign alloc_here = alloc_en & (alloc_index == i);
    assign mark_here = mark_en & (mark_index == i);
    assign pick_here = pick_en & (pick_index == i);

    lrm_clock_gate u_pos_gate (
      .clk(clk),
      .enable(alloc_here),
      .test_enable(test_en),
      .gated_clk(pos_clk)
    );

    lrm_clock_gate u_payload_gate (
      .clk(clk),
      .enable(mark_here),
      .test_enable(test_en),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge pos_clk) begin
      entry_pos <= alloc_pos;
    end

    always_ff @(posedge payload_clk) begin
      entry_payload <= mark_payload;
      entry_cand <= mark_cand;
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        found[i] <= 1'b0;
      end else if (found_en & (found_index == i)) begin
        found[i] <= found_value;
      end
    end

    // free entries rest in the done state, so that no search sees them
    always_ff @(posedge clk) begin
      if (rst) begin
        state[i] <= STATE_DONE;
      end else if (alloc_here) begin
        state[i] <= alloc_skip ? STATE_DONE : STATE_NEW;
      end else if (pick_here) begin
        state[i] <= STATE_REPLAY;
      end else if (mark_here) begin
        if (mark_joined) begin
          state[i] <= STATE_JOINED;
        end else if (mark_miss) begin
          state[i] <= STATE_MISS;
        end else begin
          state[i] <= STATE_DONE;
        end
      end
    end

    assign pos[i] = entry_pos;
    assign payload[i] = entry_payload;
    assign cand[i] = entry_cand;
    assign joined[i] = (state[i] == STATE_JOINED);
    assign pending[i] = (state[i] == STATE_JOINED) | (state[i] == STATE_MISS) | (state[i] == STATE_REPLAY);
    assign done[i] = (state[i] == STATE_DONE);
    assign set[i] = payload[i][33:24];
  end

  // read ports
  always_comb begin
    stage_pos = 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      stage_pos = stage_pos | (pos[i] & {32{stage_select[i]}});
    end
  end
  assign head_pos = pos[head_index];
  assign head_cand = cand[head_index];
  assign head_found = found[head_index];

  assign info_check = payload[info_index][23:0];
  assign info_bucket = payload[info_index][40:24];
  assign info_count = payload[info_index][48:41];
  assign info_victim = payload[info_index][50:49];

endmodule
