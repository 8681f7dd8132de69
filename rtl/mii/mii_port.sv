// ============================================================================
// mii_port.sv
// One MII port with elastic buffers, CRC check and link control
// ============================================================================

module mii_port
  import floe_esc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // MII pins
  input  logic        rx_clk,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [3:0]  rxd,
  input  logic        tx_clk,
  output logic        tx_en,
  output logic [3:0]  txd,
  input  logic        link_pin,

  // Core side
  input  logic [1:0]  core_phase,
  input  logic [1:0]  rx_read_phase,
  output nibble_t     rx_out,
  output logic        rx_sof,
  input  nibble_t     tx_in,
  output logic [1:0]  tx_load_phase,
  output logic        tx_ready,
  output logic        tx_busy,
  output logic        port_up,
  output logic        link_up,

  // Error events
  output logic        ev_crc_err,
  output logic        ev_rx_err,
  output logic        ev_lost_link,
  output logic        ev_underrun
);

endmodule
