// ============================================================================
// floe_esc_pkg.sv
// Shared types, sizes and register offsets
// ============================================================================

package floe_esc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_PORTS    = 4;
  localparam int NUM_FMMU     = 16;
  localparam int NUM_SM       = 16;
  localparam int NUM_CHANNELS = 16;
  localparam int PMEM_BYTES   = 65536;
  localparam int PMEM_LANES   = 4;
  localparam int PMEM_BANKS   = 8;
  localparam int PMEM_DEPTH   = 2048;
  localparam int PHYS_PER_LOG = 4;       // physical bytes served per logical byte
  localparam int RMW_LOCKS    = 8;       // read-modify-write lock entries, epu to pmem

  // --------------------------------------------------------------------------
  // Fixed latencies in clk_core cycles
  // --------------------------------------------------------------------------
  localparam int PORTA_LATENCY = 5;      // request to read data, writes follow the same path
  localparam int EPU_LATENCY   = 12;     // input strobe to output strobe of the same nibble
  localparam int RING_LATENCY  = 2;      // ring switch and TX pipeline to holding register
  localparam int SLOT_CYCLES   = 4;      // core cycles per nibble
  localparam int RX_START      = 5;      // first nibble at the core to elastic buffer read start

  // --------------------------------------------------------------------------
  // Nibble stream on the slot grid
  // --------------------------------------------------------------------------
  // stb marks the one cycle of a slot that carries a nibble. dv is high for
  // every nibble of a frame, preamble and SFD included. cut asks the
  // transmitter to end the frame now with an inverted FCS.
  typedef struct packed {
    logic       stb;
    logic       dv;
    logic       cut;
    logic [3:0] data;
  } nibble_t;

  localparam nibble_t NIBBLE_IDLE = 7'b0;

  // --------------------------------------------------------------------------
  // FMMU configuration, 0x0600 + 16*n
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] log_start;      // +0x0
    logic [15:0] length;         // +0x4, bytes
    logic [2:0]  log_start_bit;  // +0x6
    logic [2:0]  log_stop_bit;   // +0x7
    logic [15:0] phys_start;     // +0x8
    logic [2:0]  phys_start_bit; // +0xA
    logic        type_read;      // +0xB bit 0
    logic        type_write;     // +0xB bit 1
    logic        active;         // +0xC bit 0
  } fmmu_cfg_t;

  // --------------------------------------------------------------------------
  // SyncManager configuration, 0x0800 + 8*n
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] phys_start;     // +0x0
    logic [15:0] length;         // +0x2
    logic [1:0]  mode;           // +0x4 bits 1:0, 2'b00 three-buffer, 2'b10 mailbox
    logic [1:0]  direction;      // +0x4 bits 3:2, 2'b00 master reads, 2'b01 master writes
    logic        irq_ecat;       // +0x4 bit 4
    logic        irq_pdi;        // +0x4 bit 5
    logic        wdog_enable;    // +0x4 bit 6
    logic        enable;         // +0x6 bit 0
    logic        repeat_req;     // +0x6 bit 1
    logic        pdi_deactivate; // +0x7 bit 0
    logic        repeat_ack;     // +0x7 bit 1
  } sm_cfg_t;

  localparam logic [1:0] SM_MODE_BUFFERED = 2'b00;
  localparam logic [1:0] SM_MODE_MAILBOX  = 2'b10;
  localparam logic [1:0] SM_DIR_READ      = 2'b00;  // master reads, PDI writes
  localparam logic [1:0] SM_DIR_WRITE     = 2'b01;  // master writes, PDI reads

  // --------------------------------------------------------------------------
  // EtherCAT commands
  // --------------------------------------------------------------------------
  typedef enum logic [7:0] {
    CMD_NOP  = 8'd0,
    CMD_APRD = 8'd1,
    CMD_APWR = 8'd2,
    CMD_APRW = 8'd3,
    CMD_FPRD = 8'd4,
    CMD_FPWR = 8'd5,
    CMD_FPRW = 8'd6,
    CMD_BRD  = 8'd7,
    CMD_BWR  = 8'd8,
    CMD_BRW  = 8'd9,
    CMD_LRD  = 8'd10,
    CMD_LWR  = 8'd11,
    CMD_LRW  = 8'd12,
    CMD_ARMW = 8'd13,
    CMD_FRMW = 8'd14
  } ecat_cmd_e;

  localparam logic [15:0] ETHERTYPE_ECAT = 16'h88A4;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;

  // --------------------------------------------------------------------------
  // Register window
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_WINDOW_END = 16'h0FFF;
  localparam logic [15:0] USER_RAM_START = 16'h0F80;

  localparam logic [15:0] REG_TYPE          = 16'h0000;
  localparam logic [15:0] REG_STATION_ADDR  = 16'h0010;
  localparam logic [15:0] REG_STATION_ALIAS = 16'h0012;
  localparam logic [15:0] REG_PDI_RESET     = 16'h0041;
  localparam logic [15:0] REG_DL_CONTROL    = 16'h0100;
  localparam logic [15:0] REG_DL_STATUS     = 16'h0110;
  localparam logic [15:0] REG_AL_CONTROL    = 16'h0120;
  localparam logic [15:0] REG_AL_STATUS     = 16'h0130;
  localparam logic [15:0] REG_AL_CODE       = 16'h0134;
  localparam logic [15:0] REG_ECAT_EVT_MASK = 16'h0200;
  localparam logic [15:0] REG_AL_EVT_MASK   = 16'h0204;
  localparam logic [15:0] REG_ECAT_EVT_REQ  = 16'h0210;
  localparam logic [15:0] REG_AL_EVT_REQ    = 16'h0220;
  localparam logic [15:0] REG_RX_ERR_CNT    = 16'h0300;
  localparam logic [15:0] REG_FWD_ERR_CNT   = 16'h0308;
  localparam logic [15:0] REG_EPU_ERR_CNT   = 16'h030C;
  localparam logic [15:0] REG_PDI_ERR_CNT   = 16'h030D;
  localparam logic [15:0] REG_LOST_LINK_CNT = 16'h0310;
  localparam logic [15:0] REG_WDOG_DIVIDER  = 16'h0400;
  localparam logic [15:0] REG_WDOG_PDI      = 16'h0410;
  localparam logic [15:0] REG_WDOG_PD       = 16'h0420;
  localparam logic [15:0] REG_WDOG_STATUS   = 16'h0440;
  localparam logic [15:0] REG_WDOG_CNT_PD   = 16'h0442;
  localparam logic [15:0] REG_WDOG_CNT_PDI  = 16'h0443;
  localparam logic [15:0] REG_SII           = 16'h0500;
  localparam logic [15:0] REG_MII_MGMT      = 16'h0510;
  localparam logic [15:0] REG_FMMU_BASE     = 16'h0600;
  localparam logic [15:0] REG_SM_BASE       = 16'h0800;
  localparam logic [15:0] REG_DC_BASE       = 16'h0900;
  localparam logic [15:0] REG_ESC_QUIET     = 16'h0E00;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc32_nibble(input logic [31:0] crc, input logic [3:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 4; i++) begin
      if (c[0] ^ data[i]) c = (c >> 1) ^ 32'hEDB88320;
      else                c = c >> 1;
    end
    return c;
  endfunction

  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;  // register value after a good FCS

endpackage
