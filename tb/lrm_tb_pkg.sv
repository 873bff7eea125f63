package lrm_tb_pkg;

  int errors;
  longint cycle;

  // beat fields
  localparam int BEAT_W = 152;
  localparam int BEAT_USER = 148;
  localparam int BEAT_LAST = 144;

  // record codes
  localparam logic [1:0] RECORD_LITERAL = 2'b01;
  localparam logic [1:0] RECORD_MATCH = 2'b10;
  localparam logic [1:0] RECORD_STATUS = 2'b11;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // random sources
  localparam int RANDOM_STREAM = 0;
  localparam int RANDOM_MEMORY = 1;
  localparam int RANDOM_TOKENS = 2;
  localparam int RANDOM_SCENARIO = 3;

  logic [63:0] random_state [4];

  function automatic void random_seed(input int seed);
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 64'h9E3779B97F4A7C15 * 64'(seed + 1) ^ 64'(i + 1) * 64'hBF58476D1CE4E5B9;
      if (random_state[i] == 0) begin
        random_state[i] = 64'h1;
      end
    end
  endfunction

  // xorshift64*, so that both simulators draw the same sequence
  function automatic logic [31:0] random_next(input int source);
    logic [63:0] state;
    logic [63:0] product;
    state = random_state[source];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    random_state[source] = state;
    product = state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic bit random_chance(input int source, input int permille);
    logic [31:0] draw;
    draw = random_next(source);
    return int'(draw % 1000) < permille;
  endfunction

  function automatic int random_range(input int source, input int low, input int high);
    logic [31:0] draw;
    draw = random_next(source);
    return low + int'(draw % 32'(high - low + 1));
  endfunction

  function automatic int keep_bytes(input logic [15:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(keep[i]);
    end
    return count;
  endfunction

  // literal record words
  function automatic int literal_words(input int length);
    return length > 13 ? 1 + (length - 13 + 15) / 16 : 1;
  endfunction

endpackage
