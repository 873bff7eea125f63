module lrm_hash (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [1:0] cfg_pass,
  input  logic seg_start,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0] beat_count,
  input  logic beat_last,
  input  logic beat_take,
  output logic hash_ready,
  output logic anc_valid,
  output logic [31:0] anc_pos,
  output logic [63:0] anc_hash,
  input  logic anc_ready,
  output logic [31:0] anc_frontier,
  output logic anc_end
);

endmodule
