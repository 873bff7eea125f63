module lrm_resolve_words (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         command_push,
  input  logic [1:0]   command_kind,
  input  logic [10:0]  command_length,
  input  logic [31:0]  command_value,
  output logic         command_room,
  input  logic         tl_rsp_valid,
  input  logic [127:0] tl_rsp_data,
  output logic [1:0]   beats_taken,
  input  logic [127:0] status_first,
  input  logic [127:0] status_second,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_status_end,
  input  logic         word_ready,
  output logic         idle
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  // record commands, the head in its own registers
  logic [1:0]  kind;
  logic [10:0] length;
  logic [31:0] value;
  logic [1:0]  next_kind;
  logic [10:0] next_length;
  logic [31:0] next_value;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        load_head;
  logic        load_next;

  assign load_head = (queue_count == 2'd0) | queue_pop;
  assign load_next = command_push & ~((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, command_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (load_head && (queue_count == 2'd2)) begin
      kind <= next_kind;
      length <= next_length;
      value <= next_value;
    end else if (load_head && command_push) begin
      kind <= command_kind;
      length <= command_length;
      value <= command_value;
    end
    if (load_next) begin
      next_kind <= command_kind;
      next_length <= command_length;
      next_value <= command_value;
    end
  end

  assign command_room = (queue_count != 2'd2);
  assign idle = (queue_count == 2'd0);

  // delay line beats, read two at a time
  // six entries cover the loop from a request to the use of its beat, so literal runs keep one word a cycle
  localparam int BEATS = 6;

  logic [127:0] beat [BEATS];
  logic [2:0]   beat_write;
  logic [2:0]   beat_read;
  logic [2:0]   beat_read_next;
  logic [2:0]   beat_count;
  logic [127:0] beat_first;
  logic [127:0] beat_second;

  function automatic logic [2:0] beat_step(input logic [2:0] slot, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {2'b0, step};
    return (sum >= 4'(BEATS)) ? 3'(sum - 4'(BEATS)) : sum[2:0];
  endfunction

  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic         beat_clk;
    logic [127:0] stored;

    lrm_clock_gate u_beat_gate (
      .clk(clk),
      .enable(tl_rsp_valid & (beat_write == k)),
      .test_enable(test_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= tl_rsp_data;
    end

    assign beat[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write <= 3'd0;
      beat_read <= 3'd0;
      beat_count <= 3'd0;
    end else begin
      beat_write <= beat_step(beat_write, {1'b0, tl_rsp_valid});
      beat_read <= beat_step(beat_read, beats_taken);
      beat_count <= beat_count + {2'd0, tl_rsp_valid} - {1'b0, beats_taken};
    end
  end

  assign beat_read_next = beat_step(beat_read, 2'd1);

  always_comb begin
    beat_first = beat[0];
    beat_second = beat[0];
    for (int k = 1; k < BEATS; k++) begin
      if (beat_read == 3'(k)) begin
        beat_first = beat[k];
      end
      if (beat_read_next == 3'(k)) begin
        beat_second = beat[k];
      end
    end
  end

  // literal fields of the head command
  logic [3:0]  rotate;
  logic        dummy_low;
  logic [7:0]  real_beats;

  assign rotate = value[3:0];
  assign real_beats = value[11:4];
  assign dummy_low = value[12];

  // literal words, word j holding the bytes from 16 j - 3 past the run start
  logic         in_literal;
  logic [11:0]  remain_held;
  logic [7:0]   real_held;
  logic [127:0] previous;
  logic         status_second_word;

  logic [11:0]  remain;
  logic [7:0]   real_left;
  logic         need_low;
  logic [7:0]   after_low;
  logic         need_high;
  logic [1:0]   pops;
  logic         beats_present;
  logic [127:0] low;
  logic [127:0] high;
  logic [255:0] pair;
  logic [127:0] shifted;
  logic [127:0] literal_word;
  logic         literal_last;

  assign remain = in_literal ? remain_held : ({1'b0, length} + 12'd3);
  assign real_left = in_literal ? real_held : real_beats;
  assign need_low = ~in_literal & ~dummy_low;
  assign after_low = real_left - {7'd0, need_low};
  assign need_high = (after_low != 8'd0);
  assign pops = {1'b0, need_low} + {1'b0, need_high};
  assign beats_present = (beat_count >= {1'b0, pops});

  always_comb begin
    if (in_literal) begin
      low = previous;
    end else if (dummy_low) begin
      low = '0;
    end else begin
      low = beat_first;
    end
    if (!need_high) begin
      high = '0;
    end else if (need_low) begin
      high = beat_second;
    end else begin
      high = beat_first;
    end
  end

  assign pair = {high, low};
  assign shifted = pair[{1'b0, rotate, 3'b000} +: 128];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      literal_word[8*i +: 8] = (remain > 12'(i)) ? shifted[8*i +: 8] : 8'd0;
    end
    if (!in_literal) begin
      literal_word[23:0] = {11'd0, length, 2'b01};
    end
  end

  assign literal_last = (remain <= 12'd16);

  // word out
  logic emit;

  always_comb begin
    case (kind)
      KIND_LITERAL: word_data = literal_word;
      KIND_MATCH: word_data = {64'd0, value, 13'd0, length, 8'b10};
      default: word_data = status_second_word ? status_second : status_first;
    endcase
  end

  assign word_valid = (queue_count != 2'd0) & ((kind != KIND_LITERAL) | beats_present);
  assign word_status_end = (kind == KIND_STATUS) & status_second_word;
  assign emit = word_valid & word_ready;
  assign beats_taken = (emit && (kind == KIND_LITERAL)) ? pops : 2'd0;

  always_comb begin
    case (kind)
      KIND_LITERAL: queue_pop = emit & literal_last;
      KIND_MATCH: queue_pop = emit;
      default: queue_pop = emit & status_second_word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_literal <= 1'b0;
      status_second_word <= 1'b0;
    end else if (emit) begin
      if (kind == KIND_LITERAL) begin
        in_literal <= ~literal_last;
      end
      if (kind == KIND_STATUS) begin
        status_second_word <= ~status_second_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit && (kind == KIND_LITERAL)) begin
      remain_held <= remain - 12'd16;
      real_held <= after_low - {7'd0, need_high};
      previous <= high;
    end
  end

endmodule
