module lrm_index_address (
  input  logic [16:0] base_low,
  input  logic [17:0] base_high,
  input  logic [17:0] base_next,
  input  logic [16:0] bucket,
  output logic [39:0] address
);

  logic [17:0] low_sum;

  // the upper half and its successor are prepared while the base is static
  assign low_sum = {1'b0, base_low} + {1'b0, bucket};
  assign address = {low_sum[17] ? base_next : base_high, low_sum[16:0], 5'd0};

endmodule
