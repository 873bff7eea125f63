module lrm_delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         clear,
  input  logic         pass_two,

  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_count,
  input  logic         beat_last,
  input  logic         beat_take,
  output logic         dline_ready,
  output logic [27:0]  head,
  output logic         closed,
  output logic [31:0]  length,

  input  logic [27:0]  restart_beat,
  input  logic         restart,
  input  logic         consume,
  output logic         front_valid,
  output logic [127:0] front_data,

  input  logic         tl_req_valid,
  input  logic [27:0]  tl_req_beat,
  output logic         tl_req_ready,
  output logic         tl_rsp_valid,
  output logic [127:0] tl_rsp_data,
  input  logic [27:0]  tl_free_beat,

  output logic [3:0]   ram_ce,
  output logic [3:0]   ram_we,
  output logic [7:0]   ram_addr [4],
  output logic [127:0] ram_wd,
  input  logic [127:0] ram_rd [4]
);

  // head, written one cycle after the beat is taken
  logic         write_valid;
  logic [27:0]  write_beat;
  logic [127:0] write_data;
  logic [27:0]  written;
  logic         head_take;
  logic         write_gated_clk;

  assign head_take = beat_take & pass_two & ~closed;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      head <= 28'd0;
      closed <= 1'b0;
      length <= 32'd0;
      write_valid <= 1'b0;
      written <= 28'd0;
    end else begin
      write_valid <= head_take;
      if (head_take) begin
        head <= head + 28'd1;
        write_beat <= head;
        if (beat_last) begin
          closed <= 1'b1;
          length <= {head, 4'd0} + {27'd0, beat_count};
        end
      end
      if (write_valid) begin
        written <= write_beat + 28'd1;
      end
    end
  end

  lrm_clock_gate u_write_gate (
    .clk(clk),
    .enable(head_take),
    .test_enable(test_en),
    .gated_clk(write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_data <= beat_data;
  end

  // ready from a flop, so it allows for the beat that may be taken while it falls; the tail's free beat is taken
  // into a flop first, which only counts a freed beat a cycle later
  logic [27:0] free_beat;
  logic [28:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      free_beat <= 28'd0;
    end else begin
      free_beat <= tl_free_beat;
    end
  end

  assign occupancy = {1'b0, head} + {28'd0, head_take} - {1'b0, free_beat};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      dline_ready <= 1'b0;
    end else begin
      dline_ready <= $signed(occupancy) < 29'sd1024;
    end
  end

  // bank use: the head write first, then the tail, then the compare read
  logic [1:0]  write_bank;
  logic        tail_read;
  logic [1:0]  tail_bank;
  logic        compare_read;
  logic [27:0] read_beat;

  assign write_bank = write_beat[1:0];
  assign tail_bank = tl_req_beat[1:0];
  assign tl_req_ready = ~(write_valid & (write_bank == tail_bank));
  assign tail_read = tl_req_valid & tl_req_ready;

  // compare beats, three deep in a ring, read ahead in beat order from the compare pointer; the third entry lets a
  // read issue without looking at this cycle's compare. An arriving beat is written whether or not it is kept, so
  // that the compare decision drives only the pointers.
  logic [1:0]   queued;
  logic         in_flight;
  logic [1:0]   in_flight_bank;
  logic         beat_exists;
  logic [127:0] queue_data [3];
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic         push;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    ring_next = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  assign beat_exists = (read_beat < written) & (~closed | ({read_beat, 4'd0} < length));
  assign compare_read = ~restart & beat_exists & ({1'b0, queued} + {2'd0, in_flight} < 3'd3)
                      & ~(write_valid & (write_bank == read_beat[1:0]))
                      & ~(tail_read & (tail_bank == read_beat[1:0]));
  assign push = in_flight & ~restart;
  assign front_valid = (queued != 2'd0);

  always_comb begin
    front_data = queue_data[0];
    for (int q = 1; q < 3; q++) begin
      if (queue_read == 2'(q)) begin
        front_data = queue_data[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      queued <= 2'd0;
      in_flight <= 1'b0;
      read_beat <= 28'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
    end else if (restart) begin
      queued <= 2'd0;
      in_flight <= 1'b0;
      read_beat <= restart_beat;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queued <= queued + {1'b0, push} - {1'b0, consume};
      in_flight <= compare_read;
      if (compare_read) begin
        read_beat <= read_beat + 28'd1;
      end
      if (push) begin
        queue_write <= ring_next(queue_write);
      end
      if (consume) begin
        queue_read <= ring_next(queue_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_read) begin
      in_flight_bank <= read_beat[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (in_flight & (queue_write == 2'(q))) begin
        queue_data[q] <= ram_rd[in_flight_bank];
      end
    end
  end

  // tail reads return two cycles after they are taken
  logic         tail_pending;
  logic [1:0]   tail_pending_bank;
  logic         tail_gated_clk;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tail_pending <= 1'b0;
      tl_rsp_valid <= 1'b0;
    end else begin
      tail_pending <= tail_read;
      tl_rsp_valid <= tail_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_read) begin
      tail_pending_bank <= tail_bank;
    end
  end

  lrm_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_pending),
    .test_enable(test_en),
    .gated_clk(tail_gated_clk)
  );

  always_ff @(posedge tail_gated_clk) begin
    tl_rsp_data <= ram_rd[tail_pending_bank];
  end

  // macro ports
  assign ram_wd = write_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic write_here;
      logic tail_here;
      logic compare_here;
      write_here = write_valid & (write_bank == 2'(k));
      tail_here = tail_read & (tail_bank == 2'(k));
      compare_here = compare_read & (read_beat[1:0] == 2'(k));
      ram_ce[k] = write_here | tail_here | compare_here;
      ram_we[k] = write_here;
      if (write_here) begin
        ram_addr[k] = write_beat[9:2];
      end else if (tail_here) begin
        ram_addr[k] = tl_req_beat[9:2];
      end else begin
        ram_addr[k] = read_beat[9:2];
      end
    end
  end

endmodule
