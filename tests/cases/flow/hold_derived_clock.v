// ============================================================================
// hold_derived_clock.v
// Register clocked through a LUT, a known hold failure
// ============================================================================

// The capture clock leaves the pin, crosses to column 60 for its LUT and
// comes back to column 11, while the data travels one tile from column 10.
// The capture edge is several nanoseconds late against a data path of
// under one, so the capture register takes the new value in the same edge.
// Cells are placed by BEL attributes to keep the case exact on every seed.
module hold_derived_clock (
  input  clk,
  input  pass,
  input  d,
  output q_launch,
  output q_capture
);
  wire clk_fabric;
  wire launch, launch_next, capture_next;

  // ---------------------------------------------------------------------------
  // Derived clock
  // ---------------------------------------------------------------------------
  (* BEL = "X60/Y20/SLICEA.K0" *)
  LUT4 #(.INIT(16'h6666)) u_clock_lut (
    .A(clk), .B(pass), .C(1'b0), .D(1'b0), .Z(clk_fabric)
  );

  // ---------------------------------------------------------------------------
  // Launch on the pin clock
  // ---------------------------------------------------------------------------
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
               .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
    u_input (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(d), .M(d), .Q(launch_next));

  (* BEL = "X10/Y20/SLICEB.FF0" *)
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
               .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
    u_launch (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(launch_next), .M(launch_next), .Q(launch));

  // ---------------------------------------------------------------------------
  // Capture on the derived clock
  // ---------------------------------------------------------------------------
  (* BEL = "X11/Y20/SLICEA.FF0" *)
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
               .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
    u_capture (.CLK(clk_fabric), .CE(1'b1), .LSR(1'b0), .DI(launch), .M(launch), .Q(capture_next));

  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
               .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
    u_output (.CLK(clk_fabric), .CE(1'b1), .LSR(1'b0), .DI(capture_next), .M(capture_next), .Q(q_capture));

  assign q_launch = launch;
endmodule
