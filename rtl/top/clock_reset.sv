// ============================================================================
// clock_reset.sv
// PLL, power-on reset and domain reset release
// ============================================================================

module clock_reset #(
  parameter int POR_CYCLES = 262144
) (
  input  logic clk25,
  input  logic reset_n,
  input  logic cpu_reset_req,

  output logic clk_core,
  output logic clk_cpu,
  output logic rst_core_n,
  output logic rst_cpu_n,
  output logic por_done
);

  // --------------------------------------------------------------------------
  // Power-on reset in clk_osc
  // --------------------------------------------------------------------------
  // The counter starts from its configuration value, so no reset is needed.
  localparam int POR_WIDTH = $clog2(POR_CYCLES + 1);

  logic [POR_WIDTH-1:0] por_count = '0;
  logic                 por_flag  = 1'b0;

  always_ff @(posedge clk25) begin
    if (por_count != POR_WIDTH'(POR_CYCLES)) por_count <= por_count + 1'b1;
    por_flag <= por_count == POR_WIDTH'(POR_CYCLES);
  end

  assign por_done = por_flag;

  // --------------------------------------------------------------------------
  // PLL
  // --------------------------------------------------------------------------
  // 25 MHz in, feedback from CLKOP: VCO = 25 MHz x 4 x 6 = 600 MHz,
  // CLKOP = 600 / 6 = 100 MHz, CLKOS = 600 / 12 = 50 MHz.
  logic pll_lock;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (12),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) pll (
    .CLKI         (clk25),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (clk_core),
    .CLKOS        (clk_cpu),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  wire core_release = reset_n && pll_lock && por_flag;

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_release),
    .rst_out_n (rst_core_n)
  );

  // CPU reset request stretched to 100 core cycles
  logic [6:0] cpu_hold_count;
  logic       cpu_hold;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cpu_hold_count <= '0;
      cpu_hold       <= 1'b0;
    end else if (cpu_reset_req) begin
      cpu_hold_count <= 7'd99;
      cpu_hold       <= 1'b1;
    end else if (cpu_hold_count != '0) begin
      cpu_hold_count <= cpu_hold_count - 1'b1;
    end else begin
      cpu_hold       <= 1'b0;
    end
  end

  // cpu_hold is a clk_core register, so it is safe as an asynchronous assert
  reset_sync cpu_reset (
    .clk       (clk_cpu),
    .rst_in_n  (core_release && !cpu_hold),
    .rst_out_n (rst_cpu_n)
  );

endmodule
