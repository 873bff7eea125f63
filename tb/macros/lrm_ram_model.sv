module lrm_ram_model #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic [WIDTH-1:0]         wd_in,
  output logic [WIDTH-1:0]         rd_out
);

  logic [WIDTH-1:0] mem [DEPTH];
  string fault_key;
  string own_key;
  bit    faulty;

  // keep letters and digits only, so that rtl and netlist paths compare alike
  function automatic string squeeze(input string text);
    string out;
    out = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "0" && text[i] <= "9")) begin
        out = {out, text.substr(i, i)};
      end
    end
    return out;
  endfunction

  // +ram_fault=PATH plants bit 0 stuck at one in the macro whose path contains PATH
  initial begin
    faulty = 1'b0;
    if ($value$plusargs("ram_fault=%s", fault_key)) begin
      own_key = squeeze($sformatf("%m"));
      fault_key = squeeze(fault_key);
      for (int i = 0; i + fault_key.len() <= own_key.len(); i++) begin
        if (own_key.substr(i, i + fault_key.len() - 1) == fault_key) begin
          faulty = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | {{(WIDTH-1){1'b0}}, faulty};
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
