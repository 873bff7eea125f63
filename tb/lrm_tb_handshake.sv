module lrm_tb_handshake #(
  parameter int WIDTH = 1,
  parameter string NAME = "port"
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  import lrm_tb_pkg::*;

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held;
  longint           transfers = 0;


  always @(posedge clk) begin
    if (!armed) begin
      waiting = 1'b0;
    end else begin
      if ($isunknown(valid)) begin
        fail($sformatf("%s valid is unknown", NAME));
      end else if (valid && $isunknown(payload)) begin
        fail($sformatf("%s payload has unknown bits while valid", NAME));
      end

      if (waiting && valid !== 1'b1) begin
        fail($sformatf("%s valid fell without a transfer", NAME));
      end else if (waiting && payload !== held) begin
        fail($sformatf("%s payload changed while waiting for ready", NAME));
      end

      if (valid === 1'b1 && ready === 1'b1) begin
        transfers++;
      end
      waiting = valid === 1'b1 && ready !== 1'b1;
      held = payload;
    end
  end

endmodule
