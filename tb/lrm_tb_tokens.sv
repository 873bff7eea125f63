module lrm_tb_tokens (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] tok_data,
  input  logic         tok_valid,
  output logic         tok_ready
);

  import lrm_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  logic [127:0] expected [$];
  logic [127:0] mask [$];
  logic [127:0] received [int];
  longint       received_cycle [int];

  // expected window and pacing
  int          next = 0;
  int          stop = 0;
  int          restart = 0;
  int          ready_mode = READY_HIGH;
  int          ready_permille = 500;
  bit          discard = 1'b0;

  int          mismatches = 0;
  logic        ready_next = 1'b0;

  initial begin
    tok_ready = 1'b0;
  end

  function automatic int load(input string path);
    int           file;
    string        text;
    logic [127:0] word;
    expected.delete();
    mask.delete();
    received.delete();
    received_cycle.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    while ($fgets(text, file) != 0) begin
      if ($sscanf(text, "%h", word) == 1) begin
        expected.push_back(word);
        mask.push_back('1);
      end
    end
    $fclose(file);
    return expected.size();
  endfunction

  function automatic int append(input logic [127:0] word, input logic [127:0] care);
    expected.push_back(word);
    mask.push_back(care);
    return expected.size() - 1;
  endfunction

  function automatic logic draw_ready();
    case (ready_mode)
      READY_MOSTLY: return !random_chance(RANDOM_TOKENS, 8);
      READY_RANDOM: return random_chance(RANDOM_TOKENS, ready_permille);
      READY_TOGGLE: return !tok_ready;
      default: return 1'b1;
    endcase
  endfunction

  // compare in order
  always @(posedge clk) begin
    if (!rst_n) begin
      next = restart;
    end

    if (rst_n && tok_valid === 1'b1 && tok_ready && !discard) begin
      if (next >= stop) begin
        fail($sformatf("token word %h beyond the %0d expected", tok_data, stop));
      end else begin
        if (((tok_data ^ expected[next]) & mask[next]) !== '0) begin
          mismatches++;
          fail($sformatf("token word %0d is %h, expected %h", next, tok_data, expected[next]));
        end
        received[next] = tok_data;
        received_cycle[next] = cycle;
        next++;
      end
    end

    ready_next = draw_ready();
  end

  always @(negedge clk) begin
    tok_ready <= ready_next;
  end

endmodule
