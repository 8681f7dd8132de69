// ============================================================================
// ecp5_io_buffers.sv
// Simulation model of the bidirectional pad buffer
// ============================================================================

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
