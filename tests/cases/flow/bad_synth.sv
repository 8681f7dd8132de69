// ============================================================================
// bad_synth.sv
// Latch, double driver and open output for the synthesis check
// ============================================================================

module bad_synth (
  input  logic enable,
  input  logic data,
  input  logic left,
  input  logic right,
  output logic latched,
  output logic shared,
  output logic open_output
);
  always_comb if (enable) latched = data;

  assign shared = left;
  assign shared = right;
endmodule
