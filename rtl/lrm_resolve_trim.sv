module lrm_resolve_trim (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        start,
  input  logic        sp_valid,
  input  logic [31:0] sp_start,
  input  logic [10:0] sp_len,
  input  logic [31:0] sp_offset,
  output logic        sp_ready,
  output logic        span_busy,
  output logic [31:0] latest_start,
  output logic [31:0] span_start,
  output logic        bottom_valid,
  output logic [31:0] bottom_start,
  output logic [31:0] bottom_end,
  output logic [31:0] bottom_offset,
  input  logic        bottom_pop
);

  // with spans in start order only the two latest survivors can still be trimmed, so four entries never stall emission
  localparam int DEPTH = 4;
  localparam logic signed [11:0] MINIMUM = 12'sd64;

  // span under trim
  logic        span_valid;
  logic [31:0] span_end;
  logic        end_carry;
  logic [10:0] span_length;
  logic [31:0] span_offset;
  logic        span_take;

  // surviving spans, oldest at the bottom, top one below the bottom when empty
  logic [31:0] entry_start [DEPTH];
  logic [31:0] entry_end [DEPTH];
  logic [31:0] entry_offset [DEPTH];
  logic [1:0]  bottom;
  logic [2:0]  count;
  logic [1:0]  top;
  logic [1:0]  free_slot;

  logic [31:0] top_start;
  logic [31:0] top_end;
  logic [10:0] top_length;
  logic signed [11:0] top_kept;
  logic signed [11:0] span_kept;

  // a span is judged against the latest survivor in one cycle and trimmed in the next
  logic judged;
  logic overlap;
  logic longer;
  logic top_short;
  logic span_short;

  logic push;
  logic cut_top;
  logic pop_top;
  logic cut_span;
  logic drop_span;

  // compare with the latest survivor
  assign free_slot = top + 2'd1;
  assign top_start = entry_start[top];
  assign top_end = entry_end[top];

  // lengths stay below 2048 and their differences within 12 bits, so low bits suffice
  assign top_length = top_end[10:0] - top_start[10:0];
  assign top_kept = span_start[11:0] - top_start[11:0];
  assign span_kept = span_end[11:0] - top_end[11:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      judged <= 1'b0;
    end else begin
      judged <= span_valid & ~judged;
    end
  end

  always_ff @(posedge clk) begin
    overlap <= (count != 3'd0) & (span_start < top_end);
    longer <= span_length > top_length;
    top_short <= top_kept < MINIMUM;
    span_short <= span_kept < MINIMUM;
  end

  assign push = span_valid & judged & ~overlap & (count != DEPTH[2:0]);
  assign cut_top = span_valid & judged & overlap & longer;
  assign pop_top = cut_top & top_short;
  assign cut_span = span_valid & judged & overlap & ~longer;
  assign drop_span = cut_span & span_short;

  // span register
  assign sp_ready = ~span_valid;
  assign span_take = sp_valid & ~span_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else if (span_take) begin
      span_valid <= 1'b1;
    end else if (push || drop_span) begin
      span_valid <= 1'b0;
    end
  end

  // the end's upper part takes its carry in the cycle after the take, before the span can be placed
  always_ff @(posedge clk) begin
    if (span_take) begin
      span_start <= sp_start;
      {end_carry, span_end[11:0]} <= {1'b0, sp_start[11:0]} + {2'd0, sp_len};
      span_end[31:12] <= sp_start[31:12];
      span_length <= sp_len;
      span_offset <= sp_offset;
    end else begin
      end_carry <= 1'b0;
      span_end[31:12] <= span_end[31:12] + {19'd0, end_carry};
      if (cut_span) begin
        span_start <= top_end;
        span_length <= span_kept[10:0];
      end
    end
  end

  assign span_busy = span_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      latest_start <= 32'd0;
    end else if (span_take) begin
      latest_start <= sp_start;
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic place;
    logic trim_end;
    logic place_clk;
    logic end_clk;

    assign place = push & (free_slot == k);
    assign trim_end = cut_top & (top == k);

    lrm_clock_gate u_place_gate (
      .clk(clk),
      .enable(place),
      .test_enable(test_en),
      .gated_clk(place_clk)
    );

    lrm_clock_gate u_end_gate (
      .clk(clk),
      .enable(place | trim_end),
      .test_enable(test_en),
      .gated_clk(end_clk)
    );

    logic [31:0] stored_start;
    logic [31:0] stored_end;
    logic [31:0] stored_offset;

    always_ff @(posedge place_clk) begin
      stored_start <= span_start;
      stored_offset <= span_offset;
    end

    always_ff @(posedge end_clk) begin
      stored_end <= place ? span_end : span_start;
    end

    assign entry_start[k] = stored_start;
    assign entry_end[k] = stored_end;
    assign entry_offset[k] = stored_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bottom <= 2'd0;
      top <= 2'd3;
      count <= 3'd0;
    end else begin
      bottom <= bottom + {1'b0, bottom_pop};
      top <= top + {1'b0, push} - {1'b0, pop_top};
      count <= count + {2'd0, push} - {2'd0, pop_top} - {2'd0, bottom_pop};
    end
  end

  // oldest survivor for emission
  assign bottom_valid = (count != 3'd0);
  assign bottom_start = entry_start[bottom];
  assign bottom_end = entry_end[bottom];
  assign bottom_offset = entry_offset[bottom];

endmodule
