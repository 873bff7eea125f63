module lrm_reset #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic func_reset_req,
  output logic rst_port,
  output logic [COPIES-1:0] rst,
  output logic rst_bist
);

  logic              stage_one;
  logic [COPIES-1:0] stage_two;
  logic              bist_stage_one;
  logic              bist_stage_two;

  // port handshakes take the first stage so that they drop one cycle after rst_n
  always_ff @(posedge clk) begin
    stage_one <= ~rst_n | func_reset_req;
  end

  // one second stage for each unit, so that no single flop drives the whole block
  always_ff @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      stage_two[k] <= stage_one;
    end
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
