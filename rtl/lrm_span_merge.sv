module lrm_span_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic [3:0]   piece_valid,
  input  logic [31:0]  piece_start [4],
  input  logic [10:0]  piece_length [4],
  input  logic [31:0]  piece_offset [4],
  input  logic [7:0]   piece_stamp [4],
  output logic [3:0]   piece_take,
  input  logic [31:0]  bound,

  output logic         sp_valid,
  output logic [31:0]  sp_start,
  output logic [10:0]  sp_len,
  output logic [31:0]  sp_offset,
  input  logic         sp_ready,
  output logic [31:0]  sp_frontier,
  output logic         empty
);

  // equal starts go in the order the pieces were finished, which for equal starts is the order of their anchors
  function automatic logic earlier(
    input logic        valid_a,
    input logic [31:0] start_a,
    input logic [7:0]  stamp_a,
    input logic        valid_b,
    input logic [31:0] start_b,
    input logic [7:0]  stamp_b
  );
    logic [7:0] age;
    age = stamp_a - stamp_b;
    if (~valid_b) begin
      earlier = 1'b1;
    end else if (~valid_a) begin
      earlier = 1'b0;
    end else if (start_a != start_b) begin
      earlier = (start_a < start_b);
    end else begin
      earlier = age[7];
    end
  endfunction

  logic        low_pick;
  logic        high_pick;
  logic [1:0]  pair_index [2];
  logic        pair_valid [2];
  logic [31:0] pair_start [2];
  logic [7:0]  pair_stamp [2];
  logic [31:0] pair_bound;
  logic        final_pick;
  logic [1:0]  best;
  logic        best_ready;
  logic [1:0]  choice;
  logic        choice_ready;
  logic [31:0] choice_start;
  logic        choice_valid;
  logic [31:0] bound_seen;
  logic [1:0]  took;
  logic        load;

  // earliest head of each pair of comparators
  assign low_pick = ~earlier(piece_valid[0], piece_start[0], piece_stamp[0],
                             piece_valid[1], piece_start[1], piece_stamp[1]);
  assign high_pick = ~earlier(piece_valid[2], piece_start[2], piece_stamp[2],
                              piece_valid[3], piece_start[3], piece_stamp[3]);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pair_valid[0] <= 1'b0;
      pair_valid[1] <= 1'b0;
      pair_bound <= 32'd0;
    end else begin
      pair_valid[0] <= piece_valid[{1'b0, low_pick}];
      pair_valid[1] <= piece_valid[{1'b1, high_pick}];
      pair_bound <= bound;
    end
  end

  always_ff @(posedge clk) begin
    pair_index[0] <= {1'b0, low_pick};
    pair_index[1] <= {1'b1, high_pick};
    pair_start[0] <= piece_start[{1'b0, low_pick}];
    pair_start[1] <= piece_start[{1'b1, high_pick}];
    pair_stamp[0] <= piece_stamp[{1'b0, low_pick}];
    pair_stamp[1] <= piece_stamp[{1'b1, high_pick}];
  end

  // earliest of the two, and whether it lies at or below the bound taken with the heads
  assign final_pick = ~earlier(pair_valid[0], pair_start[0], pair_stamp[0],
                               pair_valid[1], pair_start[1], pair_stamp[1]);
  assign best = pair_index[final_pick];
  assign best_ready = final_pick ? (pair_valid[1] & (pair_start[1] <= pair_bound))
                                 : (pair_valid[0] & (pair_start[0] <= pair_bound));

  // the choice is two cycles behind the heads and used only while its piece is still at the head, so pieces go
  // out at most every third cycle, which spans of 64 bytes and more never need
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      choice_valid <= 1'b0;
      choice_ready <= 1'b0;
      bound_seen <= 32'd0;
    end else begin
      choice_valid <= pair_valid[final_pick];
      choice_ready <= best_ready;
      bound_seen <= pair_bound;
    end
  end

  always_ff @(posedge clk) begin
    choice <= best;
    choice_start <= pair_start[final_pick];
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      took <= 2'd0;
    end else begin
      took <= {took[0], load};
    end
  end

  assign load = choice_ready & ~|took & (~sp_valid | sp_ready);

  always_comb begin
    piece_take = 4'd0;
    piece_take[choice] = load;
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      sp_valid <= 1'b0;
    end else if (load) begin
      sp_valid <= 1'b1;
    end else if (sp_ready) begin
      sp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sp_start <= piece_start[choice];
      sp_len <= piece_length[choice];
      sp_offset <= piece_offset[choice];
    end
  end

  // a few cycles behind its sources, which only move forward
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      sp_frontier <= 32'd0;
    end else if (choice_valid & (choice_start < bound_seen)) begin
      sp_frontier <= choice_start;
    end else begin
      sp_frontier <= bound_seen;
    end
  end

  assign empty = ~sp_valid & (piece_valid == 4'd0);

endmodule
