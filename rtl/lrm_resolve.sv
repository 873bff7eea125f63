module lrm_resolve (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic [7:0] cfg_tag,
  input  logic seg_start,
  input  logic [31:0] seg_bytes,
  input  logic seg_closed,
  input  logic sp_valid,
  input  logic [31:0] sp_start,
  input  logic [10:0] sp_len,
  input  logic [31:0] sp_offset,
  output logic sp_ready,
  input  logic [31:0] sp_frontier,
  input  logic sp_end,
  output logic tl_req_valid,
  output logic [27:0] tl_req_beat,
  input  logic tl_req_ready,
  input  logic tl_rsp_valid,
  input  logic [127:0] tl_rsp_data,
  output logic [27:0] tl_free_beat,
  output logic [127:0] tok_data,
  output logic tok_valid,
  input  logic tok_ready,
  output logic tok_drained,
  input  logic status_req,
  output logic status_done,
  input  logic [5:0] status_errors,
  input  logic status_p1_valid,
  input  logic status_bist_done,
  input  logic status_bist_pass,
  input  logic [lrm_pkg::BIST_MACROS-1:0] status_bist_flags,
  input  logic [31:0] cnt_anchors,
  input  logic [31:0] cnt_candidates,
  output logic p2_done,
  input  logic bist_rst,
  input  logic bist_active,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd,
  output logic [1:0] bist_fail_fifo
);

  import lrm_pkg::*;

  // overlap trimming
  logic        pass_two_start;

  assign pass_two_start = seg_start & (cfg_pass == PASS_TWO);

  logic        span_busy;
  logic [31:0] span_start;
  logic [31:0] latest_start;
  logic        bottom_valid;
  logic [31:0] bottom_start;
  logic [31:0] bottom_end;
  logic [31:0] bottom_offset;
  logic        bottom_pop;

  lrm_resolve_trim u_trim (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .start(pass_two_start),
    .sp_valid(sp_valid),
    .sp_start(sp_start),
    .sp_len(sp_len),
    .sp_offset(sp_offset),
    .sp_ready(sp_ready),
    .span_busy(span_busy),
    .span_start(span_start),
    .latest_start(latest_start),
    .bottom_valid(bottom_valid),
    .bottom_start(bottom_start),
    .bottom_end(bottom_end),
    .bottom_offset(bottom_offset),
    .bottom_pop(bottom_pop)
  );

  // emission order and delay line reads
  logic        command_room;
  logic        command_push;
  logic [1:0]  command_kind;
  logic [10:0] command_length;
  logic [31:0] command_value;
  logic [1:0]  beats_taken;
  logic        drained;
  logic [31:0] match_records;
  logic [31:0] literal_records;
  logic [31:0] match_bytes;

  lrm_resolve_tail u_tail (
    .clk(clk),
    .rst(rst),
    .start(pass_two_start),
    .seg_bytes(seg_bytes),
    .seg_closed(seg_closed),
    .sp_frontier(sp_frontier),
    .sp_end(sp_end),
    .span_busy(span_busy),
    .span_start(span_start),
    .latest_start(latest_start),
    .bottom_valid(bottom_valid),
    .bottom_start(bottom_start),
    .bottom_end(bottom_end),
    .bottom_offset(bottom_offset),
    .bottom_pop(bottom_pop),
    .status_req(status_req),
    .command_room(command_room),
    .command_push(command_push),
    .command_kind(command_kind),
    .command_length(command_length),
    .command_value(command_value),
    .beats_taken(beats_taken),
    .tl_req_valid(tl_req_valid),
    .tl_req_beat(tl_req_beat),
    .tl_req_ready(tl_req_ready),
    .tl_free_beat(tl_free_beat),
    .drained(drained),
    .p2_done(p2_done),
    .match_records(match_records),
    .literal_records(literal_records),
    .match_bytes(match_bytes)
  );

  // record words
  logic [127:0] status_first;
  logic [127:0] status_second;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_status_end;
  logic         word_ready;
  logic         words_idle;

  assign status_first = {22'd0, status_bist_flags, match_bytes, 10'd0, status_errors, cfg_tag, 3'd0,
                         status_bist_pass, status_bist_done, status_p1_valid, 2'b11};
  assign status_second = {literal_records, match_records, cnt_candidates, cnt_anchors};

  lrm_resolve_words u_words (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .command_push(command_push),
    .command_kind(command_kind),
    .command_length(command_length),
    .command_value(command_value),
    .command_room(command_room),
    .tl_rsp_valid(tl_rsp_valid),
    .tl_rsp_data(tl_rsp_data),
    .beats_taken(beats_taken),
    .status_first(status_first),
    .status_second(status_second),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_status_end(word_status_end),
    .word_ready(word_ready),
    .idle(words_idle)
  );

  // word register ahead of the token fifo
  logic         held_valid;
  logic [127:0] held_data;
  logic         held_direct;
  logic         held_write;
  logic         fifo_read;
  logic         read_pending;
  logic [8:0]   fifo_count;
  logic [7:0]   fifo_write_address;
  logic [7:0]   fifo_read_address;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         slots_free;

  // a read lands one cycle later, so it counts against the two output slots at once
  assign slots_free = ({1'b0, tok_valid} + {1'b0, skid_valid} + {1'b0, read_pending}) <= 2'd1;
  assign fifo_read = (fifo_count != 9'd0) & slots_free;
  assign held_direct = held_valid & (fifo_count == 9'd0) & ~read_pending & ~(tok_valid & skid_valid);
  assign held_write = held_valid & ~held_direct & ~fifo_read & (fifo_count != 9'd256);
  assign word_ready = ~held_valid | held_direct | held_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (word_ready) begin
      held_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready && word_valid) begin
      held_data <= word_data;
    end
  end

  // token fifo, both macros on every access
  logic [127:0] fifo_read_data;

  for (genvar k = 0; k < 2; k++) begin : g_fifo
    lrm_sram #(
      .DEPTH(256),
      .WIDTH(64)
    ) u_fifo_ram (
      .clk(clk),
      .bist_rst(bist_rst),
      .test_en(test_en),
      .ce(fifo_read | held_write),
      .we(held_write),
      .addr(held_write ? fifo_write_address : fifo_read_address),
      .wd(held_data[64*k +: 64]),
      .rd(fifo_read_data[64*k +: 64]),
      .bist_active(bist_active),
      .bist_cmd(bist_cmd),
      .bist_fail(bist_fail_fifo[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      fifo_count <= 9'd0;
      fifo_write_address <= 8'd0;
      fifo_read_address <= 8'd0;
    end else begin
      read_pending <= fifo_read;
      fifo_count <= fifo_count + {8'd0, held_write} - {8'd0, fifo_read};
      fifo_write_address <= fifo_write_address + {7'd0, held_write};
      fifo_read_address <= fifo_read_address + {7'd0, fifo_read};
    end
  end

  // output register and skid, loaded by tok_ready alone
  logic         slice_valid;
  logic [127:0] slice_data;
  logic         load;
  logic [127:0] next_token;
  logic [127:0] held_token;

  // the functional reset reaches this logic a cycle after the port flops, so its words are held off then
  assign slice_valid = (held_direct | read_pending) & ~rst;
  assign slice_data = read_pending ? fifo_read_data : held_data;
  assign load = ~tok_valid | tok_ready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      tok_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      tok_valid <= skid_valid | slice_valid;
      skid_valid <= skid_valid & slice_valid;
    end else begin
      skid_valid <= skid_valid | slice_valid;
    end
  end

  // tok_ready is the last select in front of the data flops
  assign next_token = skid_valid ? skid_data : slice_data;
  assign held_token = tok_valid ? tok_data : next_token;

  always_ff @(posedge clk) begin
    tok_data <= tok_ready ? next_token : held_token;
    if (slice_valid) begin
      skid_data <= slice_data;
    end
  end

  // completion
  logic path_empty;
  logic status_wait;

  assign path_empty = (fifo_count == 9'd0) & ~read_pending & ~skid_valid & ~held_valid;
  assign drained = words_idle & path_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_wait <= 1'b0;
    end else if (word_valid && word_ready && word_status_end) begin
      status_wait <= 1'b1;
    end else if (path_empty) begin
      status_wait <= 1'b0;
    end
  end

  assign status_done = status_wait & path_empty;

  // no word left in the resolver or on the port, which a bist run waits for because its functional reset would
  // withdraw the port word. a reset leaves no word, so the flag comes out of reset set.
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_drained <= 1'b1;
    end else begin
      tok_drained <= drained & ~tok_valid;
    end
  end

endmodule
