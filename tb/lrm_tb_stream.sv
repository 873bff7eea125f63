module lrm_tb_stream (
  input  logic         clk,
  input  logic         rst_n,

  output logic [127:0] s_axis_tdata,
  output logic [15:0]  s_axis_tkeep,
  output logic         s_axis_tuser,
  output logic         s_axis_tlast,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready
);

  import lrm_tb_pkg::*;

  logic [BEAT_W-1:0] beats [$];
  longint            taken_cycle [int];

  // playback window and pacing
  int          next = 0;
  int          shown = 0;
  int          stop = 0;
  int          restart = 0;
  int          gap_permille = 0;

  int          reset_edges = 0;
  logic        valid_next = 1'b0;
  logic        taken_now;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  end

  function automatic int load(input string path);
    int          file;
    string       text;
    logic [BEAT_W-1:0] beat;
    beats.delete();
    taken_cycle.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    while ($fgets(text, file) != 0) begin
      if ($sscanf(text, "%h", beat) == 1) begin
        beats.push_back(beat);
      end
    end
    $fclose(file);
    return beats.size();
  endfunction

  function automatic int append(input logic [127:0] data, input bit user, input bit last, input logic [15:0] keep);
    beats.push_back({3'b0, user, 3'b0, last, keep, data});
    return beats.size() - 1;
  endfunction

  // idle for one edge after reset starts, because the port flops reset a cycle after rst_n falls
  always @(posedge clk) begin
    taken_now = s_axis_tvalid && s_axis_tready;
    if (taken_now) begin
      taken_cycle[next] = cycle;
      next++;
    end

    if (!rst_n) begin
      reset_edges++;
      next = restart;
      valid_next = reset_edges > 1 && next < stop;
    end else begin
      reset_edges = 0;
      if (s_axis_tvalid && !taken_now) begin
        valid_next = 1'b1;
      end else if (next >= stop) begin
        valid_next = 1'b0;
      end else begin
        valid_next = !random_chance(RANDOM_STREAM, gap_permille);
      end
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid <= valid_next;
    shown <= next;
    if (valid_next) begin
      s_axis_tuser <= beats[next][BEAT_USER];
      s_axis_tlast <= beats[next][BEAT_LAST];
      {s_axis_tkeep, s_axis_tdata} <= beats[next][143:0];
    end
  end

endmodule
