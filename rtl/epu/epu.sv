// ============================================================================
// epu.sv
// Frame processing unit
// ============================================================================

module epu
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Streams
  input  nibble_t           in,
  output nibble_t           out,

  // Configuration
  input  logic [15:0]       station_addr,
  input  fmmu_cfg_t         fmmu_cfg [NUM_FMMU],
  input  logic [15:0]       irq_word,
  input  logic [15:0]       quiet_time,
  input  logic              fwd_rule,        // DL control bit 0, destroy non-EtherCAT frames
  input  logic              port0_open,

  // Port A
  output logic              a_req,
  output logic              a_we,
  output logic [15:0]       a_addr,
  output logic [7:0]        a_wdata,
  input  logic              a_rvalid,
  input  logic [7:0]        a_rdata,
  input  logic              a_perr,
  output logic [3:0]        rmw_lock_valid,
  output logic [3:0][13:0]  rmw_lock_word,

  // Registers
  output logic              reg_rd_req,
  output logic [11:0]       reg_rd_addr,
  input  logic              reg_rd_hit,
  input  logic [7:0]        reg_rdata,
  output logic              reg_wr_en,
  output logic [11:0]       reg_wr_addr,
  output logic [7:0]        reg_wr_data,

  // SyncManager check
  output logic              fs_chk_valid,
  output logic [15:0]       fs_chk_addr,
  output logic              fs_chk_write,
  input  logic              fs_res_hit,
  input  logic              fs_res_allow,
  input  logic [15:0]       fs_res_addr,

  // Frame end
  output logic              frame_end_good,
  output logic              frame_end_bad,

  // Events
  output logic              ev_epu_err
);

endmodule
