// ============================================================================
// ecp5_io_regs.sv
// Simulation models of the ECP5 I/O flip-flops
// ============================================================================

`timescale 1ps / 1ps

// Input register, asynchronous clear, clock enable
module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always_ff @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

// Output register, asynchronous clear, clock enable
module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always_ff @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
