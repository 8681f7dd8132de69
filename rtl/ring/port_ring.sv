// ============================================================================
// port_ring.sv
// Port order, loop switch and read phase selection
// ============================================================================

module port_ring
  import floe_esc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  nibble_t               rx            [NUM_PORTS],
  output logic [1:0]            rx_read_phase [NUM_PORTS],
  output nibble_t               tx            [NUM_PORTS],
  input  logic [1:0]            tx_load_phase [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  tx_ready,
  input  logic [NUM_PORTS-1:0]  tx_busy,
  input  logic [NUM_PORTS-1:0]  port_up,
  input  logic [7:0]            loop_ctrl,      // DL control 0x0101
  output logic [NUM_PORTS-1:0]  port_open,

  output nibble_t               epu_in,
  input  nibble_t               epu_out,
  output logic                  port0_open
);

endmodule
