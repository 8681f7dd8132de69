// ============================================================================
// tb_xcheck.sv
// Four-state check of unit outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module tb_xcheck #(
  parameter int PROTECT_END = 0
);
  import floe_esc_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  reg clk25   = 1'b0;
  reg reset_n = 1'b0;
  reg phy_clk = 1'b0;

  always #20000 clk25   = !clk25;
  always #19993 phy_clk = !phy_clk;

  initial #2000000 reset_n = 1'b1;

  wire clk_core, clk_cpu, rst_core_n, rst_cpu_n, por_done;
  wire cpu_reset_req = 1'b0;

  clock_reset #(
    .POR_CYCLES (64)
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

  // --------------------------------------------------------------------------
  // Process memory, both ports idle
  // --------------------------------------------------------------------------
  wire        a_rvalid, a_perr, b_gnt, b_rvalid;
  wire [7:0]  a_rdata;
  wire [31:0] b_rdata;
  wire [3:0]  b_perr;

  pmem memory (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .a_req          (1'b0),
    .a_we           (1'b0),
    .a_addr         (16'h0000),
    .a_wdata        (8'h00),
    .a_rvalid       (a_rvalid),
    .a_rdata        (a_rdata),
    .a_perr         (a_perr),
    .b_req          (1'b0),
    .b_we           (1'b0),
    .b_word         (14'h0000),
    .b_be           (4'h0),
    .b_wdata        (32'h0),
    .b_gnt          (b_gnt),
    .b_rvalid       (b_rvalid),
    .b_rdata        (b_rdata),
    .b_perr         (b_perr),
    .rmw_lock_valid ({RMW_LOCKS{1'b0}}),
    .rmw_lock_word  ({RMW_LOCKS * 14{1'b0}})
  );

  // --------------------------------------------------------------------------
  // I/O channels, SyncManagers disabled
  // --------------------------------------------------------------------------
  reg  [63:0] system_time = 64'd0;
  wire [15:0] ch_out;
  wire        io_req, io_we;
  wire [15:0] io_addr;
  wire [3:0]  io_be;
  wire [31:0] io_wdata;
  reg         io_ack = 1'b0;
  sm_cfg_t    sm_cfg [NUM_SM];

  initial for (int s = 0; s < NUM_SM; s++) sm_cfg[s] = '0;

  always @(posedge clk_core) system_time <= system_time + 64'd10;

  io_engine channels (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ch_a_pin       (16'h0000),
    .ch_b_pin       (16'h0000),
    .ch_z_pin       (16'h0000),
    .ch_out_pin     (ch_out),
    .system_time    (system_time),
    .sync0_pulse    (1'b0),
    .sync0_active   (1'b0),
    .frame_start    (1'b0),
    .sm_cfg         (sm_cfg),
    .sm_pdi_events  ({NUM_SM{1'b0}}),
    .outputs_enable (1'b0),
    .pb_req         (io_req),
    .pb_we          (io_we),
    .pb_addr        (io_addr),
    .pb_be          (io_be),
    .pb_wdata       (io_wdata),
    .pb_ack         (io_ack),
    .pb_rdata       (32'h0),
    .pb_refused     (4'h0),
    .pb_perr        (4'h0)
  );

  always @(posedge clk_core) io_ack <= io_req && !io_ack;

  // --------------------------------------------------------------------------
  // CPU with its firmware
  // --------------------------------------------------------------------------
  // Port B answers every access two cycles later with zero data, so the
  // firmware keeps running. The image comes with +firmware, because Icarus
  // cannot pass a string parameter on to the typed FW_HEX.
  wire        cpu_req, cpu_we, cpu_in_reset;
  wire [15:0] cpu_addr;
  wire [3:0]  cpu_be;
  wire [31:0] cpu_wdata;
  reg         cpu_ack  = 1'b0;
  reg         cpu_wait = 1'b0;

  cpu_subsystem #(
    .FW_PROTECT_END (PROTECT_END)
  ) cpu (
    .clk_cpu      (clk_cpu),
    .rst_cpu_n    (rst_cpu_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pb_req       (cpu_req),
    .pb_we        (cpu_we),
    .pb_addr      (cpu_addr),
    .pb_be        (cpu_be),
    .pb_wdata     (cpu_wdata),
    .pb_ack       (cpu_ack),
    .pb_rdata     (32'h0),
    .pb_refused   (4'h0),
    .pb_perr      (4'h0),
    .al_irq       (1'b0),
    .cpu_in_reset (cpu_in_reset)
  );

  always @(posedge clk_core) begin
    cpu_ack  <= cpu_wait && !cpu_ack;
    cpu_wait <= cpu_req && !cpu_ack && !cpu_wait;
  end

  // --------------------------------------------------------------------------
  // Register side units
  // --------------------------------------------------------------------------
  wire wd_running, wd_running_next, wd_expired, wd_expired_next, wd_expire;
  wire led_run, led_err;
  wire mdio_busy, mdio_done, mdio_read_error, mdc, mdio_oe, mdio_out;
  wire [15:0] mdio_read_data;

  esc_regs_watchdog watchdog (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .divider      (16'd9),
    .time_ticks   (16'd20),
    .restart      (1'b0),
    .running      (wd_running),
    .running_next (wd_running_next),
    .expired      (wd_expired),
    .expired_next (wd_expired_next),
    .expire       (wd_expire)
  );

  esc_regs_leds leds (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .al_status  (5'h01),
    .led_run    (led_run),
    .led_err    (led_err)
  );

  mdio_master mdio (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .start            (1'b0),
    .write            (1'b0),
    .phy_address      (5'd0),
    .register_address (5'd0),
    .write_data       (16'h0),
    .busy             (mdio_busy),
    .done             (mdio_done),
    .read_error       (mdio_read_error),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_oe          (mdio_oe),
    .mdio_out         (mdio_out),
    .mdio_in          (1'b1)
  );

  // One monitor sees a running PHY clock, the other a clock that never starts
  wire phy_running, phy_stopped;

  mii_clock_monitor monitor_running (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .phy_clk    (phy_clk),
    .running    (phy_running)
  );

  mii_clock_monitor monitor_stopped (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .phy_clk    (1'b0),
    .running    (phy_stopped)
  );

  // --------------------------------------------------------------------------
  // Frame path units, inputs idle
  // --------------------------------------------------------------------------
  // The ring sees idle streams with every port down, the SII master and the
  // SyncManager and FMMU units are never started, and one MII receive path
  // runs on the free PHY clock with its pins idle.
  nibble_t              idle_rx [NUM_PORTS];
  logic [1:0]           idle_phase [NUM_PORTS];
  nibble_t              ring_tx [NUM_PORTS];
  logic [1:0]           ring_read_phase [NUM_PORTS];
  nibble_t              ring_epu_in;
  wire [NUM_PORTS-1:0]  ring_port_open;
  wire                  ring_port0_open;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      idle_rx[p]    = NIBBLE_IDLE;
      idle_phase[p] = 2'd0;
    end
  end

  port_ring ring (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx            (idle_rx),
    .rx_read_phase (ring_read_phase),
    .tx            (ring_tx),
    .tx_load_phase (idle_phase),
    .tx_ready      ({NUM_PORTS{1'b1}}),
    .tx_busy       ({NUM_PORTS{1'b0}}),
    .port_up       ({NUM_PORTS{1'b0}}),
    .rx_sof        ({NUM_PORTS{1'b0}}),
    .rx_fcs_bad    ({NUM_PORTS{1'b0}}),
    .loop_ctrl     (8'h00),
    .loop_ctrl_write (1'b0),
    .port_open     (ring_port_open),
    .epu_in        (ring_epu_in),
    .epu_out       (NIBBLE_IDLE),
    .port0_open    (ring_port0_open)
  );

  reg  [1:0] core_phase = 2'd0;
  wire       rx_running, rx_sof, rx_sof_early;
  wire       rx_crc_err, rx_fwd_err, rx_err, rx_underrun, rx_fcs_bad;
  nibble_t   rx_nibble;

  always @(posedge clk_core) core_phase <= core_phase + 2'd1;

  mii_rx receive (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk        (phy_clk),
    .rx_dv         (1'b0),
    .rx_er         (1'b0),
    .rxd           (4'h0),
    .path_enable   (rst_core_n),
    .accept        (1'b1),
    .path_running  (rx_running),
    .core_phase    (core_phase),
    .rx_read_phase (2'd0),
    .rx_out        (rx_nibble),
    .rx_sof        (rx_sof),
    .rx_sof_early  (rx_sof_early),
    .ev_crc_err    (rx_crc_err),
    .ev_fwd_err    (rx_fwd_err),
    .ev_rx_err     (rx_err),
    .ev_underrun   (rx_underrun),
    .fcs_bad       (rx_fcs_bad)
  );

  wire        sii_busy, sii_done, sii_error, sii_scl_oe, sii_sda_oe;
  wire [63:0] sii_read_data;

  eeprom_master sii (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .start        (1'b0),
    .write        (1'b0),
    .byte_address (16'h0000),
    .write_data   (16'h0000),
    .busy         (sii_busy),
    .done         (sii_done),
    .done_error   (sii_error),
    .read_data    (sii_read_data),
    .scl_oe       (sii_scl_oe),
    .sda_oe       (sii_sda_oe),
    .sda_in       (1'b1)
  );

  wire        sm_fs_inside, sm_fs_allow, sm_pb_inside, sm_pb_allow;
  wire        sm_pdi_event, sm_ecat_event;
  wire [15:0] sm_fs_delta, sm_pb_delta;
  wire [3:0]  sm_range_lanes, sm_visible_lanes;
  wire [7:0]  sm_status;

  sm_unit syncmanager (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .cfg              (sm_cfg[0]),
    .fs_valid         (1'b0),
    .fs_addr          (16'h0000),
    .fs_write         (1'b0),
    .fs_inside        (sm_fs_inside),
    .fs_lead          (1'b0),
    .fs_select        (1'b0),
    .fs_allow         (sm_fs_allow),
    .fs_delta         (sm_fs_delta),
    .frame_end_good   (1'b0),
    .frame_end_bad    (1'b0),
    .pb_valid         (1'b0),
    .pb_word          (14'h0000),
    .pb_byte          (2'd0),
    .pb_be            (4'h0),
    .pb_write         (1'b0),
    .pb_inside        (sm_pb_inside),
    .pb_lead          (1'b0),
    .pb_select        (1'b0),
    .pb_allow         (sm_pb_allow),
    .pb_range_lanes   (sm_range_lanes),
    .pb_visible_lanes (sm_visible_lanes),
    .pb_delta         (sm_pb_delta),
    .pb_gnt           (1'b0),
    .status           (sm_status),
    .pdi_event        (sm_pdi_event),
    .ecat_event       (sm_ecat_event)
  );

  fmmu_cfg_t                       fmmu_cfg [NUM_FMMU];
  wire                             fmmu_step, fmmu_overflow;
  wire [11:0]                      fmmu_index;
  wire [PHYS_PER_LOG-1:0]          fmmu_valid, fmmu_read, fmmu_write;
  wire [PHYS_PER_LOG-1:0][15:0]    fmmu_addr;
  wire [PHYS_PER_LOG-1:0][7:0]     fmmu_read_en, fmmu_write_en;
  wire [PHYS_PER_LOG-1:0][23:0]    fmmu_read_sel, fmmu_write_sel;
  wire [PHYS_PER_LOG-1:0][31:0]    fmmu_read_rank;

  initial for (int n = 0; n < NUM_FMMU; n++) fmmu_cfg[n] = '0;

  fmmu_bank fmmus (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fmmu_cfg      (fmmu_cfg),
    .dg_start      (1'b0),
    .dg_addr       (32'h0),
    .dg_read       (1'b0),
    .dg_write      (1'b0),
    .step          (1'b0),
    .step_index    (12'h000),
    .rsp_step      (fmmu_step),
    .rsp_index     (fmmu_index),
    .rsp_valid     (fmmu_valid),
    .rsp_addr      (fmmu_addr),
    .rsp_read      (fmmu_read),
    .rsp_write     (fmmu_write),
    .rsp_read_en   (fmmu_read_en),
    .rsp_read_sel  (fmmu_read_sel),
    .rsp_read_rank (fmmu_read_rank),
    .rsp_write_en  (fmmu_write_en),
    .rsp_write_sel (fmmu_write_sel),
    .rsp_overflow  (fmmu_overflow)
  );

  // Port B multiplexer with both clients and every target idle
  wire [1:0]       mux_ack;
  wire [1:0][31:0] mux_rdata;
  wire [1:0][3:0]  mux_refused, mux_perr;
  wire             mux_b_req, mux_b_we, mux_chk_valid, mux_chk_write, mux_gnt;
  wire [13:0]      mux_b_word;
  wire [3:0]       mux_b_be, mux_chk_be, mux_regs_be, mux_dc_be;
  wire [31:0]      mux_b_wdata, mux_regs_wdata, mux_dc_wdata;
  wire [15:0]      mux_chk_addr;
  wire             mux_regs_req, mux_regs_we, mux_dc_req, mux_dc_we;
  wire [11:2]      mux_regs_addr, mux_dc_addr;

  pb_mux port_b (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .client_req     (2'b00),
    .client_we      (2'b00),
    .client_addr    ({2{16'h0000}}),
    .client_be      ({2{4'h0}}),
    .client_wdata   ({2{32'h0}}),
    .client_ack     (mux_ack),
    .client_rdata   (mux_rdata),
    .client_refused (mux_refused),
    .client_perr    (mux_perr),
    .b_req          (mux_b_req),
    .b_we           (mux_b_we),
    .b_word         (mux_b_word),
    .b_be           (mux_b_be),
    .b_wdata        (mux_b_wdata),
    .b_gnt          (1'b0),
    .b_rvalid       (1'b0),
    .b_rdata        (32'h0),
    .b_perr         (4'h0),
    .pb_chk_valid   (mux_chk_valid),
    .pb_chk_addr    (mux_chk_addr),
    .pb_chk_be      (mux_chk_be),
    .pb_chk_write   (mux_chk_write),
    .pb_res_hit     (1'b0),
    .pb_res_lanes   (4'h0),
    .pb_res_allow   (4'h0),
    .pb_res_addr    (16'h0000),
    .pb_gnt         (mux_gnt),
    .regs_req       (mux_regs_req),
    .regs_we        (mux_regs_we),
    .regs_addr      (mux_regs_addr),
    .regs_be        (mux_regs_be),
    .regs_wdata     (mux_regs_wdata),
    .regs_ack       (1'b0),
    .regs_hit       (1'b0),
    .regs_rdata     (32'h0),
    .dc_req         (mux_dc_req),
    .dc_we          (mux_dc_we),
    .dc_addr        (mux_dc_addr),
    .dc_be          (mux_dc_be),
    .dc_wdata       (mux_dc_wdata),
    .dc_ack         (1'b0),
    .dc_hit         (1'b0),
    .dc_rdata       (32'h0)
  );

  // --------------------------------------------------------------------------
  // Bad case for the self-test
  // --------------------------------------------------------------------------
`ifdef XCHECK_BAD_CASE
  wire bad_valid;

  xcheck_unreset bad_case (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .valid      (bad_valid)
  );
`endif

  // --------------------------------------------------------------------------
  // Checked signals
  // --------------------------------------------------------------------------
  // Each group is checked on every falling clk_core edge once its domain is
  // out of reset. The first sample is the falling edge after the release.
  localparam integer GROUPS = 38;
  localparam integer BAD    = GROUPS - 1;

  reg [GROUPS-1:0] seen_unknown = '0;
  reg [GROUPS-1:0] sampled      = '0;
  string           group_name [GROUPS];

  initial begin
    group_name[0]  = "clock_reset.rst_cpu_n";
    group_name[1]  = "clock_reset.por_done";
    group_name[2]  = "pmem.a_rvalid";
    group_name[3]  = "pmem.b_gnt";
    group_name[4]  = "pmem.b_rvalid";
    group_name[5]  = "io_engine.ch_out_pin";
    group_name[6]  = "io_engine.pb_req";
    group_name[7]  = "io_engine.pb_we";
    group_name[8]  = "cpu_subsystem.pb_req";
    group_name[9]  = "cpu_subsystem.pb_we";
    group_name[10] = "cpu_subsystem.cpu_in_reset";
    group_name[11] = "esc_regs_watchdog.running";
    group_name[12] = "esc_regs_watchdog.expire";
    group_name[13] = "esc_regs_leds.led_run";
    group_name[14] = "esc_regs_leds.led_err";
    group_name[15] = "mdio_master.busy";
    group_name[16] = "mdio_master.done";
    group_name[17] = "mdio_master.mdc";
    group_name[18] = "mdio_master.mdio_oe";
    group_name[19] = "mii_clock_monitor.running";
    group_name[20] = "port_ring.port_open";
    group_name[21] = "port_ring.tx";
    group_name[22] = "port_ring.epu_in";
    group_name[23] = "port_ring.rx_read_phase";
    group_name[24] = "mii_rx.path_running";
    group_name[25] = "mii_rx.rx_out";
    group_name[26] = "mii_rx.events";
    group_name[27] = "eeprom_master.busy";
    group_name[28] = "eeprom_master.scl_oe";
    group_name[29] = "eeprom_master.sda_oe";
    group_name[30] = "sm_unit.events";
    group_name[31] = "sm_unit.status";
    group_name[32] = "fmmu_bank.rsp_step";
    group_name[33] = "fmmu_bank.rsp_valid while rsp_step";
    group_name[34] = "pb_mux.client_ack";
    group_name[35] = "pb_mux.requests";
    group_name[36] = "pb_mux.pb_gnt";
    group_name[BAD] = "xcheck_unreset.valid";
  end

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic sample(input integer index, input logic [63:0] value);
    sampled[index] = 1'b1;
    if (unknown(value) && !seen_unknown[index]) begin
      seen_unknown[index] = 1'b1;
      $display("FAIL %s: unknown value %b at %0t ps", group_name[index], value[15:0], $time);
    end
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      sample(1,  {63'd0, por_done});
      sample(2,  {63'd0, a_rvalid});
      sample(3,  {63'd0, b_gnt});
      sample(4,  {63'd0, b_rvalid});
      sample(5,  {48'd0, ch_out});
      sample(6,  {63'd0, io_req});
      sample(7,  {63'd0, io_req ? io_we : 1'b0});
      sample(10, {63'd0, cpu_in_reset});
      sample(11, {63'd0, wd_running});
      sample(12, {63'd0, wd_expire});
      sample(13, {63'd0, led_run});
      sample(14, {63'd0, led_err});
      sample(15, {63'd0, mdio_busy});
      sample(16, {63'd0, mdio_done});
      sample(17, {63'd0, mdc});
      sample(18, {63'd0, mdio_oe});
      sample(19, {62'd0, phy_running, phy_stopped});
      sample(20, {59'd0, ring_port_open, ring_port0_open});
      sample(21, {36'd0, ring_tx[0], ring_tx[1], ring_tx[2], ring_tx[3]});
      sample(22, {57'd0, ring_epu_in});
      sample(23, {56'd0, ring_read_phase[0], ring_read_phase[1], ring_read_phase[2],
                  ring_read_phase[3]});
      sample(24, {63'd0, rx_running});
      sample(25, {57'd0, rx_nibble});
      sample(26, {57'd0, rx_sof, rx_sof_early, rx_crc_err, rx_fwd_err, rx_err, rx_underrun, rx_fcs_bad});
      sample(27, {61'd0, sii_busy, sii_done, sii_error});
      sample(28, {63'd0, sii_scl_oe});
      sample(29, {63'd0, sii_sda_oe});
      sample(30, {58'd0, sm_fs_inside, sm_fs_allow, sm_pb_inside, sm_pb_allow, sm_pdi_event,
                  sm_ecat_event});
      sample(31, {56'd0, sm_status});
      sample(32, {63'd0, fmmu_step});
      sample(33, {59'd0, fmmu_step ? {fmmu_valid, fmmu_overflow} : 5'd0});
      sample(34, {62'd0, mux_ack});
      sample(35, {60'd0, mux_b_req, mux_regs_req, mux_dc_req, mux_chk_valid});
      sample(36, {63'd0, mux_gnt});
`ifdef XCHECK_BAD_CASE
      sample(BAD, {63'd0, bad_valid});
`endif
    end
    if (rst_core_n === 1'b1 && rst_cpu_n !== 1'b0) begin
      sample(0,  {63'd0, rst_cpu_n});
      sample(8,  {63'd0, cpu_req});
      sample(9,  {63'd0, cpu_req ? cpu_we : 1'b0});
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  integer passed       = 0;
  integer failed       = 0;
  integer start_x      = 0;
  integer cpu_accesses = 0;
  integer io_accesses  = 0;
  integer fetches      = 0;
  integer highest_word = 0;

  always @(posedge clk_cpu) begin
    if (cpu.core.fetch_enable === 1'b1) begin
      fetches = fetches + 1;
      if (cpu.core.fetch_word > highest_word) highest_word = cpu.core.fetch_word;
    end
  end

  always @(posedge clk_core) begin
    if (cpu_ack === 1'b1 && cpu_accesses == 0) $display("first CPU port B access at %0t ps", $time);
    if (cpu_ack === 1'b1) cpu_accesses = cpu_accesses + 1;
    if (io_ack === 1'b1)  io_accesses  = io_accesses + 1;
  end

  // The run must start from unknown state, or it shows nothing
  initial begin
    #1;
    start_x = unknown({63'd0, a_rvalid}) + unknown({63'd0, b_gnt}) + unknown({48'd0, ch_out})
            + unknown({63'd0, cpu_req}) + unknown({63'd0, led_run}) + unknown({63'd0, mdc})
            + unknown({63'd0, rst_core_n}) + unknown({63'd0, rst_cpu_n});
    $display("unknown at 1 ps: %0d of 8 signals", start_x);
  end

  integer run_us = 100;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    #(run_us * 1000000);
    $display("CPU fetches %0d, highest address 0x%05x", fetches, highest_word * 4);
    $display("port B accesses acknowledged: CPU %0d, io_engine %0d", cpu_accesses, io_accesses);
    if (cpu_accesses == 0) begin
      $display("FAIL the firmware made no port B access");
      failed = failed + 1;
    end
    if (start_x == 0) begin
      $display("FAIL no signal was unknown at the start");
      failed = failed + 1;
    end
    if (rst_core_n !== 1'b1 || rst_cpu_n !== 1'b1) begin
      $display("FAIL reset never ended: rst_core_n %b, rst_cpu_n %b", rst_core_n, rst_cpu_n);
      failed = failed + 1;
    end
    if (phy_running !== 1'b1 || phy_stopped !== 1'b0) begin
      $display("FAIL clock monitors: running %b with a clock, %b without", phy_running, phy_stopped);
      failed = failed + 1;
    end
    for (int i = 0; i < GROUPS; i++) begin
`ifndef XCHECK_BAD_CASE
      if (i == BAD) continue;
`endif
      if (!sampled[i]) begin
        $display("FAIL %s: never sampled", group_name[i]);
        failed = failed + 1;
      end else if (seen_unknown[i]) begin
        failed = failed + 1;
      end else begin
        $display("PASS %s", group_name[i]);
        passed = passed + 1;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
