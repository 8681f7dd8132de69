// ============================================================================
// ecp5_pll.sv
// Behavioural EHXPLLL and DCCA models
// ============================================================================

`timescale 1ps / 1ps

module EHXPLLL #(
  parameter int    CLKI_DIV       = 1,
  parameter int    CLKFB_DIV      = 1,
  parameter string FEEDBK_PATH    = "CLKOP",
  parameter string CLKOP_ENABLE   = "ENABLED",
  parameter int    CLKOP_DIV      = 8,
  parameter int    CLKOP_CPHASE   = 0,
  parameter int    CLKOP_FPHASE   = 0,
  parameter string CLKOS_ENABLE   = "DISABLED",
  parameter int    CLKOS_DIV      = 8,
  parameter int    CLKOS_CPHASE   = 0,
  parameter int    CLKOS_FPHASE   = 0,
  parameter string CLKOS2_ENABLE  = "DISABLED",
  parameter int    CLKOS2_DIV     = 8,
  parameter int    CLKOS2_CPHASE  = 0,
  parameter int    CLKOS2_FPHASE  = 0,
  parameter string CLKOS3_ENABLE  = "DISABLED",
  parameter int    CLKOS3_DIV     = 8,
  parameter int    CLKOS3_CPHASE  = 0,
  parameter int    CLKOS3_FPHASE  = 0,
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string PLLRST_ENA     = "DISABLED",
  parameter string INTFB_WAKE     = "DISABLED",
  parameter string STDBY_ENABLE   = "DISABLED",
  parameter string DPHASE_SOURCE  = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter int    PLL_LOCK_DELAY  = 200,
  parameter int    PLL_LOCK_MODE   = 0,
  parameter string REFIN_RESET     = "DISABLED",
  parameter string SYNC_ENABLE     = "DISABLED",
  parameter int    LOCK_EDGES     = 16
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Output edges per reference edge, feedback taken from CLKOP
  localparam int OP_PER_REF = CLKFB_DIV / CLKI_DIV;
  localparam int OS_PER_REF = (CLKFB_DIV * CLKOP_DIV) / (CLKI_DIV * CLKOS_DIV);

  initial begin
    if (FEEDBK_PATH != "CLKOP")
      $fatal(1, "EHXPLLL model: only CLKOP feedback is modelled");
    if (CLKFB_DIV % CLKI_DIV != 0 || (CLKFB_DIV * CLKOP_DIV) % (CLKI_DIV * CLKOS_DIV) != 0)
      $fatal(1, "EHXPLLL model: output ratios must be integers");
  end

  realtime last_edge;
  realtime ref_period;
  int      stable_edges;
  real     vco_mhz;
  real     pfd_mhz;
  realtime op_half;
  realtime os_half;

  initial begin
    CLKOP        = 1'b0;
    CLKOS        = 1'b0;
    CLKOS2       = 1'b0;
    CLKOS3       = 1'b0;
    LOCK         = 1'b0;
    INTLOCK      = 1'b0;
    CLKINTFB     = 1'b0;
    last_edge    = 0;
    ref_period   = 0;
    stable_edges = 0;
  end

  assign REFCLK = CLKI;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK         = 1'b0;
      stable_edges = 0;
    end else begin
      if (last_edge > 0) begin
        if (ref_period > 0 && ($realtime - last_edge) > ref_period * 0.99 &&
            ($realtime - last_edge) < ref_period * 1.01)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;

      // VCO range of the device is 400 to 800 MHz
      if (stable_edges == LOCK_EDGES && !LOCK) begin
        pfd_mhz = 1.0e6 / (ref_period * CLKI_DIV);
        vco_mhz = pfd_mhz * CLKFB_DIV * CLKOP_DIV;
        if (vco_mhz < 400.0 || vco_mhz > 800.0)
          $error("EHXPLLL model: VCO %0.1f MHz outside 400 to 800 MHz", vco_mhz);
      end
      if (stable_edges >= LOCK_EDGES) LOCK = 1'b1;
      INTLOCK = LOCK;

      // Each reference edge starts a whole number of output cycles, so the
      // outputs stay phase locked to CLKI.
      if (LOCK) begin
        op_half = ref_period / (2 * OP_PER_REF);
        os_half = ref_period / (2 * OS_PER_REF);
        fork
          begin : op_burst
            for (int k = 0; k < OP_PER_REF; k++) begin
              CLKOP = 1'b1;
              #(op_half);
              CLKOP = 1'b0;
              if (k < OP_PER_REF - 1) #(op_half);
            end
          end
          begin : os_burst
            for (int k = 0; k < OS_PER_REF; k++) begin
              CLKOS = (CLKOS_ENABLE == "ENABLED");
              #(os_half);
              CLKOS = 1'b0;
              if (k < OS_PER_REF - 1) #(os_half);
            end
          end
        join_none
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Global buffer
// ----------------------------------------------------------------------------
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule
