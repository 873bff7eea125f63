module lrm_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic func_reset_req,
  output logic rst_port,
  output logic rst,
  output logic rst_bist
);

  logic stage_one;
  logic stage_two;
  logic bist_stage_one;
  logic bist_stage_two;

  // port handshakes take the first stage so that they drop one cycle after rst_n
  always_ff @(posedge clk) begin
    stage_one <= ~rst_n | func_reset_req;
    stage_two <= stage_one;
  end

  // the end of a bist run resets the function but keeps the flags
  always_ff @(posedge clk) begin
    bist_stage_one <= ~rst_n;
    bist_stage_two <= bist_stage_one;
  end

  assign rst_port = stage_one;
  assign rst = stage_two;
  assign rst_bist = bist_stage_two;

endmodule
