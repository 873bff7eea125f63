module lrm_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                         clk,
  input  logic                         bist_rst,
  input  logic                         ce,
  input  logic                         we,
  input  logic [$clog2(DEPTH)-1:0]     addr,
  input  logic [WIDTH-1:0]             wd,
  output logic [WIDTH-1:0]             rd,
  input  logic                         bist_active,
  input  logic [lrm_pkg::BIST_CMD_W-1:0] bist_cmd,
  output logic                         bist_fail
);

  import lrm_pkg::*;

  localparam int AW = $clog2(DEPTH);

  logic          cmd_in_range;
  logic          bist_ce;
  logic          macro_ce;
  logic          macro_we;
  logic [AW-1:0] macro_addr;
  logic [WIDTH-1:0] macro_wd;
  logic          compare_next;
  logic          expect_bit;
  logic          mismatch;
  logic          collar_active;
  logic [BIST_CMD_W-1:0] collar_cmd;

  // last stage of the command broadcast, one copy a macro, so that the collar mux is the only logic before it
  always_ff @(posedge clk) begin
    if (bist_rst) begin
      collar_active <= 1'b0;
    end else begin
      collar_active <= bist_active;
    end
    collar_cmd <= bist_cmd;
  end

  // collar muxes
  generate
    if (AW < 8) begin : g_narrow
      assign cmd_in_range = ~|collar_cmd[BIST_ADDR_HI:BIST_ADDR_LO+AW];
    end else begin : g_full
      assign cmd_in_range = 1'b1;
    end
  endgenerate

  assign bist_ce = collar_cmd[BIST_VALID] & cmd_in_range;
  assign macro_ce = collar_active ? bist_ce : ce;
  assign macro_we = collar_active ? collar_cmd[BIST_WRITE] : we;
  assign macro_addr = collar_active ? collar_cmd[BIST_ADDR_LO+AW-1:BIST_ADDR_LO] : addr;
  assign macro_wd = collar_active ? {WIDTH{collar_cmd[BIST_DATA]}} : wd;

  // compare one cycle after the read, and flag one cycle later, so that the wide compare stays at the macro.
  // every bit expects the same background, so a reduction of the word replaces a compare of each bit.
  always_ff @(posedge clk) begin
    compare_next <= collar_active & bist_ce & ~collar_cmd[BIST_WRITE] & collar_cmd[BIST_COMPARE];
    expect_bit <= collar_cmd[BIST_DATA];
    mismatch <= compare_next & (expect_bit ? ~&rd : |rd);
  end

  always_ff @(posedge clk) begin
    if (bist_rst | (collar_active & collar_cmd[BIST_CLEAR])) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // kit macro
  generate
    if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end else begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end
  endgenerate

endmodule
