module lrm_bist (
  input  logic clk,
  input  logic rst,
  input  logic rst_bist,
  input  logic bist_mode,
  input  logic bist_start,
  input  logic [5:0] bist_sel,
  output logic bist_done,
  output logic bist_pass,
  output logic bist_flag,
  input  logic bist_req,
  output logic bist_busy,
  output logic func_reset_req,
  output logic bist_active_g0,
  output logic bist_active_g1,
  output logic bist_active_g2,
  output logic bist_active_g3,
  output logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd_g0,
  output logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd_g1,
  output logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd_g2,
  output logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd_g3,
  input  logic [lrm_pkg::BIST_MACROS-1:0] bist_fail,
  output logic flags_done,
  output logic flags_pass,
  output logic [lrm_pkg::BIST_MACROS-1:0] flags
);

endmodule
