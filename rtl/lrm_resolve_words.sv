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

  // delay line beats, one taken a cycle
  // four entries cover the loop from a request to the use of its beat, so literal runs keep one word a cycle
  localparam int BEATS = 4;

  logic [127:0] beat [BEATS];
  logic [1:0]   beat_write;
  logic [1:0]   beat_read;
  logic [2:0]   beat_count;
  logic [127:0] beat_first;
  logic         beat_take;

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
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
    end else begin
      beat_write <= beat_write + {1'b0, tl_rsp_valid};
      beat_read <= beat_read + {1'b0, beat_take};
      beat_count <= beat_count + {2'd0, tl_rsp_valid} - {2'd0, beat_take};
    end
  end

  assign beat_first = beat[beat_read];
  assign beats_taken = {1'b0, beat_take};

  // literal fields of the head command
  logic [3:0]  rotate;
  logic        dummy_low;
  logic [7:0]  real_beats;

  assign rotate = value[3:0];
  assign real_beats = value[11:4];
  assign dummy_low = value[12];

  // literal words, word j holding the bytes from 16 j - 3 past the run start. unless the header reaches into
  // the beat before the run, that first beat is taken into the low half in a cycle of its own.
  logic         in_literal;
  logic         primed;
  logic [11:0]  remain_held;
  logic         last_held;
  logic [7:0]   real_held;
  logic         high_held;
  logic [127:0] previous;
  logic         status_second_word;

  logic         literal_head;
  logic         prime;
  logic         low_ready;
  logic [11:0]  remain;
  logic [7:0]   real_left;
  logic         need_high;
  logic         beats_present;
  logic [127:0] low;
  logic [127:0] high;
  logic [255:0] pair;
  logic [127:0] shifted;
  logic [127:0] literal_word;
  logic         literal_last;

  assign literal_head = (queue_count != 2'd0) & (kind == KIND_LITERAL);
  assign low_ready = in_literal | primed | dummy_low;
  assign prime = literal_head & ~low_ready & (beat_count != 3'd0);
  assign remain = in_literal ? remain_held : ({1'b0, length} + 12'd3);
  assign real_left = (in_literal | primed) ? real_held : real_beats;

  // the end of the run and the need for another beat come from flops, since the queue pop hangs on them. a run
  // holds at least one byte, so a first word without a primed low half always takes a beat.
  assign need_high = (in_literal | primed) ? high_held : 1'b1;
  assign beats_present = ~need_high | (beat_count != 3'd0);
  assign low = (in_literal | primed) ? previous : '0;
  assign high = need_high ? beat_first : '0;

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

  assign literal_last = in_literal ? last_held : (length <= 11'd13);

  // word out
  logic emit;

  always_comb begin
    case (kind)
      KIND_LITERAL: word_data = literal_word;
      KIND_MATCH: word_data = {64'd0, value, 13'd0, length, 8'b10};
      default: word_data = status_second_word ? status_second : status_first;
    endcase
  end

  assign word_valid = (queue_count != 2'd0) & ((kind != KIND_LITERAL) | (low_ready & beats_present));
  assign word_status_end = (kind == KIND_STATUS) & status_second_word;
  assign emit = word_valid & word_ready;
  assign beat_take = prime | (emit & (kind == KIND_LITERAL) & need_high);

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
      primed <= 1'b0;
      status_second_word <= 1'b0;
    end else if (prime) begin
      primed <= 1'b1;
    end else if (emit) begin
      if (kind == KIND_LITERAL) begin
        in_literal <= ~literal_last;
        primed <= 1'b0;
      end
      if (kind == KIND_STATUS) begin
        status_second_word <= ~status_second_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      real_held <= real_beats - 8'd1;
      high_held <= real_beats != 8'd1;
      previous <= beat_first;
    end else if (emit && (kind == KIND_LITERAL)) begin
      remain_held <= remain - 12'd16;
      last_held <= remain <= 12'd32;
      real_held <= real_left - {7'd0, need_high};
      high_held <= real_left > {7'd0, need_high};
      previous <= high;
    end
  end

endmodule
