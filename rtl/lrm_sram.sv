module lrm_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                         clk,
  input  logic                         bist_rst,
  input  logic                         test_en,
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
  logic          gate_enable;
  logic          macro_clk;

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

  // macro clock gate
  // The gate opens at exactly the edges at which ce_in is high, because the macro draws most of its power from
  // its clock pin. Its enable is ce_in itself, so it comes from the same flops and never a stage earlier.
  assign gate_enable = macro_ce;

  lrm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_en),
    .gated_clk(macro_clk)
  );

`ifndef SYNTHESIS
  // A closed gate leaves the last read data in place, where the model gives x after an edge with ce_in low, so a
  // read lost to the gate would not show. ce_in high at an edge that the gate did not pass is an error.
  bit gate_toggle;
  bit toggle_checked;
  bit ce_at_edge;

  always @(posedge macro_clk) begin
    gate_toggle <= ~gate_toggle;
  end

  always @(posedge clk) begin
    ce_at_edge <= macro_ce === 1'b1;
  end

  always @(negedge clk) begin
    if (ce_at_edge && gate_toggle == toggle_checked) begin
      $error("%m: ce_in high at a clock edge that the macro clock gate did not pass");
    end
    toggle_checked <= gate_toggle;
  end
`endif

  // kit macro
  generate
    if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk(macro_clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(macro_clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk(macro_clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end else begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk(macro_clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wd), .rd_out(rd)
      );
    end
  endgenerate

endmodule
