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
  int          hold_left = 0;

  int          mismatches = 0;
  logic        ready_next = 1'b0;

  // one word held back from the cycle in which it first shows, for hold_length cycles
  int          hold_word = -1;
  int          hold_length = 0;
  longint      hold_start = -1;

  // match bytes since the pass 2 counters were last cleared, from the records received
  logic [31:0] match_bytes = '0;
  int          record_left = 0;
  bit          clear_before [int];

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
    clear_before.delete();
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
    if (hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_MOSTLY: return !random_chance(RANDOM_TOKENS, 8);
      READY_RANDOM: return random_chance(RANDOM_TOKENS, ready_permille);
      READY_TOGGLE: return !tok_ready;
      default: return 1'b1;
    endcase
  endfunction

  // the status record's sum against the match records before it
  function automatic void count_record();
    if (record_left > 0) begin
      record_left--;
      return;
    end
    if (clear_before.exists(next)) begin
      match_bytes = '0;
    end
    case (tok_data[1:0])
      RECORD_LITERAL: begin
        record_left = literal_words(int'(tok_data[12:2])) - 1;
      end
      RECORD_MATCH: begin
        match_bytes += 32'(tok_data[31:8]);
      end
      RECORD_STATUS: begin
        record_left = 1;
        $display("status record at word %0d: %0d match bytes", next, tok_data[63:32]);
        if (tok_data[63:32] !== match_bytes) begin
          fail($sformatf("status record at word %0d carries %0d match bytes, the match records add up to %0d",
                         next, tok_data[63:32], match_bytes));
        end
      end
    endcase
  endfunction

  // compare in order
  always @(posedge clk) begin
    if (!rst_n) begin
      next = restart;
      match_bytes = '0;
      record_left = 0;
    end

    if (rst_n && tok_valid === 1'b1 && tok_ready && !discard) begin
      if (next >= stop) begin
        fail($sformatf("token word %h beyond the %0d expected", tok_data, stop));
      end else begin
        if (((tok_data ^ expected[next]) & mask[next]) !== '0) begin
          mismatches++;
          fail($sformatf("token word %0d is %h, expected %h", next, tok_data, expected[next]));
        end
        count_record();
        received[next] = tok_data;
        received_cycle[next] = cycle;
        next++;
      end
    end

    ready_next = draw_ready();
  end

  function automatic bit word_held();
    if (hold_word < 0 || next != hold_word) begin
      return 1'b0;
    end
    if (hold_start < 0) begin
      if (tok_valid !== 1'b1) begin
        return 1'b0;
      end
      hold_start = cycle;
    end
    return cycle - hold_start < hold_length;
  endfunction

  always @(negedge clk) begin
    tok_ready <= ready_next && !word_held();
  end

endmodule
