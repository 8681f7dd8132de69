// ============================================================================
// crossing_fixture.sv
// Small design with every crossing kind of the ports
// ============================================================================

// ----------------------------------------------------------------------------
// One port, RX and TX crossings
// ----------------------------------------------------------------------------
module fixture_port (
  input  logic       clk_core,
  input  logic       rx_clk,
  input  logic       rx_dv,
  input  logic [3:0] rxd,
  input  logic       tx_clk,
  output logic [3:0] txd,
  input  logic       link_pin,
  output logic [3:0] rx_nibble,
  output logic       link_up
);
  logic [3:0] rx_hold;
  logic       rx_tog = 1'b0;
  always_ff @(posedge rx_clk) begin
    rx_hold <= rxd;
    if (rx_dv) rx_tog <= ~rx_tog;
  end

  logic       rx_tog_sync1, rx_tog_sync2, rx_tog_seen;
  logic [3:0] rx_cap;
  always_ff @(posedge clk_core) begin
    rx_tog_sync1 <= rx_tog;
    rx_tog_sync2 <= rx_tog_sync1;
    rx_tog_seen  <= rx_tog_sync2;
    if (rx_tog_sync2 != rx_tog_seen) rx_cap <= rx_hold;
  end
  assign rx_nibble = rx_cap;

  logic tx_phase_tog = 1'b0;
  logic tx_phase_sync1, tx_phase_sync2;
  logic [3:0] tx_hold, tx_out;
  always_ff @(posedge tx_clk) begin
    tx_phase_tog <= ~tx_phase_tog;
    tx_out       <= tx_hold;
  end
  always_ff @(posedge clk_core) begin
    tx_phase_sync1 <= tx_phase_tog;
    tx_phase_sync2 <= tx_phase_sync1;
    if (tx_phase_sync2) tx_hold <= rx_cap ^ 4'h5;
  end
  assign txd = tx_out;

  logic link_sync1, link_sync2;
  always_ff @(posedge clk_core) begin
    link_sync1 <= link_pin;
    link_sync2 <= link_sync1;
  end
  assign link_up = link_sync2;
endmodule

// ----------------------------------------------------------------------------
// Top level
// ----------------------------------------------------------------------------
module crossing_fixture (
  input  logic       clk25,
  input  logic [3:0] rx_clk,
  input  logic [3:0] rx_dv,
  input  logic [15:0] rxd,
  input  logic [3:0] tx_clk,
  output logic [15:0] txd,
  input  logic [3:0] link,
  output logic       led,
  input  logic       cpu_clear
);
  logic clk_core, clk_cpu, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOS_DIV(12),
    .CLKOP_CPHASE(5), .CLKOS_CPHASE(11), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) u_pll (
    .CLKI(clk25), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_cpu), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  logic [3:0] nibble [4];
  logic [3:0] link_up;
  for (genvar p = 0; p < 4; p++) begin : g_port
    fixture_port u_mii (
      .clk_core, .rx_clk(rx_clk[p]), .rx_dv(rx_dv[p]), .rxd(rxd[4*p +: 4]),
      .tx_clk(tx_clk[p]), .txd(txd[4*p +: 4]), .link_pin(link[p]),
      .rx_nibble(nibble[p]), .link_up(link_up[p])
    );
  end

  // PDI handshake
  logic        pdi_req_tog = 1'b0, pdi_ack_tog = 1'b0;
  logic        pdi_req_sync1, pdi_req_sync2, pdi_req_seen;
  logic        pdi_ack_sync1, pdi_ack_sync2, pdi_ack_seen;
  logic [15:0] pdi_wdata, pdi_wdata_cap;
  always_ff @(posedge clk_cpu) begin
    pdi_ack_sync1 <= pdi_ack_tog;
    pdi_ack_sync2 <= pdi_ack_sync1;
    pdi_ack_seen  <= pdi_ack_sync2;
    if (pdi_ack_sync2 == pdi_req_tog) begin
      pdi_req_tog <= ~pdi_req_tog;
      pdi_wdata   <= pdi_wdata + 16'd1;
    end
  end
  always_ff @(posedge clk_core) begin
    pdi_req_sync1 <= pdi_req_tog;
    pdi_req_sync2 <= pdi_req_sync1;
    pdi_req_seen  <= pdi_req_sync2;
    if (pdi_req_sync2 != pdi_req_seen) begin
      pdi_wdata_cap <= pdi_wdata;
      pdi_ack_tog   <= pdi_req_sync2;
    end
  end

  // Return data through one LUT of the capturing clock
  logic        clear_sync1, clear_sync2;
  logic        pdi_refuse;
  logic [15:0] pdi_rdata_hold, pdi_rdata_cap;
  always_ff @(posedge clk_core)
    if (pdi_req_sync2 != pdi_req_seen) pdi_rdata_hold <= pdi_wdata_cap;
  always_ff @(posedge clk_cpu) begin
    clear_sync1 <= cpu_clear;
    clear_sync2 <= clear_sync1;
    pdi_refuse  <= pdi_wdata[15] && !pdi_refuse;
    if (clear_sync2)                        pdi_rdata_cap <= '0;
    else if (pdi_ack_sync2 != pdi_ack_seen) pdi_rdata_cap <= pdi_rdata_hold ^ {16{pdi_refuse}};
  end

  assign led = ^{nibble[0], nibble[1], nibble[2], nibble[3], link_up, pdi_wdata_cap, lock,
                 pdi_ack_seen, pdi_rdata_cap};
endmodule
