// ============================================================================
// io_in_reg.sv
// Input flip-flops placed in the I/O cells
// ============================================================================

module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    IFS1P3DX flop (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d[i]), .Q(q[i]));
  end

endmodule
