module lrm_comparator (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         clear,

  input  logic         alloc,
  input  logic [27:0]  alloc_beat,
  input  logic [31:0]  alloc_offset,
  input  logic [2:0]   alloc_context,
  input  logic [27:0]  alloc_line,
  output logic         busy,
  output logic [31:0]  offset,
  output logic [2:0]   context_id,

  input  logic         line_valid,
  input  logic [27:0]  line_index,
  input  logic [27:0]  line_back_one,
  input  logic [27:0]  line_back_two,
  input  logic [255:0] line_data,
  input  logic         line_error,

  input  logic [27:0]  line_limit,
  input  logic         limit_closed,

  output logic         ready,
  input  logic         compare,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_inside,
  output logic [15:0]  equal_mask,

  input  logic         establish,
  input  logic [31:0]  establish_start,
  input  logic [3:0]   establish_index,
  input  logic         finish,
  input  logic [27:0]  finish_beat,
  input  logic         has_pending,
  output logic         chain_active,
  output logic [31:0]  chain_start,
  output logic [31:0]  piece_start,
  output logic [4:0]   chain_from,
  output logic [31:0]  run_start,

  input  logic [7:0]   stamp,
  output logic         piece_valid,
  output logic [31:0]  piece_head_start,
  output logic [10:0]  piece_head_length,
  output logic [31:0]  piece_head_offset,
  output logic [7:0]   piece_head_stamp,
  input  logic         piece_take,
  output logic         piece_room
);

  // line registers and their flags
  logic signed [27:0] cur_index;
  logic signed [27:0] next_index;
  logic         cur_valid;
  logic         cur_error;
  logic         next_valid;
  logic         next_error;
  logic [255:0] cur_line;
  logic [255:0] next_line;
  logic         cur_virtual;
  logic         next_virtual;
  logic         cur_present;
  logic         next_present;
  logic         capture_cur;
  logic         capture_next;
  logic         advance;
  logic         cur_load;
  logic         next_load;
  logic         cur_gated_clk;
  logic         next_gated_clk;

  assign next_index = cur_index + 28'sd1;

  // lines below position 0 or past the segment end are never fetched and compare unequal; the end test is a cycle
  // late, which only delays a comparator, because a line once past the end stays past it
  logic cur_beyond;
  logic next_beyond;

  always_ff @(posedge clk) begin
    if (rst | clear | alloc) begin
      cur_beyond <= 1'b0;
      next_beyond <= 1'b0;
    end else begin
      cur_beyond <= limit_closed & ~cur_index[27] & (cur_index >= line_limit);
      next_beyond <= limit_closed & ~next_index[27] & (next_index >= line_limit);
    end
  end

  // an index is never below -6, since a candidate's reach starts at most 174 bytes before its anchor, so the sign of
  // the next index follows from three bits
  assign cur_virtual = cur_index[27] | cur_beyond;
  assign next_virtual = (cur_index[27] & ~&cur_index[2:0]) | next_beyond;
  assign cur_present = cur_valid | cur_virtual;
  assign next_present = next_valid | next_virtual;

  // byte offset of the beat within the current line, moved by 16 each beat; the next line is needed only when the
  // beat runs past the current one
  logic [4:0] line_offset;

  assign ready = ~busy | (cur_present & (~line_offset[4] | (line_offset[3:0] == 4'd0) | next_present));


  // lines are taken by index, and the comparator moves onto the next line after a beat that ends in it; a line two
  // ahead is taken in the cycle the comparator moves on, for one that left the pool early
  logic         capture_after;

  assign capture_cur = line_valid & busy & ~cur_valid & (line_index == cur_index);
  assign capture_next = line_valid & busy & ~next_valid & (line_back_one == cur_index);
  assign advance = compare & line_offset[4];
  assign capture_after = line_valid & busy & advance & (line_back_two == cur_index);
  assign cur_load = advance | capture_cur;
  assign next_load = (capture_next & ~advance) | capture_after;

  always_ff @(posedge clk) begin
    if (rst | clear | alloc) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (advance) begin
      cur_valid <= next_valid | capture_next;
      next_valid <= capture_after;
    end else begin
      if (capture_cur) begin
        cur_valid <= 1'b1;
      end
      if (capture_next) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      cur_index <= alloc_line;
    end else if (advance) begin
      cur_index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      line_offset <= {alloc_beat[0], 4'd0} - alloc_offset[4:0];
    end else if (compare) begin
      line_offset[4] <= ~line_offset[4];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cur_error <= capture_next ? line_error : next_error;
    end else if (capture_cur) begin
      cur_error <= line_error;
    end
    if (next_load) begin
      next_error <= line_error;
    end
  end

  lrm_clock_gate u_cur_gate (
    .clk(clk),
    .enable(cur_load),
    .test_enable(test_en),
    .gated_clk(cur_gated_clk)
  );

  lrm_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(test_en),
    .gated_clk(next_gated_clk)
  );

  // a line is never taken as the current one while the comparator can compare, since its current line is then
  // missing; the choice of source therefore needs no compare
  always_ff @(posedge cur_gated_clk) begin
    cur_line <= (~capture_cur & ~capture_next) ? next_line : line_data;
  end

  always_ff @(posedge next_gated_clk) begin
    next_line <= line_data;
  end

  // byte rotator over the two lines; each group of eight output bytes has its own copy of the rotation
  logic [4:0]   rotate [4];
  logic [375:0] window;
  logic [7:0]   shift_16 [31];
  logic [7:0]   shift_8 [23];
  logic [7:0]   shift_4 [19];
  logic [7:0]   shift_2 [17];
  logic [127:0] source;
  logic         cur_usable;
  logic         next_usable;
  logic [15:0]  mask;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (alloc) begin
        rotate[q] <= {alloc_beat[0], 4'd0} - alloc_offset[4:0];
      end else if (compare) begin
        rotate[q][4] <= ~rotate[q][4];
      end
    end
  end

  assign window = {next_line[119:0], cur_line};

  always_comb begin
    for (int b = 0; b < 31; b++) begin
      shift_16[b] = rotate[b / 8][4] ? window[8 * (b + 16) +: 8] : window[8 * b +: 8];
    end
    for (int b = 0; b < 23; b++) begin
      shift_8[b] = rotate[b / 8][3] ? shift_16[b + 8] : shift_16[b];
    end
    for (int b = 0; b < 19; b++) begin
      shift_4[b] = rotate[b / 8][2] ? shift_8[b + 4] : shift_8[b];
    end
    for (int b = 0; b < 17; b++) begin
      shift_2[b] = rotate[b / 8][1] ? shift_4[b + 2] : shift_4[b];
    end
    for (int b = 0; b < 16; b++) begin
      source[8 * b +: 8] = rotate[b / 8][0] ? shift_2[b + 1] : shift_2[b];
    end
  end

  assign cur_usable = cur_valid & ~cur_error & ~cur_virtual;
  assign next_usable = next_valid & ~next_error & ~next_virtual;

  // byte compare
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [5:0] source_byte;
      logic       usable;
      source_byte = {1'b0, line_offset} + 6'(i);
      usable = source_byte[5] ? next_usable : cur_usable;
      mask[i] = usable & beat_inside[i] & (source[8*i +: 8] == beat_data[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      equal_mask <= mask;
    end
  end

  // end of the running piece within the finished beat
  logic [15:0]  unequal;
  logic [15:0]  end_search;
  logic         end_found;
  logic [3:0]   end_index;
  logic         last_found;
  logic [3:0]   last_index;
  logic [27:0]  cap_beat;
  logic         cap_here;
  logic         end_first;
  logic [10:0]  end_length;
  logic         chain_next;
  logic         emit;
  logic [10:0]  emit_length;

  assign unequal = ~equal_mask;
  assign end_search = unequal & (16'hffff << chain_from);
  assign end_found = |end_search & ~chain_from[4];
  assign last_found = |unequal;

  // the cap lies 64 beats after the piece start, in the same byte of its beat; a piece is at most 1,024 bytes
  // long, so its length needs only the low bits of the positions
  assign cap_here = (cap_beat == finish_beat);
  assign end_first = end_found & (~cap_here | (end_index <= piece_start[3:0]));
  assign end_length = {finish_beat[6:0], end_index} - piece_start[10:0];

  always_comb begin
    end_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (end_search[i]) begin
        end_index = 4'(i);
      end
    end
    last_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (unequal[i]) begin
        last_index = 4'(i);
      end
    end
  end

  // pieces under 64 bytes are dropped, a capped piece is always kept
  always_comb begin
    chain_next = chain_active;
    emit = 1'b0;
    emit_length = end_length;
    if (chain_active) begin
      if (end_first) begin
        chain_next = 1'b0;
        emit = |end_length[10:6];
      end else if (cap_here) begin
        chain_next = ~end_found;
        emit = 1'b1;
        emit_length = 11'd1024;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      busy <= 1'b0;
      chain_active <= 1'b0;
    end else if (alloc) begin
      busy <= 1'b1;
      chain_active <= 1'b0;
    end else if (establish) begin
      chain_active <= 1'b1;
    end else if (finish) begin
      chain_active <= chain_next;
      busy <= busy & (has_pending | chain_next);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      offset <= alloc_offset;
      context_id <= alloc_context;
      run_start <= {alloc_beat, 4'd0};
      chain_from <= 5'd0;
    end else if (establish) begin
      chain_start <= establish_start;
      piece_start <= establish_start;
      cap_beat <= establish_start[31:4] + 28'd64;
      chain_from <= {1'b0, establish_index} + 5'd1;
    end else if (finish) begin
      chain_from <= 5'd0;
      if (last_found) begin
        run_start <= {finish_beat, last_index} + 32'd1;
      end
      if (chain_active & ~end_first & cap_here) begin
        piece_start <= {cap_beat, piece_start[3:0]};
        cap_beat <= cap_beat + 28'd64;
      end
    end
  end

  // finished pieces, two deep
  logic [1:0]  piece_count;
  logic        piece_push;
  logic [82:0] piece_entry [2];
  logic [82:0] piece_in;

  assign piece_push = finish & emit;
  assign piece_in = {stamp, piece_start, emit_length, offset};
  assign piece_valid = (piece_count != 2'd0);
  assign piece_room = (piece_count != 2'd2);
  assign {piece_head_stamp, piece_head_start, piece_head_length, piece_head_offset} = piece_entry[0];

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      piece_count <= 2'd0;
    end else begin
      piece_count <= piece_count + {1'b0, piece_push} - {1'b0, piece_take};
    end
  end

  always_ff @(posedge clk) begin
    if (piece_take) begin
      piece_entry[0] <= (piece_count == 2'd2) ? piece_entry[1] : piece_in;
    end else if (piece_push & (piece_count == 2'd0)) begin
      piece_entry[0] <= piece_in;
    end
    if (piece_push & (piece_count == (2'd1 + {1'b0, piece_take}))) begin
      piece_entry[1] <= piece_in;
    end
  end

endmodule
