package lrm_pkg;

  // hash lanes, 8 to 16
  localparam int LANES = 8;

  // bist command fields
  localparam int BIST_CMD_W = 13;
  localparam int BIST_CLEAR = 12;
  localparam int BIST_VALID = 11;
  localparam int BIST_WRITE = 10;
  localparam int BIST_ADDR_HI = 9;
  localparam int BIST_ADDR_LO = 2;
  localparam int BIST_DATA = 1;
  localparam int BIST_COMPARE = 0;

  localparam int BIST_MACROS = 42;

  // configuration opcodes
  localparam logic [3:0] OP_PASS1 = 4'd1;
  localparam logic [3:0] OP_PASS2 = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd3;
  localparam logic [3:0] OP_BIST = 4'd4;
  localparam logic [3:0] OP_CLEAR = 4'd5;

  // pass codes
  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_ONE = 2'd1;
  localparam logic [1:0] PASS_TWO = 2'd2;

endpackage
