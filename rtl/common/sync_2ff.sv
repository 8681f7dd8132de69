// ============================================================================
// sync_2ff.sv
// Two flip-flop level synchronizer
// ============================================================================

module sync_2ff #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] sync1 = INIT;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync2 = INIT;

  always_ff @(posedge clk) begin
    sync1 <= d;
    sync2 <= sync1;
  end

  assign q = sync2;

endmodule
