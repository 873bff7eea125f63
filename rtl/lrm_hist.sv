module lrm_hist (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic seg_start,
  input  logic sweep_active,
  input  logic [7:0] sweep_addr,
  input  logic anc_valid,
  input  logic [31:0] anc_pos,
  input  logic [63:0] anc_hash,
  output logic anc_ready,
  input  logic [31:0] anc_frontier,
  input  logic anc_end,
  output logic ha_valid,
  output logic [31:0] ha_pos,
  output logic [63:0] ha_hash,
  output logic [7:0] ha_count,
  input  logic ha_ready,
  output logic [31:0] ha_frontier,
  output logic ha_end,
  input  logic bist_rst,
  input  logic bist_active,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd,
  output logic [7:0] bist_fail
);

endmodule
