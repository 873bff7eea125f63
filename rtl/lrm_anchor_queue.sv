module lrm_anchor_queue #(
  parameter int WIDTH = 88,
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int STORE = DEPTH - 1;
  localparam int CW = $clog2(DEPTH) + 1;
  localparam int COPIES = 4;
  localparam int SHARE = (WIDTH + COPIES - 1) / COPIES;

  // the head is a register of its own, so that the consumer sees flops and not the read multiplexer;
  // a pushed entry always passes through the store, which keeps the push path to one set of flops
  logic             head_load;
  logic             from_store;
  logic [CW-1:0]    stored;
  logic [STORE-1:0] write_slot;
  logic [STORE-1:0] read_slot [COPIES];
  logic [WIDTH-1:0] entry [STORE];
  logic [WIDTH-1:0] store_head;
  logic             head_clk;

  assign head_load = ~head_valid | pop;
  assign from_store = head_load & (stored != '0);

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    lrm_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_slot[i]),
      .test_enable(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // each copy of the read pointer selects its own share of the bits, to keep the fanout of a pointer flop low
  always_comb begin
    store_head = '0;
    for (int b = 0; b < WIDTH; b++) begin
      for (int i = 0; i < STORE; i++) begin
        store_head[b] = store_head[b] | (read_slot[b / SHARE][i] & entry[i][b]);
      end
    end
  end

  lrm_clock_gate u_head_gate (
    .clk(clk),
    .enable(from_store),
    .test_enable(test_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      stored <= '0;
      write_slot <= STORE'(1);
      for (int c = 0; c < COPIES; c++) begin
        read_slot[c] <= STORE'(1);
      end
    end else begin
      if (head_load) begin
        head_valid <= from_store;
      end
      stored <= stored + CW'(push) - CW'(from_store);
      if (push) begin
        write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
      end
      if (from_store) begin
        for (int c = 0; c < COPIES; c++) begin
          read_slot[c] <= {read_slot[c][STORE-2:0], read_slot[c][STORE-1]};
        end
      end
    end
  end

  assign count = stored + CW'(head_valid);

endmodule
