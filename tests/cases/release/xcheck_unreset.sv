// ============================================================================
// xcheck_unreset.sv
// Valid flag without a reset, must fail the check
// ============================================================================

module xcheck_unreset (
  input  logic clk_core,
  input  logic rst_core_n,
  output logic valid
);

  logic [3:0] count;

  // count is never reset, so valid stays unknown in a four-state run
  always_ff @(posedge clk_core) count <= count + 4'd1;

  assign valid = count == 4'd9 && rst_core_n;

endmodule
