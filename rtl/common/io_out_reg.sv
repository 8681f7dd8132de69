// ============================================================================
// io_out_reg.sv
// Output flip-flops placed in the I/O cells
// ============================================================================

module io_out_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    OFS1P3DX flop (.SCLK(clk), .SP(1'b1), .CD(clear), .D(d[i]), .Q(q[i]));
  end

endmodule
