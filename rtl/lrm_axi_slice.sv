module lrm_axi_slice #(
  parameter int WIDTH = 32,
  parameter bit SKID = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic load;
  logic take;

  // the port ready only enables the output register, so the inner ready stays a flop
  assign load = ~out_valid | out_ready;
  assign take = in_valid & in_ready;

  generate
    if (SKID) begin : g_skid
      logic             skid_valid;
      logic [WIDTH-1:0] skid_data;
      logic [WIDTH-1:0] next_data;
      logic [WIDTH-1:0] held_data;

      assign in_ready = ~skid_valid;

      always_ff @(posedge clk) begin
        if (rst) begin
          out_valid <= 1'b0;
          skid_valid <= 1'b0;
        end else if (load) begin
          out_valid <= skid_valid | take;
          skid_valid <= 1'b0;
        end else begin
          skid_valid <= skid_valid | take;
        end
      end

      // the port ready is the last select in front of the data flops, with the rest worked out from flops
      assign next_data = skid_valid ? skid_data : in_data;
      assign held_data = out_valid ? out_data : next_data;

      always_ff @(posedge clk) begin
        out_data <= out_ready ? next_data : held_data;
        if (take) begin
          skid_data <= in_data;
        end
      end
    end else begin : g_single
      assign in_ready = ~out_valid;

      always_ff @(posedge clk) begin
        if (rst) begin
          out_valid <= 1'b0;
        end else if (load) begin
          out_valid <= take;
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          out_data <= in_data;
        end
      end
    end
  endgenerate

endmodule
