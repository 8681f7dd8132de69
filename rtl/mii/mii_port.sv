// ============================================================================
// mii_port.sv
// One MII port with elastic buffers, CRC check and link control
// ============================================================================

module mii_port
  import floe_esc_pkg::*;
#(
  parameter int PORT            = 0,
  parameter int UP_DELAY_CYCLES = 10000   // 100 us of link and both clocks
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
  output logic        rx_sof_early,
  input  nibble_t     tx_in,
  output logic [1:0]  tx_load_phase,
  output logic        tx_phase_early,
  output logic        tx_ready,
  output logic        tx_busy,
  output logic        port_up,
  output logic        link_up,

  // Error events
  output logic        ev_crc_err,
  output logic        ev_fwd_err,
  output logic        ev_rx_err,
  output logic        ev_lost_link,
  output logic        ev_underrun,
  output logic        rx_fcs_bad
);

  // --------------------------------------------------------------------------
  // Link and clock presence
  // --------------------------------------------------------------------------
  logic rx_clk_running;
  logic tx_clk_running;

  sync_2ff link_sync (
    .clk (clk_core),
    .d   (link_pin),
    .q   (link_up)
  );

  mii_clock_monitor rx_monitor (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .phy_clk    (rx_clk),
    .running    (rx_clk_running)
  );

  mii_clock_monitor tx_monitor (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .phy_clk    (tx_clk),
    .running    (tx_clk_running)
  );

  // --------------------------------------------------------------------------
  // Port state and data path resets
  // --------------------------------------------------------------------------
  localparam int UP_WIDTH = $clog2(UP_DELAY_CYCLES + 1);

  logic                path_enable;
  logic                rx_path_running;
  logic [UP_WIDTH-1:0] up_count;

  wire present = link_up && rx_clk_running && tx_clk_running;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      path_enable  <= 1'b0;
      up_count     <= '0;
      port_up      <= 1'b0;
      ev_lost_link <= 1'b0;
    end else begin
      path_enable <= present;

      if (!present)
        up_count <= '0;
      else if (up_count != UP_WIDTH'(UP_DELAY_CYCLES))
        up_count <= up_count + 1'b1;

      port_up <= present && path_enable && up_count == UP_WIDTH'(UP_DELAY_CYCLES) &&
                 tx_ready && rx_path_running;

      ev_lost_link <= port_up && !(present && path_enable && tx_ready && rx_path_running);
    end
  end

  // --------------------------------------------------------------------------
  // Receive and transmit
  // --------------------------------------------------------------------------
  mii_rx rx (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk        (rx_clk),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .rxd           (rxd),
    .path_enable   (path_enable),
    .accept        (port_up),
    .path_running  (rx_path_running),
    .core_phase    (core_phase),
    .rx_read_phase (rx_read_phase),
    .rx_out        (rx_out),
    .rx_sof        (rx_sof),
    .rx_sof_early  (rx_sof_early),
    .ev_crc_err    (ev_crc_err),
    .ev_fwd_err    (ev_fwd_err),
    .ev_rx_err     (ev_rx_err),
    .ev_underrun   (ev_underrun),
    .fcs_bad       (rx_fcs_bad)
  );

  mii_tx tx (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .tx_clk         (tx_clk),
    .tx_en          (tx_en),
    .txd            (txd),
    .path_enable    (path_enable),
    .core_phase     (core_phase),
    .tx_in          (tx_in),
    .tx_load_phase  (tx_load_phase),
    .tx_phase_early (tx_phase_early),
    .tx_ready       (tx_ready),
    .tx_busy        (tx_busy)
  );

endmodule
