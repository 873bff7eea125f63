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
  input  logic tok_drained,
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

  import lrm_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // the last command reaches the flags five cycles after it leaves the controller, and their summary a cycle later
  localparam logic [2:0] DRAIN_SAMPLE = 3'd5;
  localparam logic [2:0] DRAIN_RESET = 3'd5;
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  state_t state;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [2:0] drain_count;

  logic       mode_pin;
  logic       start_pin;
  logic       start_last;
  logic [5:0] sel_pin;
  logic       pin_edge;
  logic       pin_pending;

  logic       launch;
  logic       down;
  logic       last_op;
  logic       last_address;
  logic       next_down;
  logic       op_write;
  logic       op_data;

  logic [BIST_CMD_W-1:0] command;
  logic                  active;
  logic [BIST_CMD_W-1:0] cmd_group [4];
  logic [3:0]            active_group;

  logic [63:0] flags_wide;

  // test pins
  always_ff @(posedge clk) begin
    mode_pin <= bist_mode;
    start_pin <= bist_start;
    start_last <= start_pin;
    sel_pin <= bist_sel;
  end

  // a pin start waits until the token port has drained, as the configuration beat's request does in the
  // controller
  assign pin_edge = mode_pin & start_pin & ~start_last;
  assign launch = (state == IDLE) & (bist_req | ((pin_edge | pin_pending) & tok_drained));

  always_ff @(posedge clk) begin
    if (rst_bist) begin
      pin_pending <= 1'b0;
    end else if (launch) begin
      pin_pending <= 1'b0;
    end else if ((state == IDLE) && pin_edge) begin
      pin_pending <= 1'b1;
    end
  end

  // march c- sequence
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last_op = (element == 3'd0) | (element == 3'd5) | second_op;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk) begin
    if (rst_bist) begin
      state <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 8'd0;
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              drain_count <= 3'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command
  assign op_write = (element == 3'd0) | second_op;
  assign op_data = second_op ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign active = (state == CLEAR) | (state == MARCH);

  always_comb begin
    command = '0;
    command[BIST_CLEAR] = (state == CLEAR);
    command[BIST_VALID] = (state == MARCH);
    command[BIST_WRITE] = op_write;
    command[BIST_ADDR_HI:BIST_ADDR_LO] = address;
    command[BIST_DATA] = op_data;
    command[BIST_COMPARE] = ~op_write;
  end

  // one stage to each macro group, the second is in every collar
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      cmd_group[g] <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_bist) begin
      active_group <= 4'b0;
    end else begin
      active_group <= {4{active}};
    end
  end

  assign bist_cmd_g0 = cmd_group[0];
  assign bist_cmd_g1 = cmd_group[1];
  assign bist_cmd_g2 = cmd_group[2];
  assign bist_cmd_g3 = cmd_group[3];
  assign bist_active_g0 = active_group[0];
  assign bist_active_g1 = active_group[1];
  assign bist_active_g2 = active_group[2];
  assign bist_active_g3 = active_group[3];

  // run handshake
  assign bist_busy = (state != IDLE);
  assign func_reset_req = (state == DRAIN) & (drain_count == DRAIN_RESET);

  // flags, with a local copy of the reset and the summary of the collars taken a cycle ahead, since both come
  // from across the die
  logic flags_rst;
  logic fail_any;

  always_ff @(posedge clk) begin
    flags_rst <= rst_bist;
    fail_any <= |bist_fail;
  end

  always_ff @(posedge clk) begin
    if (flags_rst) begin
      flags_done <= 1'b0;
      flags_pass <= 1'b0;
      flags <= '0;
    end else if (launch) begin
      flags_done <= 1'b0;
      flags_pass <= 1'b0;
      flags <= '0;
    end else if ((state == DRAIN) && (drain_count == DRAIN_SAMPLE)) begin
      flags_done <= 1'b1;
      flags_pass <= ~fail_any;
      flags <= bist_fail;
    end
  end

  // output pins
  assign flags_wide = {{(64 - BIST_MACROS){1'b0}}, flags};

  always_ff @(posedge clk) begin
    if (rst_bist) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_flag <= 1'b0;
    end else begin
      bist_done <= flags_done;
      bist_pass <= flags_pass;
      bist_flag <= flags_wide[sel_pin];
    end
  end

endmodule
