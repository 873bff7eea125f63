module lrm_line_pool (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         clear,

  input  logic         alloc,
  input  logic [2:0]   alloc_tag,
  output logic [7:0]   alloc_slot,
  output logic         space,
  output logic         empty,

  input  logic         fill_valid,
  input  logic [2:0]   fill_id,
  input  logic [255:0] fill_data,
  input  logic         fill_error,

  output logic         head_ready,
  input  logic         flush,
  output logic         head_flushed,
  output logic [2:0]   head_tag,
  output logic [2:0]   stay_tag,
  output logic [2:0]   after_tag,
  input  logic         pop,
  input  logic         pop_ahead,
  input  logic [27:0]  pop_index,
  input  logic         compare,
  input  logic         release_hold,
  output logic         hold_busy,
  output logic [2:0]   hold_tag,
  output logic         line_valid,
  output logic [27:0]  line_index,
  output logic [27:0]  line_back_one,
  output logic [27:0]  line_back_two,
  output logic [255:0] line_data,
  output logic         line_error,

  output logic [3:0]   ram_ce,
  output logic [3:0]   ram_we,
  output logic [5:0]   ram_addr [4],
  input  logic [255:0] ram_rd [4]
);

  // ring of 256 slots in request order, slot s in macro s mod 4
  logic [8:0]   alloc_pointer;
  logic [8:0]   read_pointer;
  logic [5:0]   fill_unit [8];
  logic [255:0] slot_error;
  logic [2:0]   slot_tag [256];
  logic         head_filled;
  logic         fill_on_head_bank;

  assign alloc_slot = alloc_pointer[7:0];
  assign empty = (alloc_pointer == read_pointer);
  assign space = (alloc_pointer[7:0] != read_pointer[7:0]) | empty;

  // responses of one id arrive in request order, so each id fills its own slots in turn; whether the head is
  // filled is kept in a flop, worked out a cycle ahead for the head and the slot after it
  logic [8:0] after_pointer;
  logic       stay_filled;
  logic       after_filled;

  assign after_pointer = read_pointer + 9'd1;

  always_comb begin
    logic [5:0] stay_unit;
    logic [5:0] after_unit;
    stay_unit = fill_unit[read_pointer[2:0]] + {5'd0, fill_valid & (fill_id == read_pointer[2:0])};
    after_unit = fill_unit[after_pointer[2:0]] + {5'd0, fill_valid & (fill_id == after_pointer[2:0])};
    stay_filled = (stay_unit != read_pointer[8:3]);
    after_filled = (after_unit != after_pointer[8:3]);
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      head_filled <= 1'b0;
    end else begin
      head_filled <= pop ? after_filled : stay_filled;
    end
  end

  // a fill takes the macro before a pop; a filled head is never the free slot at the alloc pointer, whose id has
  // every earlier slot filled and this one not yet
  assign fill_on_head_bank = fill_valid & (fill_id[1:0] == read_pointer[1:0]);
  assign head_ready = head_filled & ~fill_on_head_bank;

  // a flush leaves every slot taken so far to be popped, once filled, for no comparator; neither a pop nor a new
  // slot falls in the flush cycle
  logic [8:0] flush_pointer;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      head_flushed <= 1'b0;
    end else if (flush) begin
      head_flushed <= (alloc_pointer != read_pointer);
    end else if (pop & (after_pointer == flush_pointer)) begin
      head_flushed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      flush_pointer <= alloc_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      alloc_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      if (alloc) begin
        alloc_pointer <= alloc_pointer + 9'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // owner of each slot, written a cycle after the slot is taken; a slot is never read that early, but the head
  // copy below is, so it looks at the pending write
  logic       tag_write;
  logic [7:0] tag_slot;
  logic [2:0] tag_value;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      tag_slot <= alloc_slot;
      tag_value <= alloc_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write) begin
      slot_tag[tag_slot] <= tag_value;
    end
  end

  // owners of the head and the next two slots are kept in flops, so the array is read only into a flop; each
  // takes the pending write of its slot, and the head ones also a slot taken in this very cycle
  logic [2:0] near_tag [3];
  logic [7:0] near_slot [4];
  logic [2:0] patched [4];
  logic [2:0] head_next;
  logic [2:0] after_next;

  // the slot three past the head has its own pointer, so the array read starts from a flop
  logic [7:0] far_slot;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      far_slot <= 8'd3;
    end else if (pop) begin
      far_slot <= far_slot + 8'd1;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [2:0] stored;
      near_slot[n] = (n < 3) ? read_pointer[7:0] + 8'(n) : far_slot;
      stored = (n < 3) ? near_tag[n] : slot_tag[near_slot[n]];
      patched[n] = (tag_write & (tag_slot == near_slot[n])) ? tag_value : stored;
    end
    head_next = (alloc & (alloc_slot == near_slot[0])) ? alloc_tag : patched[0];
    after_next = (alloc & (alloc_slot == near_slot[1])) ? alloc_tag : patched[1];
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      near_tag[0] <= after_next;
      near_tag[1] <= patched[2];
      near_tag[2] <= patched[3];
    end else begin
      near_tag[0] <= head_next;
      near_tag[1] <= after_next;
      near_tag[2] <= patched[2];
    end
  end

  // the owners given out for the next head are the flops alone; they miss only a slot taken in this cycle, which
  // cannot be filled, let alone popped, in the next one
  assign head_tag = near_tag[0];
  assign stay_tag = near_tag[0];
  assign after_tag = near_tag[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst | clear) begin
        fill_unit[i] <= 6'd0;
      end else if (fill_valid & (fill_id == 3'(i))) begin
        fill_unit[i] <= fill_unit[i] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      slot_error[{fill_unit[fill_id][4:0], fill_id}] <= fill_error;
    end
  end

  // a line for the next beat that arrives before its comparator has moved on waits here until the next compare;
  // one popped as the compare pointer jumps is for no comparator and is not kept. A flush drops it as well, since
  // the start lines of the candidate that rewinds come after it, and its offset fetches it again.
  logic [1:0]   pop_bank;
  logic [5:0]   fill_address;
  logic         arrived;
  logic [27:0]  arrived_index;
  logic [27:0]  arrived_back_one;
  logic [27:0]  arrived_back_two;
  logic         arrived_error;
  logic         arrived_early;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_load;
  logic         hold_gated_clk;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      arrived <= 1'b0;
      arrived_early <= 1'b0;
    end else begin
      arrived <= pop & ~head_flushed;
      arrived_early <= pop & ~head_flushed & pop_ahead & ~compare & ~release_hold;
    end
  end

  // the index less one and less two is kept beside it, so that a comparator tests it against its own line alone
  always_ff @(posedge clk) begin
    if (pop & ~head_flushed) begin
      pop_bank <= read_pointer[1:0];
      arrived_index <= pop_index;
      arrived_back_one <= pop_index - 28'd1;
      arrived_back_two <= pop_index - 28'd2;
      arrived_error <= slot_error[read_pointer[7:0]];
      hold_tag <= head_tag;
    end
  end

  // the data is taken on every early arrival, and kept only when no compare took it at once
  assign hold_load = arrived & arrived_early;

  always_ff @(posedge clk) begin
    if (rst | clear | release_hold | compare | flush) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end
  end

  lrm_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(test_en),
    .gated_clk(hold_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    hold_data <= ram_rd[pop_bank];
  end

  // no line is popped while one is held, so the index and error of a held line stay in the arrival flops
  assign line_valid = arrived | hold_valid;
  assign line_index = arrived_index;
  assign line_back_one = arrived_back_one;
  assign line_back_two = arrived_back_two;
  assign line_error = arrived_error;
  assign line_data = hold_valid ? hold_data : ram_rd[pop_bank];
  assign hold_busy = hold_valid | arrived_early;
  assign fill_address = {fill_unit[fill_id][4:0], fill_id[2]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic fill_here;
      logic pop_here;
      fill_here = fill_valid & (fill_id[1:0] == 2'(k));
      pop_here = pop & ~head_flushed & (read_pointer[1:0] == 2'(k));
      ram_ce[k] = fill_here | pop_here;
      ram_we[k] = fill_here;
      ram_addr[k] = fill_here ? fill_address : read_pointer[7:2];
    end
  end

endmodule
