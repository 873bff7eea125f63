module lrm_index_insert (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                active,
  input  logic                seg_start,

  input  logic                anchor_valid,
  input  logic [31:0]         anchor_pos,
  input  logic [23:0]         anchor_check,
  input  logic [16:0]         anchor_bucket,
  output logic                anchor_ready,
  input  logic                anchor_end,

  output logic [7:0]          wcb_ce,
  output logic [7:0]          wcb_we,
  output logic [1:0][7:0]     wcb_addr,
  output logic [3:0][63:0]    wcb_wd,
  input  logic [7:0][63:0]    wcb_rd,

  output logic [15:0]         stage_ce,
  output logic [15:0]         stage_we,
  output logic [7:0]          stage_addr,
  output logic [3:0][63:0]    stage_wd,
  input  logic [15:0][63:0]   stage_rd,
  input  logic                stage_other,
  output logic                stage_writing,
  output logic                wcb_writing,
  input  logic                wcb_other,
  input  logic                wcb_other_bank,

  output logic                push_valid,
  output logic [16:0]         push_bucket,
  output logic                push_slot,
  output logic                push_wait,
  output logic                push_flush,
  input  logic                push_full,
  input  logic                writeout_quiet,
  input  logic                zero_event,
  input  logic [8:0]          zero_line,
  input  logic                zero_slot,

  output logic                flush_done
);

  // an operation is an anchor insert or the flush read of one line
  typedef struct packed {
    logic        flush;
    logic [8:0]  line;
    logic [7:0]  field;
    logic [23:0] check;
    logic [31:0] pos;
  } operation_t;

  operation_t issue_op;
  operation_t entry_op;
  operation_t input_op [2];
  operation_t read_op;
  operation_t compare_op;
  operation_t write_op;
  operation_t retry_op [2];
  operation_t next_op;

  logic       issue_valid;
  logic [1:0] input_count;
  logic       input_head;
  logic       input_tail;
  logic       input_push;
  logic       read_valid;
  logic       compare_valid;
  logic       write_valid;
  logic [1:0] retry_valid;
  logic [1:0] retry_waiting;

  // recent anchors, whose repeats are dropped at one a cycle
  localparam int RECENT = 4;

  logic [RECENT-1:0]       recent_valid;
  logic [RECENT-1:0][16:0] recent_bucket;
  logic [RECENT-1:0][23:0] recent_check;
  logic [RECENT-1:0]       recent_equal;

  // screen register ahead of the input registers
  operation_t screen_op;
  logic       screen_valid;
  logic       screen_repeat;
  logic       screen_move;

  // flush walk
  logic       flushing;
  logic       flush_walked;
  logic [9:0] flush_line;
  logic       flush_hold;
  logic       flush_push;
  logic       rewind;

  // write stage results
  logic             write_drop;
  logic             write_evict;
  logic [3:0]       write_slot;
  logic [3:0][63:0] line_entry;
  logic [1:0]       write_busy;
  logic [1:0]       write_same;

  logic       retry_pick;
  logic       retry_index;
  logic       read_go;
  logic       read_from_retry;
  logic       write_go;
  logic       write_retry;
  logic       write_stage;
  logic       free_slot;
  logic       line_conflict;
  logic       issue_take;
  logic       anchor_take;
  logic       walk_take;
  logic [1:0] zero_here;

  // retried operations go first, and hold back new ones until they are through
  assign retry_pick = (retry_valid[0] & ~retry_waiting[0]) | (retry_valid[1] & ~retry_waiting[1]);
  assign retry_index = ~(retry_valid[0] & ~retry_waiting[0]);
  assign read_from_retry = retry_pick & ~push_full;
  assign next_op = read_from_retry ? retry_op[retry_index] : issue_op;

  // eviction needs a free staging slot of the line and room in the write-out queue
  assign free_slot = ~write_busy[0] | ~write_busy[1];
  assign write_go = write_valid & write_evict & free_slot & ~push_full;
  assign write_retry = write_valid & write_evict & ~write_go;
  assign write_stage = write_go;
  assign stage_writing = write_stage;

  assign wcb_writing = write_valid & ~write_op.flush & ~write_drop & ~write_retry;
  assign line_conflict = (wcb_writing & (write_op.line[0] == next_op.line[0])) | (write_valid & (write_op.line == next_op.line)) | (compare_valid & (compare_op.line == next_op.line));

  // no read while an operation turns back, so that at most two wait for a retry
  // the flush walk of the write-out side holds a bank before this read
  // a read waits while the one before it returns, so that the captured line stays with the operation to its write
  assign read_go = (read_from_retry | (issue_valid & ~|retry_valid)) & ~read_valid & ~line_conflict & ~write_stage & ~write_retry & ~stage_other & ~(wcb_other & (wcb_other_bank == next_op.line[0])) & ~rewind;
  assign issue_take = read_go & ~read_from_retry;

  // the screen and two input registers give a ready that comes from registers
  assign screen_move = screen_valid & (screen_repeat | (input_count != 2'd2));
  assign anchor_ready = active & ~flushing & (~screen_valid | screen_move);
  assign anchor_take = anchor_valid & anchor_ready;
  assign walk_take = flushing & ~flush_walked & ~flush_hold & ~rewind & (input_count != 2'd2);

  // an anchor equal to one of the last four is dropped in the screen, a cycle after its compare
  always_comb begin
    for (int j = 0; j < RECENT; j++) begin
      recent_equal[j] = recent_valid[j] & (anchor_bucket == recent_bucket[j]) & (anchor_check == recent_check[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      recent_valid <= '0;
    end else if (anchor_take) begin
      recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
    end
  end

  // a plain enable rather than a clock gate, because a gate for these few flops lands far from them
  always_ff @(posedge clk) begin
    if (anchor_take) begin
      recent_bucket <= {recent_bucket[RECENT-2:0], anchor_bucket};
      recent_check <= {recent_check[RECENT-2:0], anchor_check};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      screen_valid <= 1'b0;
    end else if (anchor_take | screen_move) begin
      screen_valid <= anchor_take;
    end
  end

  logic screen_clk;

  lrm_clock_gate u_screen_gate (
    .clk(clk),
    .enable(anchor_take),
    .test_enable(test_en),
    .gated_clk(screen_clk)
  );

  always_ff @(posedge screen_clk) begin
    screen_op.flush <= 1'b0;
    screen_op.line <= anchor_bucket[8:0];
    screen_op.field <= anchor_bucket[16:9];
    screen_op.check <= anchor_check;
    screen_op.pos <= anchor_pos;
    screen_repeat <= |recent_equal;
  end

  // input registers
  assign input_push = (screen_move & ~screen_repeat) | walk_take;
  assign issue_valid = (input_count != 2'd0);
  assign issue_op = input_op[input_head];

  always_ff @(posedge clk) begin
    if (rst | rewind) begin
      input_count <= 2'd0;
      input_head <= 1'b0;
      input_tail <= 1'b0;
    end else begin
      input_count <= input_count + 2'(input_push) - 2'(issue_take);
      if (input_push) begin
        input_tail <= ~input_tail;
      end
      if (issue_take) begin
        input_head <= ~input_head;
      end
    end
  end

  always_comb begin
    if (walk_take) begin
      entry_op.flush = 1'b1;
      entry_op.line = flush_line[8:0];
      entry_op.field = 8'd0;
      entry_op.check = 24'd0;
      entry_op.pos = 32'd0;
    end else begin
      entry_op = screen_op;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_input
    logic       input_clk;
    operation_t input_entry;

    lrm_clock_gate u_input_gate (
      .clk(clk),
      .enable(input_push & (input_tail == 1'(r))),
      .test_enable(test_en),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_entry <= entry_op;
    end

    assign input_op[r] = input_entry;
  end

  // the walk goes back to a line that has to wait, so that flush reads leave in line order
  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      flushing <= 1'b0;
      flush_walked <= 1'b0;
      flush_line <= 10'd0;
      flush_hold <= 1'b0;
    end else begin
      if (active & anchor_end & ~anchor_valid & ~screen_valid & ~issue_valid & ~flush_walked) begin
        flushing <= 1'b1;
      end
      if (rewind) begin
        flush_line <= {1'b0, write_op.line};
        flush_walked <= 1'b0;
        flush_hold <= |write_same;
      end else if (walk_take) begin
        flush_line <= flush_line + 10'd1;
        if (flush_line == 10'd511) begin
          flush_walked <= 1'b1;
        end
      end else if (writeout_quiet) begin
        flush_hold <= 1'b0;
      end
    end
  end

  // addresses and data come from registers, and only the enables wait for the read decision
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wcb_addr[b] = (wcb_writing & (write_op.line[0] == 1'(b))) ? write_op.line[8:1] : next_op.line[8:1];
    end
    stage_addr = write_stage ? write_op.line[8:1] : next_op.line[8:1];
    wcb_ce = 8'd0;
    wcb_we = 8'd0;
    stage_ce = 16'd0;
    stage_we = 16'd0;

    // the enables are decoded per bank with constant selects, because a variable part-select target
    // reaches the netlist as a shift by a negative amount, which the bench simulator evaluates wrongly
    for (int b = 0; b < 2; b++) begin
      if (read_go && next_op.line[0] == 1'(b)) begin
        wcb_ce[4*b +: 4] = 4'hF;
        stage_ce[8*b +: 8] = 8'hFF;
      end
      if (wcb_writing && write_op.line[0] == 1'(b)) begin
        wcb_ce[4*b +: 4] = write_evict ? 4'hF : write_slot;
        wcb_we[4*b +: 4] = 4'hF;
      end
      for (int x = 0; x < 2; x++) begin
        if (write_stage && write_op.line[0] == 1'(b) && write_busy[0] == 1'(x)) begin
          stage_ce[8*b + 4*x +: 4] = 4'hF;
          stage_we[8*b + 4*x +: 4] = 4'hF;
        end
      end
    end
  end

  // write data, zero unless this pipeline writes, so that sweeps and clears need no select
  logic [63:0] new_entry;

  assign new_entry = {write_op.check, write_op.field, write_op.pos};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wcb_wd[s] = (~wcb_writing | (write_evict & (s != 0))) ? 64'd0 : new_entry;
    end
  end

  assign stage_wd = write_stage ? line_entry : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid & ~(rewind & read_op.flush);
      write_valid <= compare_valid & ~(rewind & compare_op.flush);
    end
  end

  always_ff @(posedge clk) begin
    read_op <= next_op;
  end

  // capture the read data of the bank, next to the macros
  logic [1:0][3:0]       staged_used;
  logic [1:0][3:0][23:0] staged_check;
  logic [1:0][7:0]       staged_field;
  logic [1:0]            zero_seen;
  logic [1:0]            zero_early;
  logic                  capture_clk;

  // a slot cleared while the operation is read or compared is free
  assign zero_early[0] = zero_event & (zero_line == read_op.line) & ~zero_slot;
  assign zero_early[1] = zero_event & (zero_line == read_op.line) & zero_slot;
  assign zero_here[0] = zero_event & (zero_line == compare_op.line) & ~zero_slot;
  assign zero_here[1] = zero_event & (zero_line == compare_op.line) & zero_slot;

  lrm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    compare_op <= read_op;
    zero_seen <= zero_early;
    for (int s = 0; s < 4; s++) begin
      line_entry[s] <= wcb_rd[{read_op.line[0], 2'(s)}];
    end
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 4; s++) begin
        staged_used[x][s] <= |stage_rd[{read_op.line[0], 1'(x), 2'(s)}][31:0];
        staged_check[x][s] <= stage_rd[{read_op.line[0], 1'(x), 2'(s)}][63:40];
      end
      staged_field[x] <= stage_rd[{read_op.line[0], 1'(x), 2'b00}][39:32];
    end
  end

  // compare the captured data
  logic [3:0] line_used;
  logic [3:0] line_equal;
  logic       line_same;
  logic [1:0] staged_busy;
  logic [1:0] staged_hold;
  logic [1:0] staged_same;
  logic [3:0] write_used;
  logic       write_equal;
  logic       write_same_field;
  logic       write_hold;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      line_used[s] = |line_entry[s][31:0];
      line_equal[s] = line_used[s] & (line_entry[s][63:40] == compare_op.check);
    end
    line_same = line_used[0] & (line_entry[0][39:32] == compare_op.field);
    for (int x = 0; x < 2; x++) begin
      staged_hold[x] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        staged_hold[x] = staged_hold[x] | (staged_used[x][s] & (staged_check[x][s] == compare_op.check));
      end
      staged_busy[x] = staged_used[x][0];
      staged_hold[x] = staged_hold[x] & (staged_field[x] == compare_op.field);
      staged_same[x] = staged_busy[x] & (staged_field[x] == line_entry[0][39:32]);
    end
  end

  // the compares are registered, and the decision is taken from them in the write stage
  always_comb begin
    if (write_op.flush) begin
      write_drop = ~write_used[0];
      write_evict = 1'b0;
    end else begin
      write_drop = (write_same_field & write_equal) | write_hold;
      write_evict = ~write_drop & write_used[0] & (~write_same_field | write_used[3]);
    end
  end

  // lowest empty slot, slot 0 for an empty or evicted line
  always_comb begin
    if (~write_used[0] | write_evict) begin
      write_slot = 4'b0001;
    end else if (~write_used[1]) begin
      write_slot = 4'b0010;
    end else if (~write_used[2]) begin
      write_slot = 4'b0100;
    end else begin
      write_slot = 4'b1000;
    end
  end

  // write stage
  logic write_clk;

  lrm_clock_gate u_write_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(test_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_op <= compare_op;
    write_used <= line_used;
    write_equal <= |line_equal;
    write_same_field <= line_same;
    write_hold <= |staged_hold;
    write_busy <= staged_busy & ~zero_seen & ~zero_here;
    write_same <= staged_same;
  end

  // a staging slot freed while this operation waited makes it try again
  logic retry_first;

  assign retry_first = ~retry_valid[0] | (read_go & read_from_retry & ~retry_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (read_go & read_from_retry & (retry_index == 1'(r))) begin
          retry_valid[r] <= 1'b0;
        end
      end
      if (write_retry) begin
        if (retry_first) begin
          retry_valid[0] <= 1'b1;
        end else begin
          retry_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~write_retry | ~&retry_valid | (read_go & read_from_retry)) else $error("third retry");
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (zero_event) begin
        retry_waiting[r] <= 1'b0;
      end
    end
    if (write_retry) begin
      if (retry_first) begin
        retry_waiting[0] <= ~free_slot & ~zero_event;
      end else begin
        retry_waiting[1] <= ~free_slot & ~zero_event;
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_retry
    logic       retry_clk;
    operation_t retry_entry;

    lrm_clock_gate u_retry_gate (
      .clk(clk),
      .enable(write_retry & (retry_first == (r == 0))),
      .test_enable(test_en),
      .gated_clk(retry_clk)
    );

    always_ff @(posedge retry_clk) begin
      retry_entry <= write_op;
    end

    assign retry_op[r] = retry_entry;
  end

  // a flush read waits for staged write-outs of its bucket, found in either staging slot
  assign flush_push = write_valid & write_op.flush & ~write_drop & ~(|write_same) & ~push_full;
  assign rewind = write_valid & write_op.flush & ~write_drop & ~flush_push;

  // write-out of the evicted line, or the flush read of a whole line
  assign push_valid = write_stage | flush_push;
  assign push_flush = write_op.flush;
  assign push_bucket = {line_entry[0][39:32], write_op.line};
  assign push_slot = write_busy[0];
  assign push_wait = write_busy[0] ? write_same[0] : write_same[1];

  assign flush_done = flush_walked & ~issue_valid & ~read_valid & ~compare_valid & ~write_valid & ~|retry_valid;

endmodule
