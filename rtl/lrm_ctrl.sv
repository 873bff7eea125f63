module lrm_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  output logic beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0] beat_count,
  output logic beat_last,
  output logic beat_take,
  input  logic hash_ready,
  input  logic dline_ready,
  output logic [1:0] cfg_pass,
  output logic [4:0] cfg_bucket_bits,
  output logic [7:0] cfg_tag,
  output logic [39:0] cfg_seg_base,
  output logic [39:0] cfg_idx_base,
  output logic seg_start,
  output logic [31:0] seg_bytes,
  output logic seg_closed,
  output logic sweep_active,
  output logic [7:0] sweep_addr,
  input  logic p1_done,
  input  logic p2_done,
  output logic clear_req,
  input  logic clear_done,
  output logic status_req,
  input  logic status_done,
  output logic bist_req,
  input  logic bist_busy,
  input  logic tok_drained,
  input  logic err_dram,
  output logic [5:0] status_errors,
  output logic status_p1_valid
);

  import lrm_pkg::*;

  // input skid, two entries in a ring
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_user;
  logic         head_last;
  logic         head_pop;
  logic         input_take;
  logic [1:0]   entry_valid;
  logic [127:0] entry_data [2];
  logic [15:0]  entry_keep [2];
  logic [1:0]   entry_user;
  logic [1:0]   entry_last;
  logic         write_entry;
  logic         read_entry;
  logic [1:0]   entry_valid_next;
  logic [1:0]   entry_user_next;
  logic         config_held_next;

  assign input_take = s_axis_tvalid & s_axis_tready;

  // a free entry loads from the pins in every cycle, so the data enables never see tvalid or a pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_valid[i]) begin
        entry_data[i] <= s_axis_tdata;
        entry_keep[i] <= s_axis_tkeep;
        entry_user[i] <= s_axis_tuser;
        entry_last[i] <= s_axis_tlast;
      end
    end
  end

  assign head_valid = entry_valid[read_entry];
  assign head_data = entry_data[read_entry];
  assign head_keep = entry_keep[read_entry];
  assign head_user = entry_user[read_entry];
  assign head_last = entry_last[read_entry];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_valid_next[i] = (entry_valid[i] & ~(head_pop & (read_entry == 1'(i))))
                          | (input_take & (write_entry == 1'(i)));
      entry_user_next[i] = entry_valid[i] ? entry_user[i] : s_axis_tuser;
    end
  end

  // a configuration beat closes the input behind it until it has been carried out
  assign config_held_next = |(entry_valid_next & entry_user_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (input_take) begin
        write_entry <= ~write_entry;
      end
      if (head_pop) begin
        read_entry <= ~read_entry;
      end
    end
  end

  // beat decode
  logic [3:0] opcode;
  logic       opcode_known;
  logic [4:0] keep_count;

  assign opcode = head_data[3:0];
  assign opcode_known = (opcode == OP_PASS1) | (opcode == OP_PASS2) | (opcode == OP_STATUS)
                      | (opcode == OP_BIST) | (opcode == OP_CLEAR);

  // only the last beat of a segment may be partial; its bytes run from lane 0 up to the first clear keep bit
  always_comb begin
    keep_count = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!head_keep[i]) begin
        keep_count = 5'(i);
      end
    end
  end


  // sequencing state
  logic       in_segment;
  logic       pass1_running;
  logic       pass2_running;
  logic       status_wait;
  logic       clear_wait;
  logic       bist_wait;
  logic       bist_hold;
  logic       presweep_done;
  logic       pass1_valid;
  logic       idle;
  logic       execute;
  logic       tag_mismatch;
  logic       start_pass1;
  logic       start_pass2;
  logic       start_presweep;
  logic       start_status;
  logic       start_clear;
  logic       start_bist;
  logic       drop_stray;
  logic       drop_inside;
  logic       drop_reserved;
  logic       sweep_start;
  logic       sweep_active_next;
  logic       beat_load;

  // tags whose pass 1 has completed
  logic [255:0] pass1_tags;
  logic [1:0]   entry_tag_recorded;

  // the tag is looked up for both entries, so that only the result waits for read_entry
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_tag_recorded[i] = pass1_tags[entry_data[i][15:8]];
    end
  end

  assign bist_hold = bist_wait | bist_busy;
  assign idle = ~pass1_running & ~pass2_running & ~sweep_active & ~status_wait & ~clear_wait & ~bist_hold;
  assign execute = head_valid & head_user & ~in_segment & opcode_known & idle;
  assign tag_mismatch = ~entry_tag_recorded[read_entry];

  assign start_pass1 = execute & (opcode == OP_PASS1);
  assign start_pass2 = execute & (opcode == OP_PASS2) & (~tag_mismatch | presweep_done);
  assign start_presweep = execute & (opcode == OP_PASS2) & tag_mismatch & ~presweep_done;
  assign start_status = execute & (opcode == OP_STATUS);
  assign start_clear = execute & (opcode == OP_CLEAR);
  assign start_bist = execute & (opcode == OP_BIST) & tok_drained;

  assign drop_stray = head_valid & ~head_user & ~in_segment & ~bist_hold;
  assign drop_inside = head_valid & head_user & in_segment & ~bist_hold;
  assign drop_reserved = head_valid & head_user & ~in_segment & ~opcode_known & ~bist_hold;

  assign beat_take = beat_valid & hash_ready & (dline_ready | (cfg_pass == PASS_ONE));
  assign beat_load = head_valid & ~head_user & in_segment & ~bist_hold & (~beat_valid | beat_take);

  // the completion of a status record is taken from a local flop, because it comes from the far side of the die
  logic status_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_finished <= 1'b0;
    end else begin
      status_finished <= status_done;
    end
  end

  // status and clear beats stay at the head until their unit reports completion
  assign head_pop = beat_load | drop_stray | drop_inside | drop_reserved | start_pass1 | start_pass2 | start_bist
                  | (status_wait & status_finished) | (clear_wait & clear_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_segment <= 1'b0;
      pass1_running <= 1'b0;
      pass2_running <= 1'b0;
      status_wait <= 1'b0;
      clear_wait <= 1'b0;
      bist_wait <= 1'b0;
      presweep_done <= 1'b0;
      pass1_valid <= 1'b0;
    end else begin
      if (start_pass1 | start_pass2) begin
        in_segment <= 1'b1;
      end else if (beat_load & head_last) begin
        in_segment <= 1'b0;
      end

      if (start_pass1) begin
        pass1_running <= 1'b1;
      end else if (p1_done) begin
        pass1_running <= 1'b0;
      end

      if (start_pass2) begin
        pass2_running <= 1'b1;
      end else if (p2_done) begin
        pass2_running <= 1'b0;
      end

      if (start_status) begin
        status_wait <= 1'b1;
      end else if (status_finished) begin
        status_wait <= 1'b0;
      end

      if (start_clear) begin
        clear_wait <= 1'b1;
      end else if (clear_done) begin
        clear_wait <= 1'b0;
      end

      // only the functional reset at the end of the run releases the input
      if (start_bist) begin
        bist_wait <= 1'b1;
      end

      if (start_presweep) begin
        presweep_done <= 1'b1;
      end else if (start_pass2) begin
        presweep_done <= 1'b0;
      end

      if (start_pass1 | start_pass2) begin
        pass1_valid <= 1'b0;
      end else if (pass1_running & p1_done) begin
        pass1_valid <= 1'b1;
      end
    end
  end

  // cleared by the pass 2 start
  always_ff @(posedge clk) begin
    if (rst | start_pass2) begin
      pass1_tags <= '0;
    end else if (pass1_running & p1_done) begin
      pass1_tags[cfg_tag] <= 1'b1;
    end
  end

  // beat register, so that the byte count and the beat leave the unit from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (~beat_valid | beat_take) begin
      beat_valid <= beat_load;
    end
  end

  // the segment length counts from its own copy of the byte count, which stays beside the adder
  logic [4:0] length_count;

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= head_data;
      beat_count <= head_last ? keep_count : 5'd16;
      length_count <= head_last ? keep_count : 5'd16;
      beat_last <= head_last;
    end
  end

  // requests to the other units
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_start <= 1'b0;
      status_req <= 1'b0;
      clear_req <= 1'b0;
      bist_req <= 1'b0;
    end else begin
      seg_start <= start_pass1 | start_pass2;
      status_req <= start_status;
      clear_req <= start_clear;
      bist_req <= start_bist;
    end
  end

  // configuration fields
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pass <= PASS_IDLE;
      cfg_bucket_bits <= 5'd10;
      cfg_tag <= 8'd0;
    end else begin
      if (start_pass1 | start_pass2) begin
        cfg_pass <= start_pass1 ? PASS_ONE : PASS_TWO;
        cfg_tag <= head_data[15:8];
      end
      if (start_pass1 | start_pass2 | start_clear) begin
        cfg_bucket_bits <= 5'd10 + {2'b00, head_data[6:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass1 | start_pass2) begin
      cfg_seg_base[39:5] <= head_data[55:21];
    end
    if (start_pass1 | start_pass2 | start_clear) begin
      cfg_idx_base[39:5] <= head_data[95:61];
    end
  end

  assign cfg_seg_base[4:0] = 5'd0;
  assign cfg_idx_base[4:0] = 5'd0;

  // segment length, counted beside the beat register and sent out a cycle later
  logic [31:0] length_total;
  logic [11:0] beats_low;
  logic [15:0] beats_high;
  logic        beats_low_full;
  logic        length_closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      length_closed <= 1'b0;
    end else if (start_pass1 | start_pass2) begin
      length_closed <= 1'b0;
    end else if (beat_take) begin
      length_closed <= beat_last;
    end
  end

  // every beat but the last holds 16 bytes, so only the last beat sets the low four bits. the count clears a
  // cycle after the start, which is safe because no beat is taken before then and the length is not yet closed.
  // the upper beat count moves on a registered carry, so no incrementer spans all 28 bits.
  always_ff @(posedge clk) begin
    if (rst | seg_start) begin
      length_total[3:0] <= 4'd0;
      beats_low <= 12'd0;
      beats_high <= 16'd0;
      beats_low_full <= 1'b0;
    end else if (beat_take) begin
      length_total[3:0] <= length_count[3:0];
      if (length_count[4]) begin
        beats_low <= beats_low + 12'd1;
        beats_low_full <= beats_low == 12'hffe;
        if (beats_low_full) begin
          beats_high <= beats_high + 16'd1;
        end
      end
    end
  end

  assign length_total[31:4] = {beats_high, beats_low};

  // seg_closed drops at the start itself and rises with the final length, so the two always agree while it is high
  always_ff @(posedge clk) begin
    if (rst | start_pass1 | start_pass2) begin
      seg_closed <= 1'b0;
    end else begin
      seg_closed <= length_closed;
    end
  end

  always_ff @(posedge clk) begin
    seg_bytes <= length_total;
  end

  // clear sweep, with its last address flagged a cycle ahead
  logic sweep_last;

  assign sweep_start = (pass2_running & p2_done) | start_presweep;
  assign sweep_active_next = sweep_start | (sweep_active & ~sweep_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_addr <= 8'd0;
      sweep_last <= 1'b0;
    end else begin
      sweep_active <= sweep_active_next;
      sweep_addr <= sweep_active ? sweep_addr + 8'd1 : 8'd0;
      sweep_last <= sweep_active & (sweep_addr == 8'hfe);
    end
  end

  // error bits
  logic [4:0] errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 5'd0;
    end else begin
      errors <= errors | {err_dram, drop_reserved, start_presweep, drop_inside, drop_stray};
    end
  end

  assign status_errors = {1'b0, errors};

  assign status_p1_valid = pass1_valid;

  // ready from a flop
  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~&entry_valid_next & ~config_held_next & ~sweep_active_next & ~bist_hold & ~start_bist;
    end
  end

endmodule
