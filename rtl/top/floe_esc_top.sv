// ============================================================================
// floe_esc_top.sv
// Device top level, every package pin
// ============================================================================

module floe_esc_top
  import floe_esc_pkg::*;
#(
  parameter int    POR_CYCLES      = 262144,
  parameter int    UP_DELAY_CYCLES = 10000,
  parameter string FW_HEX          = "",
  parameter int    FW_PROTECT_END  = 0
) (
  // Clock and reset
  input  wire        clk25,
  input  wire        reset_n,

  // MII port 0
  input  wire        p0_rx_clk,
  input  wire        p0_rx_dv,
  input  wire        p0_rx_er,
  input  wire [3:0]  p0_rxd,
  input  wire        p0_tx_clk,
  output wire        p0_tx_en,
  output wire [3:0]  p0_txd,
  input  wire        p0_link,
  output wire        p0_phy_reset_n,

  // MII port 1
  input  wire        p1_rx_clk,
  input  wire        p1_rx_dv,
  input  wire        p1_rx_er,
  input  wire [3:0]  p1_rxd,
  input  wire        p1_tx_clk,
  output wire        p1_tx_en,
  output wire [3:0]  p1_txd,
  input  wire        p1_link,
  output wire        p1_phy_reset_n,

  // MII port 2
  input  wire        p2_rx_clk,
  input  wire        p2_rx_dv,
  input  wire        p2_rx_er,
  input  wire [3:0]  p2_rxd,
  input  wire        p2_tx_clk,
  output wire        p2_tx_en,
  output wire [3:0]  p2_txd,
  input  wire        p2_link,
  output wire        p2_phy_reset_n,

  // MII port 3
  input  wire        p3_rx_clk,
  input  wire        p3_rx_dv,
  input  wire        p3_rx_er,
  input  wire [3:0]  p3_rxd,
  input  wire        p3_tx_clk,
  output wire        p3_tx_en,
  output wire [3:0]  p3_txd,
  input  wire        p3_link,
  output wire        p3_phy_reset_n,

  // PHY management
  output wire        mdc,
  inout  wire        mdio,

  // SII EEPROM
  output wire        eeprom_scl,
  inout  wire        eeprom_sda,

  // Distributed clocks
  output wire        sync0,
  output wire        sync1,
  input  wire        latch0,
  input  wire        latch1,

  // LEDs
  output wire        led_run,
  output wire        led_err,
  output wire [3:0]  led_link_act,

  // Encoder channels
  input  wire [15:0] ch_a,
  input  wire [15:0] ch_b,
  input  wire [15:0] ch_z,
  output wire [15:0] ch_out
);


  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core;
  logic clk_cpu;
  logic rst_core_n;
  logic rst_cpu_n;
  logic por_done;
  logic cpu_reset_req;

  clock_reset #(
    .POR_CYCLES (POR_CYCLES)
  ) clocks (
    .clk25         (clk25),
    .reset_n       (reset_n),
    .cpu_reset_req (cpu_reset_req),
    .clk_core      (clk_core),
    .clk_cpu       (clk_cpu),
    .rst_core_n    (rst_core_n),
    .rst_cpu_n     (rst_cpu_n),
    .por_done      (por_done)
  );

  // Core reset copies
  // Every unit takes its own registered copy of the core reset, so the reset
  // is spread over a few nets of moderate fanout instead of one net of about
  // ten thousand loads, which congested the middle of the die. Assertion
  // stays asynchronous, and release is one cycle later for every unit alike.
  localparam int RST_PORT0 = 0;
  localparam int RST_RING  = 4;
  localparam int RST_EPU   = 5;
  localparam int RST_PMEM  = 6;
  localparam int RST_SM    = 7;
  localparam int RST_PORTB = 8;
  localparam int RST_REGS  = 9;
  localparam int RST_DC    = 10;
  localparam int RST_IO    = 11;
  localparam int RST_CPU   = 12;
  localparam int RST_TOP   = 13;
  localparam int RST_UNITS = 14;

  // The keep on each register stops synthesis from merging the copies. The
  // five copies of 2,500 to 4,300 loads each run through a global buffer on
  // one of the five primary clock networks that the eleven clocks leave free,
  // which takes them out of the general routing. Such a copy is registered
  // active high and inverted after the buffer, because the flip-flops take
  // their reset active high and the two inversions then cancel. Inverted
  // ahead of the buffer, it would reach them through one LUT on local routing.
  localparam logic [RST_UNITS-1:0] RST_GLOBAL = 14'b00_1110_1010_0000;

  logic [RST_UNITS-1:0] unit_rst_n;

  for (genvar u = 0; u < RST_UNITS; u++) begin : g_unit_reset
    if (RST_GLOBAL[u]) begin : g_global
      logic held;
      logic held_global;

      (* keep *)
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) held <= 1'b1;
        else             held <= 1'b0;
      end

      DCCA buffer (
        .CLKI (held),
        .CE   (1'b1),
        .CLKO (held_global)
      );

      assign unit_rst_n[u] = !held_global;
    end else begin : g_local
      logic held_n;

      (* keep *)
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) held_n <= 1'b0;
        else             held_n <= 1'b1;
      end

      assign unit_rst_n[u] = held_n;
    end
  end

  // Slot grid phase, never reset after configuration
  logic [1:0] core_phase = 2'd0;

  always_ff @(posedge clk_core)
    core_phase <= core_phase + 2'd1;

  // --------------------------------------------------------------------------
  // MII ports
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0] pin_rx_clk;
  logic [NUM_PORTS-1:0] pin_rx_dv;
  logic [NUM_PORTS-1:0] pin_rx_er;
  logic [3:0]           pin_rxd [NUM_PORTS];
  logic [NUM_PORTS-1:0] pin_tx_clk;
  logic [NUM_PORTS-1:0] pin_tx_en;
  logic [3:0]           pin_txd [NUM_PORTS];
  logic [NUM_PORTS-1:0] pin_link;

  assign pin_rx_clk = {p3_rx_clk, p2_rx_clk, p1_rx_clk, p0_rx_clk};
  assign pin_rx_dv  = {p3_rx_dv,  p2_rx_dv,  p1_rx_dv,  p0_rx_dv};
  assign pin_rx_er  = {p3_rx_er,  p2_rx_er,  p1_rx_er,  p0_rx_er};
  assign pin_tx_clk = {p3_tx_clk, p2_tx_clk, p1_tx_clk, p0_tx_clk};
  assign pin_link   = {p3_link,   p2_link,   p1_link,   p0_link};
  assign pin_rxd[0] = p0_rxd;
  assign pin_rxd[1] = p1_rxd;
  assign pin_rxd[2] = p2_rxd;
  assign pin_rxd[3] = p3_rxd;

  assign p0_tx_en = pin_tx_en[0];
  assign p1_tx_en = pin_tx_en[1];
  assign p2_tx_en = pin_tx_en[2];
  assign p3_tx_en = pin_tx_en[3];
  assign p0_txd   = pin_txd[0];
  assign p1_txd   = pin_txd[1];
  assign p2_txd   = pin_txd[2];
  assign p3_txd   = pin_txd[3];

  nibble_t              rx_stream     [NUM_PORTS];
  nibble_t              tx_stream     [NUM_PORTS];
  logic [1:0]           rx_read_phase [NUM_PORTS];
  logic [1:0]           tx_load_phase [NUM_PORTS];
  logic [NUM_PORTS-1:0] rx_sof;
  logic [NUM_PORTS-1:0] rx_sof_early;
  logic [NUM_PORTS-1:0] tx_phase_early;
  logic [NUM_PORTS-1:0] tx_ready;
  logic [NUM_PORTS-1:0] tx_busy;
  logic [NUM_PORTS-1:0] port_up;
  logic [NUM_PORTS-1:0] link_up;
  logic [NUM_PORTS-1:0] port_open;
  logic [NUM_PORTS-1:0] ev_crc_err;
  logic [NUM_PORTS-1:0] ev_fwd_err;
  logic [NUM_PORTS-1:0] ev_rx_err;
  logic [NUM_PORTS-1:0] ev_lost_link;
  logic [NUM_PORTS-1:0] ev_underrun;
  logic [NUM_PORTS-1:0] rx_fcs_bad;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : ports
    mii_port #(
      .PORT            (i),
      .UP_DELAY_CYCLES (UP_DELAY_CYCLES)
    ) port (
      .clk_core      (clk_core),
      .rst_core_n    (unit_rst_n[RST_PORT0 + i]),
      .rx_clk        (pin_rx_clk[i]),
      .rx_dv         (pin_rx_dv[i]),
      .rx_er         (pin_rx_er[i]),
      .rxd           (pin_rxd[i]),
      .tx_clk        (pin_tx_clk[i]),
      .tx_en         (pin_tx_en[i]),
      .txd           (pin_txd[i]),
      .link_pin      (pin_link[i]),
      .core_phase    (core_phase),
      .rx_read_phase (rx_read_phase[i]),
      .rx_out        (rx_stream[i]),
      .rx_sof        (rx_sof[i]),
      .rx_sof_early  (rx_sof_early[i]),
      .tx_in         (tx_stream[i]),
      .tx_load_phase (tx_load_phase[i]),
      .tx_phase_early (tx_phase_early[i]),
      .tx_ready      (tx_ready[i]),
      .tx_busy       (tx_busy[i]),
      .port_up       (port_up[i]),
      .link_up       (link_up[i]),
      .ev_crc_err    (ev_crc_err[i]),
      .ev_fwd_err    (ev_fwd_err[i]),
      .ev_rx_err     (ev_rx_err[i]),
      .ev_lost_link  (ev_lost_link[i]),
      .ev_underrun   (ev_underrun[i]),
      .rx_fcs_bad    (rx_fcs_bad[i])
    );
  end

  // --------------------------------------------------------------------------
  // Port ring
  // --------------------------------------------------------------------------
  nibble_t     epu_in;
  nibble_t     epu_out;
  logic        port0_open;
  logic [31:0] dl_control;
  logic        loop_ctrl_write;

  port_ring ring (
    .clk_core      (clk_core),
    .rst_core_n    (unit_rst_n[RST_RING]),
    .rx            (rx_stream),
    .rx_read_phase (rx_read_phase),
    .tx            (tx_stream),
    .tx_load_phase (tx_load_phase),
    .tx_ready      (tx_ready),
    .tx_busy       (tx_busy),
    .port_up       (port_up),
    .rx_sof        (rx_sof),
    .rx_fcs_bad    (rx_fcs_bad),
    .loop_ctrl     (dl_control[15:8]),
    .loop_ctrl_write (loop_ctrl_write),
    .port_open     (port_open),
    .epu_in        (epu_in),
    .epu_out       (epu_out),
    .port0_open    (port0_open)
  );

  // --------------------------------------------------------------------------
  // Frame processing
  // --------------------------------------------------------------------------
  logic [15:0]      station_addr;
  fmmu_cfg_t        fmmu_cfg [NUM_FMMU];
  sm_cfg_t          sm_cfg [NUM_SM];
  logic [15:0]      irq_word;
  logic [15:0]      quiet_time;

  logic             a_req;
  logic             a_we;
  logic [15:0]      a_addr;
  logic [7:0]       a_wdata;
  logic             a_rvalid;
  logic [7:0]       a_rdata;
  logic             a_perr;
  logic [RMW_LOCKS-1:0]       rmw_lock_valid;
  logic [RMW_LOCKS-1:0][13:0] rmw_lock_word;

  logic             reg_rd_req;
  logic [11:0]      reg_rd_addr;
  logic             reg_rd_hit;
  logic [7:0]       reg_rdata;
  logic             reg_wr_en;
  logic [11:0]      reg_wr_addr;
  logic [7:0]       reg_wr_data;

  logic             fs_chk_valid;
  logic [15:0]      fs_chk_addr;
  logic             fs_chk_write;
  logic             fs_res_hit;
  logic             fs_res_allow;
  logic [15:0]      fs_res_addr;

  logic             frame_end_good;
  logic             frame_end_bad;
  logic             ev_epu_err;

  epu processing (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_EPU]),
    .in             (epu_in),
    .out            (epu_out),
    .station_addr   (station_addr),
    .fmmu_cfg       (fmmu_cfg),
    .irq_word       (irq_word),
    .quiet_time     (quiet_time),
    .fwd_rule       (dl_control[0]),
    .port0_open     (port0_open),
    .a_req          (a_req),
    .a_we           (a_we),
    .a_addr         (a_addr),
    .a_wdata        (a_wdata),
    .a_rvalid       (a_rvalid),
    .a_rdata        (a_rdata),
    .a_perr         (a_perr),
    .rmw_lock_valid (rmw_lock_valid),
    .rmw_lock_word  (rmw_lock_word),
    .reg_rd_req     (reg_rd_req),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_hit     (reg_rd_hit),
    .reg_rdata      (reg_rdata),
    .reg_wr_en      (reg_wr_en),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .fs_chk_valid   (fs_chk_valid),
    .fs_chk_addr    (fs_chk_addr),
    .fs_chk_write   (fs_chk_write),
    .fs_res_hit     (fs_res_hit),
    .fs_res_allow   (fs_res_allow),
    .fs_res_addr    (fs_res_addr),
    .frame_end_good (frame_end_good),
    .frame_end_bad  (frame_end_bad),
    .ev_epu_err     (ev_epu_err)
  );

  // --------------------------------------------------------------------------
  // Process memory
  // --------------------------------------------------------------------------
  logic        b_req;
  logic        b_we;
  logic [13:0] b_word;
  logic [3:0]  b_be;
  logic [31:0] b_wdata;
  logic        b_gnt;
  logic        b_rvalid;
  logic [31:0] b_rdata;
  logic [3:0]  b_perr;

  pmem memory (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_PMEM]),
    .a_req          (a_req),
    .a_we           (a_we),
    .a_addr         (a_addr),
    .a_wdata        (a_wdata),
    .a_rvalid       (a_rvalid),
    .a_rdata        (a_rdata),
    .a_perr         (a_perr),
    .b_req          (b_req),
    .b_we           (b_we),
    .b_word         (b_word),
    .b_be           (b_be),
    .b_wdata        (b_wdata),
    .b_gnt          (b_gnt),
    .b_rvalid       (b_rvalid),
    .b_rdata        (b_rdata),
    .b_perr         (b_perr),
    .rmw_lock_valid (rmw_lock_valid),
    .rmw_lock_word  (rmw_lock_word)
  );

  // --------------------------------------------------------------------------
  // SyncManagers
  // --------------------------------------------------------------------------
  logic [7:0]        sm_status [NUM_SM];
  logic [NUM_SM-1:0] sm_pdi_events;
  logic [NUM_SM-1:0] sm_ecat_events;
  logic              pd_write_done;
  logic              pb_chk_valid;
  logic [15:0]       pb_chk_addr;
  logic [3:0]        pb_chk_be;
  logic              pb_chk_write;
  logic              pb_res_hit;
  logic [3:0]        pb_res_lanes;
  logic [3:0]        pb_res_allow;
  logic [15:0]       pb_res_addr;
  logic              pb_gnt;

  sm_bank syncmanagers (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_SM]),
    .sm_cfg         (sm_cfg),
    .fs_chk_valid   (fs_chk_valid),
    .fs_chk_addr    (fs_chk_addr),
    .fs_chk_write   (fs_chk_write),
    .fs_res_hit     (fs_res_hit),
    .fs_res_allow   (fs_res_allow),
    .fs_res_addr    (fs_res_addr),
    .frame_end_good (frame_end_good),
    .frame_end_bad  (frame_end_bad),
    .pb_chk_valid   (pb_chk_valid),
    .pb_chk_addr    (pb_chk_addr),
    .pb_chk_be      (pb_chk_be),
    .pb_chk_write   (pb_chk_write),
    .pb_res_hit     (pb_res_hit),
    .pb_res_lanes   (pb_res_lanes),
    .pb_res_allow   (pb_res_allow),
    .pb_res_addr    (pb_res_addr),
    .pb_gnt         (pb_gnt),
    .sm_status      (sm_status),
    .sm_pdi_events  (sm_pdi_events),
    .sm_ecat_events (sm_ecat_events),
    .pd_write_done  (pd_write_done)
  );

  // --------------------------------------------------------------------------
  // Port B
  // --------------------------------------------------------------------------
  // Client 0 is io_engine, client 1 the PDI bridge.
  logic [1:0]       client_req;
  logic [1:0]       client_we;
  logic [1:0][15:0] client_addr;
  logic [1:0][3:0]  client_be;
  logic [1:0][31:0] client_wdata;
  logic [1:0]       client_ack;
  logic [1:0][31:0] client_rdata;
  logic [1:0][3:0]  client_refused;
  logic [1:0][3:0]  client_perr;

  logic             regs_pdi_req;
  logic             regs_pdi_we;
  logic [11:2]      regs_pdi_addr;
  logic [3:0]       regs_pdi_be;
  logic [31:0]      regs_pdi_wdata;
  logic             regs_pdi_ack;
  logic             regs_pdi_hit;
  logic [31:0]      regs_pdi_rdata;
  logic             dc_pdi_req;
  logic             dc_pdi_we;
  logic [11:2]      dc_pdi_addr;
  logic [3:0]       dc_pdi_be;
  logic [31:0]      dc_pdi_wdata;
  logic             dc_pdi_ack;
  logic             dc_pdi_hit;
  logic [31:0]      dc_pdi_rdata;

  pb_mux port_b (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_PORTB]),
    .client_req     (client_req),
    .client_we      (client_we),
    .client_addr    (client_addr),
    .client_be      (client_be),
    .client_wdata   (client_wdata),
    .client_ack     (client_ack),
    .client_rdata   (client_rdata),
    .client_refused (client_refused),
    .client_perr    (client_perr),
    .b_req          (b_req),
    .b_we           (b_we),
    .b_word         (b_word),
    .b_be           (b_be),
    .b_wdata        (b_wdata),
    .b_gnt          (b_gnt),
    .b_rvalid       (b_rvalid),
    .b_rdata        (b_rdata),
    .b_perr         (b_perr),
    .pb_chk_valid   (pb_chk_valid),
    .pb_chk_addr    (pb_chk_addr),
    .pb_chk_be      (pb_chk_be),
    .pb_chk_write   (pb_chk_write),
    .pb_res_hit     (pb_res_hit),
    .pb_res_lanes   (pb_res_lanes),
    .pb_res_allow   (pb_res_allow),
    .pb_res_addr    (pb_res_addr),
    .pb_gnt         (pb_gnt),
    .regs_req       (regs_pdi_req),
    .regs_we        (regs_pdi_we),
    .regs_addr      (regs_pdi_addr),
    .regs_be        (regs_pdi_be),
    .regs_wdata     (regs_pdi_wdata),
    .regs_ack       (regs_pdi_ack),
    .regs_hit       (regs_pdi_hit),
    .regs_rdata     (regs_pdi_rdata),
    .dc_req         (dc_pdi_req),
    .dc_we          (dc_pdi_we),
    .dc_addr        (dc_pdi_addr),
    .dc_be          (dc_pdi_be),
    .dc_wdata       (dc_pdi_wdata),
    .dc_ack         (dc_pdi_ack),
    .dc_hit         (dc_pdi_hit),
    .dc_rdata       (dc_pdi_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        regs_rd_hit;
  logic [7:0]  regs_rdata;
  logic [15:0] al_control;
  logic        wdog_pd_expired;
  logic        run_led;
  logic        err_led;
  logic        latch_event;
  logic        sync0_event;
  logic        sync1_event;
  logic        cpu_in_reset;
  logic        outputs_enable;
  logic        al_irq;
  logic        eeprom_scl_oe;
  logic        eeprom_sda_oe;
  logic        eeprom_sda_in;
  logic        mdio_oe;
  logic        mdio_out;
  logic        mdio_in;

  // The PDI error counter takes every port B access, by io_engine or the
  // PDI bridge, with a refused byte or a parity error. pb_mux acknowledges
  // one access at a time.
  logic pdi_error;

  assign pdi_error = (client_ack[1] && (|client_refused[1] || |client_perr[1]))
                  || (client_ack[0] && (|client_refused[0] || |client_perr[0]));

  // An elastic buffer underrun is counted as an RX error of its port.
  esc_regs registers (
    .clk_core        (clk_core),
    .rst_core_n      (unit_rst_n[RST_REGS]),
    .reg_rd_req      (reg_rd_req),
    .reg_rd_addr     (reg_rd_addr),
    .reg_rd_hit      (regs_rd_hit),
    .reg_rdata       (regs_rdata),
    .reg_wr_en       (reg_wr_en),
    .reg_wr_addr     (reg_wr_addr),
    .reg_wr_data     (reg_wr_data),
    .frame_end_good  (frame_end_good),
    .frame_end_bad   (frame_end_bad),
    .pdi_req         (regs_pdi_req),
    .pdi_we          (regs_pdi_we),
    .pdi_addr        (regs_pdi_addr),
    .pdi_be          (regs_pdi_be),
    .pdi_wdata       (regs_pdi_wdata),
    .pdi_ack         (regs_pdi_ack),
    .pdi_hit         (regs_pdi_hit),
    .pdi_rdata       (regs_pdi_rdata),
    .station_addr    (station_addr),
    .dl_control      (dl_control),
    .loop_ctrl_write (loop_ctrl_write),
    .al_control      (al_control),
    .quiet_time      (quiet_time),
    .fmmu_cfg        (fmmu_cfg),
    .sm_cfg          (sm_cfg),
    .irq_word        (irq_word),
    .cpu_reset_req   (cpu_reset_req),
    .link_up         (link_up),
    .port_up         (port_up),
    .port_open       (port_open),
    .sm_status       (sm_status),
    .sm_pdi_events   (sm_pdi_events),
    .sm_ecat_events  (sm_ecat_events),
    .ev_crc_err      (ev_crc_err),
    .ev_rx_err       (ev_rx_err | ev_underrun),
    .ev_fwd_err      (ev_fwd_err),
    .ev_lost_link    (ev_lost_link),
    .ev_epu_err      (ev_epu_err),
    .ev_pdi_err      (pdi_error),
    .pd_write_done   (pd_write_done),
    .wdog_pd_expired (wdog_pd_expired),
    .led_run         (run_led),
    .led_err         (err_led),
    .latch_event     (latch_event),
    .sync0_event     (sync0_event),
    .sync1_event     (sync1_event),
    .cpu_in_reset    (cpu_in_reset),
    .pdi_access      (client_ack[1]),
    .outputs_enable  (outputs_enable),
    .al_irq          (al_irq),
    .eeprom_scl_oe   (eeprom_scl_oe),
    .eeprom_sda_oe   (eeprom_sda_oe),
    .eeprom_sda_in   (eeprom_sda_in),
    .mdc             (mdc),
    .mdio_oe         (mdio_oe),
    .mdio_out        (mdio_out),
    .mdio_in         (mdio_in)
  );

  // --------------------------------------------------------------------------
  // Distributed clocks
  // --------------------------------------------------------------------------
  logic                 dc_rd_hit;
  logic [7:0]           dc_rdata;
  logic [63:0]          system_time;
  logic                 sync0_pulse;
  logic                 sync0_active;

  dc_unit distributed_clocks (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_DC]),
    .reg_rd_req     (reg_rd_req),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_hit     (dc_rd_hit),
    .reg_rdata      (dc_rdata),
    .reg_wr_en      (reg_wr_en),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .frame_end_good (frame_end_good),
    .frame_end_bad  (frame_end_bad),
    .pdi_req        (dc_pdi_req),
    .pdi_we         (dc_pdi_we),
    .pdi_addr       (dc_pdi_addr),
    .pdi_be         (dc_pdi_be),
    .pdi_wdata      (dc_pdi_wdata),
    .pdi_ack        (dc_pdi_ack),
    .pdi_hit        (dc_pdi_hit),
    .pdi_rdata      (dc_pdi_rdata),
    .station_addr   (station_addr),
    .rx_stream      (rx_stream),
    .rx_sof         (rx_sof),
    .rx_sof_early   (rx_sof_early),
    .tx_phase_early (tx_phase_early),
    .rx_frame_bad   (ev_crc_err | ev_fwd_err | ev_rx_err | ev_underrun),
    .epu_in         (epu_in),
    .system_time    (system_time),
    .sync0_pulse    (sync0_pulse),
    .sync1_pulse    (),
    .sync0_active   (sync0_active),
    .sync0_pin      (sync0),
    .sync1_pin      (sync1),
    .latch0_pin     (latch0),
    .latch1_pin     (latch1),
    .latch_event    (latch_event),
    .sync0_event    (sync0_event),
    .sync1_event    (sync1_event)
  );

  // Both register blocks answer PORTA_LATENCY cycles after the request
  assign reg_rd_hit = regs_rd_hit | dc_rd_hit;
  assign reg_rdata  = dc_rd_hit ? dc_rdata : regs_rdata;

  // --------------------------------------------------------------------------
  // I/O channels and process data
  // --------------------------------------------------------------------------
  logic frame_start;
  logic epu_in_frame;

  always_ff @(posedge clk_core or negedge unit_rst_n[RST_TOP]) begin
    if (!unit_rst_n[RST_TOP]) epu_in_frame <= 1'b0;
    else if (epu_in.stb) epu_in_frame <= epu_in.dv;
  end

  assign frame_start = epu_in.stb && epu_in.dv && !epu_in_frame;

  io_engine channels (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_IO]),
    .ch_a_pin       (ch_a),
    .ch_b_pin       (ch_b),
    .ch_z_pin       (ch_z),
    .ch_out_pin     (ch_out),
    .system_time    (system_time),
    .sync0_pulse    (sync0_pulse),
    .sync0_active   (sync0_active),
    .frame_start    (frame_start),
    .sm_cfg         (sm_cfg),
    .sm_pdi_events  (sm_pdi_events),
    .outputs_enable (outputs_enable),
    .pb_req         (client_req[0]),
    .pb_we          (client_we[0]),
    .pb_addr        (client_addr[0]),
    .pb_be          (client_be[0]),
    .pb_wdata       (client_wdata[0]),
    .pb_ack         (client_ack[0]),
    .pb_rdata       (client_rdata[0]),
    .pb_refused     (client_refused[0]),
    .pb_perr        (client_perr[0])
  );

  // --------------------------------------------------------------------------
  // CPU subsystem
  // --------------------------------------------------------------------------
  cpu_subsystem #(
    .FW_HEX         (FW_HEX),
    .FW_PROTECT_END (FW_PROTECT_END)
  ) cpu (
    .clk_cpu        (clk_cpu),
    .rst_cpu_n      (rst_cpu_n),
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[RST_CPU]),
    .pb_req         (client_req[1]),
    .pb_we          (client_we[1]),
    .pb_addr        (client_addr[1]),
    .pb_be          (client_be[1]),
    .pb_wdata       (client_wdata[1]),
    .pb_ack         (client_ack[1]),
    .pb_rdata       (client_rdata[1]),
    .pb_refused     (client_refused[1]),
    .pb_perr        (client_perr[1]),
    .al_irq         (al_irq),
    .cpu_in_reset   (cpu_in_reset)
  );

  // --------------------------------------------------------------------------
  // LEDs
  // --------------------------------------------------------------------------
  // Link on, blinking off at about 12 Hz while frames are received
  logic [22:0]          blink_count;
  logic [NUM_PORTS-1:0] activity;
  logic [NUM_PORTS-1:0] link_led;

  always_ff @(posedge clk_core or negedge unit_rst_n[RST_TOP]) begin
    if (!unit_rst_n[RST_TOP]) begin
      blink_count <= '0;
      activity    <= '0;
      link_led    <= '0;
    end else begin
      blink_count <= blink_count + 1'b1;
      if (blink_count == '1) activity <= rx_sof;
      else                   activity <= activity | rx_sof;
      link_led <= port_up & ~(activity & {NUM_PORTS{blink_count[22]}});
    end
  end

  assign led_link_act = link_led;
  assign led_run      = run_led;
  assign led_err      = err_led;

  // --------------------------------------------------------------------------
  // PHY resets and open-drain pads
  // --------------------------------------------------------------------------
  logic phy_reset_release;

  assign phy_reset_release = por_done;

  assign p0_phy_reset_n = phy_reset_release;
  assign p1_phy_reset_n = phy_reset_release;
  assign p2_phy_reset_n = phy_reset_release;
  assign p3_phy_reset_n = phy_reset_release;

  // The SCL pad is open drain, so a high output releases it to its pull-up
  assign eeprom_scl = !eeprom_scl_oe;

  BB mdio_pad       (.I(mdio_out), .T(!mdio_oe),       .O(mdio_in),       .B(mdio));
  BB eeprom_sda_pad (.I(1'b0),     .T(!eeprom_sda_oe), .O(eeprom_sda_in), .B(eeprom_sda));

endmodule
