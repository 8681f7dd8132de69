// ============================================================================
// esc_regs.sv
// ESC registers, AL control, events, counters and watchdogs
// ============================================================================

module esc_regs
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Frame side
  input  logic              reg_rd_req,
  input  logic [11:0]       reg_rd_addr,
  output logic              reg_rd_hit,
  output logic [7:0]        reg_rdata,
  input  logic              reg_wr_en,
  input  logic [11:0]       reg_wr_addr,
  input  logic [7:0]        reg_wr_data,
  input  logic              frame_end_good,
  input  logic              frame_end_bad,

  // PDI side, 32-bit, acknowledged two cycles after the request
  input  logic              pdi_req,
  input  logic              pdi_we,
  input  logic [11:2]       pdi_addr,
  input  logic [3:0]        pdi_be,
  input  logic [31:0]       pdi_wdata,
  output logic              pdi_ack,
  output logic              pdi_hit,
  output logic [31:0]       pdi_rdata,

  // Configuration out
  output logic [15:0]       station_addr,
  output logic [31:0]       dl_control,
  output logic              loop_ctrl_write,   // with the committed 0x0101
  output logic [15:0]       al_control,
  output logic [15:0]       quiet_time,
  output fmmu_cfg_t         fmmu_cfg [NUM_FMMU],
  output sm_cfg_t           sm_cfg [NUM_SM],
  output logic [15:0]       irq_word,
  output logic              cpu_reset_req,

  // Status in
  input  logic [NUM_PORTS-1:0] link_up,
  input  logic [NUM_PORTS-1:0] port_up,
  input  logic [NUM_PORTS-1:0] port_open,
  input  logic [7:0]        sm_status [NUM_SM],
  input  logic [NUM_SM-1:0] sm_pdi_events,
  input  logic [NUM_SM-1:0] sm_ecat_events,

  // Counter events, one-cycle pulses
  input  logic [NUM_PORTS-1:0] ev_crc_err,
  input  logic [NUM_PORTS-1:0] ev_rx_err,
  input  logic [NUM_PORTS-1:0] ev_fwd_err,
  input  logic [NUM_PORTS-1:0] ev_lost_link,
  input  logic              ev_epu_err,
  input  logic              ev_pdi_err,

  // Distributed clock events, levels
  input  logic              latch_event,
  input  logic              sync0_event,
  input  logic              sync1_event,

  // CPU domain and outputs
  input  logic              cpu_in_reset,
  input  logic              pdi_access,      // pulse, a PDI bridge access ended, refused or not
  output logic              outputs_enable,
  output logic              al_irq,

  // Watchdog and LEDs
  input  logic              pd_write_done,   // process data written in a good frame
  output logic              wdog_pd_expired,
  output logic              led_run,
  output logic              led_err,

  // SII EEPROM, open drain, an oe of 1 pulls the line low
  output logic              eeprom_scl_oe,
  output logic              eeprom_sda_oe,
  input  logic              eeprom_sda_in,

  // MII management
  output logic              mdc,
  output logic              mdio_oe,
  output logic              mdio_out,
  input  logic              mdio_in
);

  localparam int FMMU_BYTES = 16;   // reserved bytes +0xD to +0xF included
  localparam int SM_BYTES   = 8;

  // ==========================================================================
  // Frame write staging
  // ==========================================================================

  // Frame-writable bytes outside the FMMU and SyncManager blocks, one staging
  // slot each. Slot i holds the address in bits 12*i +: 12.
  localparam int MISC_SLOTS = 41;
  localparam logic [12*MISC_SLOTS-1:0] MISC_ADDRESS = {
    12'hE01, 12'hE00,
    12'h516, 12'h515, 12'h514, 12'h513, 12'h512, 12'h511, 12'h510,
    12'h50F, 12'h50E, 12'h50D, 12'h50C, 12'h50B, 12'h50A, 12'h509, 12'h508,
    12'h507, 12'h506, 12'h505, 12'h504, 12'h503, 12'h502, 12'h500,
    12'h421, 12'h420, 12'h411, 12'h410, 12'h401, 12'h400,
    12'h201, 12'h200, 12'h121, 12'h120,
    12'h103, 12'h102, 12'h101, 12'h100,
    12'h041, 12'h011, 12'h010
  };

  function automatic int slot(input logic [11:0] address);
    for (int i = 0; i < MISC_SLOTS; i++) begin
      if (MISC_ADDRESS[12*i +: 12] == address) return i;
    end
    return 0;
  endfunction

  logic                     frame_end;
  logic                     commit;
  logic [PORTA_LATENCY-2:0] read_valid;
  logic [11:0]              read_addr [1:3];
  logic [MISC_SLOTS-1:0]    misc_staged;
  logic [7:0]               misc_stage [MISC_SLOTS];

  assign frame_end = frame_end_good || frame_end_bad;
  assign commit    = frame_end_good;

  // Frame write entry
  // The frame write is registered before any decode, so it reaches its
  // staging register one cycle after reg_wr_en. Each group of consumers has
  // its own copy, and the keep stops synthesis from merging the copies here
  // and with those of dc_unit. The reads are not delayed.
  //
  // The delay cannot move a write across a frame end. epu issues the write
  // of a data byte in the slot of the byte after it, so the last register
  // write of a frame is followed by at least the rest of the working counter
  // and the FCS (40 cycles) before the end marker enters epu, and by
  // EPU_LATENCY more cycles before frame_end_good or frame_end_bad. A frame
  // that ends early has its last write within eight cycles of the marker.
  localparam int WRITE_MISC      = 0;   // misc slots and counter groups
  localparam int WRITE_FMMU_LOW  = 1;   // FMMU 0 to 7
  localparam int WRITE_FMMU_HIGH = 2;   // FMMU 8 to 15
  localparam int WRITE_SM        = 3;
  localparam int WRITE_COPIES    = 4;

  logic [WRITE_COPIES-1:0]       frame_entry_en;
  logic [WRITE_COPIES-1:0][11:0] frame_entry_addr;
  logic [WRITE_COPIES-1:0][7:0]  frame_entry_data;

  for (genvar copy = 0; copy < WRITE_COPIES; copy++) begin : g_frame_entry
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) frame_entry_en[copy] <= 1'b0;
      else             frame_entry_en[copy] <= reg_wr_en;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      frame_entry_addr[copy] <= reg_wr_addr;
      frame_entry_data[copy] <= reg_wr_data;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core) begin
    if (frame_end && frame_entry_en != '0)
      $error("esc_regs: frame write in its entry register at a frame end");
  end
`endif

  // Misc slots
  for (genvar i = 0; i < MISC_SLOTS; i++) begin : g_misc_stage
    logic write;
    assign write = frame_entry_en[WRITE_MISC] && frame_entry_addr[WRITE_MISC] == MISC_ADDRESS[12*i +: 12];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n)    misc_staged[i] <= 1'b0;
      else if (write)     misc_staged[i] <= 1'b1;
      else if (frame_end) misc_staged[i] <= 1'b0;
    end

    always_ff @(posedge clk_core) begin
      if (write) misc_stage[i] <= frame_entry_data[WRITE_MISC];
    end
  end

  // The commit uses the staged state from before its cycle, so a write
  // decoded in a frame-end cycle would count for the next frame.
  function automatic logic commits(input logic [11:0] address);
    return commit && misc_staged[slot(address)];
  endfunction

  function automatic logic [7:0] staged(input logic [11:0] address);
    return misc_stage[slot(address)];
  endfunction

  // FMMU and SyncManager blocks
  logic [7:0] fmmu_stage [NUM_FMMU][FMMU_BYTES];
  logic       fmmu_staged [NUM_FMMU][FMMU_BYTES];
  logic [7:0] sm_stage [NUM_SM][SM_BYTES];
  logic       sm_staged [NUM_SM][SM_BYTES];

  for (genvar n = 0; n < NUM_FMMU; n++) begin : g_fmmu_stage
    localparam int COPY = n < NUM_FMMU / 2 ? WRITE_FMMU_LOW : WRITE_FMMU_HIGH;

    for (genvar b = 0; b < FMMU_BYTES; b++) begin : g_byte
      logic write;
      assign write = frame_entry_en[COPY] && frame_entry_addr[COPY] == 12'(32'h600 + 16*n + b);

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)    fmmu_staged[n][b] <= 1'b0;
        else if (write)     fmmu_staged[n][b] <= 1'b1;
        else if (frame_end) fmmu_staged[n][b] <= 1'b0;
      end

      always_ff @(posedge clk_core) begin
        if (write) fmmu_stage[n][b] <= frame_entry_data[COPY];
      end
    end
  end

  // Status (+5) and PDI control (+7) are never staged
  for (genvar n = 0; n < NUM_SM; n++) begin : g_sm_stage
    for (genvar b = 0; b < SM_BYTES; b++) begin : g_byte
      logic write;
      assign write = b != 5 && b != 7 && frame_entry_en[WRITE_SM]
                  && frame_entry_addr[WRITE_SM] == 12'(32'h800 + 8*n + b);

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)    sm_staged[n][b] <= 1'b0;
        else if (write)     sm_staged[n][b] <= 1'b1;
        else if (frame_end) sm_staged[n][b] <= 1'b0;
      end

      always_ff @(posedge clk_core) begin
        if (write) sm_stage[n][b] <= frame_entry_data[WRITE_SM];
      end
    end
  end

  // Counter group clears
  localparam int GROUP_RX       = 0;   // 0x0300 to 0x030B
  localparam int GROUP_EPU      = 1;   // 0x030C
  localparam int GROUP_PDI      = 2;   // 0x030D
  localparam int GROUP_LOST     = 3;   // 0x0310 to 0x0313
  localparam int GROUP_WDOG_PD  = 4;   // 0x0442
  localparam int GROUP_WDOG_PDI = 5;   // 0x0443

  logic [5:0] flag_set;
  logic [5:0] flag_staged;

  logic [11:0] flag_addr;

  assign flag_addr = frame_entry_addr[WRITE_MISC];

  always_comb begin
    flag_set = '0;
    if (frame_entry_en[WRITE_MISC]) begin
      flag_set[GROUP_RX]       = flag_addr >= 12'h300 && flag_addr <= 12'h30B;
      flag_set[GROUP_EPU]      = flag_addr == 12'h30C;
      flag_set[GROUP_PDI]      = flag_addr == 12'h30D;
      flag_set[GROUP_LOST]     = flag_addr[11:2] == 10'(12'h310 >> 2);
      flag_set[GROUP_WDOG_PD]  = flag_addr == 12'h442;
      flag_set[GROUP_WDOG_PDI] = flag_addr == 12'h443;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) flag_staged <= '0;
    else             flag_staged <= flag_set | (frame_end ? 6'h00 : flag_staged);
  end

  logic [5:0] flag_commit;
  assign flag_commit = commit ? flag_staged : 6'h00;

  // ==========================================================================
  // PDI entry
  // ==========================================================================

  // The PDI request is registered before any decode, so an access acts in
  // the cycle after pdi_req and is answered one cycle later. Each group of
  // consumers and each nibble of the read multiplexer has its own copy to
  // keep the address nets short. The keep on each block stops synthesis
  // from merging the copies, which are packed for the reason given at the
  // frame-side read pipeline.
  localparam int COPY_MASTERS = 0;   // 0x0500 to 0x051F
  localparam int COPY_CONTROL = 1;   // every other write and read side effect
  localparam int COPY_ANSWER  = 2;   // word select, hit and answer
  localparam int COPIES       = 3;
  localparam int LANES        = 8;

  logic [COPIES-1:0]       entry_req;
  logic [COPIES-1:0]       entry_we;
  logic [COPIES-1:0][11:2] entry_addr;
  logic [LANES-1:0][7:2]   entry_lane_addr;
  logic [3:0]              entry_be;
  logic [31:0]             entry_wdata;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_entry
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) entry_req[copy] <= 1'b0;
      else             entry_req[copy] <= pdi_req;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      entry_we[copy]   <= pdi_we;
      entry_addr[copy] <= pdi_addr;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry_lane
    (* keep *)
    always_ff @(posedge clk_core) begin
      entry_lane_addr[lane] <= pdi_addr[7:2];
    end
  end

  always_ff @(posedge clk_core) begin
    entry_be    <= pdi_be;
    entry_wdata <= pdi_wdata;
  end

  // Write and read decode on the copy of the address's group
  function automatic int copy_of(input logic [11:0] address);
    return address[11:5] == 7'(12'h500 >> 5) ? COPY_MASTERS : COPY_CONTROL;
  endfunction

  function automatic logic pdi_writes(input logic [11:0] address);
    return entry_req[copy_of(address)] && entry_we[copy_of(address)]
        && entry_addr[copy_of(address)] == address[11:2] && entry_be[address[1:0]];
  endfunction

  function automatic logic [7:0] pdi_byte(input logic [11:0] address);
    return entry_wdata[8*address[1:0] +: 8];
  endfunction

  function automatic logic pdi_reads(input logic [11:0] address);
    return entry_req[copy_of(address)] && !entry_we[copy_of(address)]
        && entry_addr[copy_of(address)] == address[11:2];
  endfunction

  // ==========================================================================
  // Station, DL control, AL control, masks, watchdog times, quiet time
  // ==========================================================================

  logic [15:0] station_alias;
  logic [15:0] al_status;
  logic [15:0] al_code;
  logic [15:0] ecat_event_mask;
  logic [31:0] al_event_mask;
  logic [15:0] wdog_divider;
  logic [15:0] wdog_time_pdi;
  logic [15:0] wdog_time_pd;
  logic        cpu_reset_active;

  // Commit of one byte with a PDI write as the fallback
  `define ESC_REG_BYTE(target, address, pdi_writable)                           \
    if (commits(address))                           target <= staged(address);  \
    else if ((pdi_writable) && pdi_writes(address)) target <= pdi_byte(address);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      station_addr    <= 16'h0000;
      station_alias   <= 16'h0000;
      dl_control      <= 32'h0000_0001;
      loop_ctrl_write <= 1'b0;
      al_control      <= 16'h0000;
      ecat_event_mask <= 16'h0000;
      al_event_mask   <= 32'h00FF_FF0F;
      wdog_divider    <= 16'h09C2;
      wdog_time_pdi   <= 16'h03E8;
      wdog_time_pd    <= 16'h03E8;
      quiet_time      <= 16'd1000;
    end else begin
      `ESC_REG_BYTE(station_addr[7:0],    12'h010, 1'b0)
      `ESC_REG_BYTE(station_addr[15:8],   12'h011, 1'b0)
      if (pdi_writes(12'h012)) station_alias[7:0]  <= pdi_byte(12'h012);
      if (pdi_writes(12'h013)) station_alias[15:8] <= pdi_byte(12'h013);
      `ESC_REG_BYTE(dl_control[7:0],      12'h100, 1'b0)
      `ESC_REG_BYTE(dl_control[15:8],     12'h101, 1'b0)
      loop_ctrl_write <= commits(12'h101);
      `ESC_REG_BYTE(dl_control[23:16],    12'h102, 1'b0)
      `ESC_REG_BYTE(dl_control[31:24],    12'h103, 1'b0)
      `ESC_REG_BYTE(al_control[7:0],      12'h120, 1'b0)
      `ESC_REG_BYTE(al_control[15:8],     12'h121, 1'b0)
      `ESC_REG_BYTE(ecat_event_mask[7:0], 12'h200, 1'b0)
      `ESC_REG_BYTE(ecat_event_mask[15:8], 12'h201, 1'b0)
      for (int b = 0; b < 4; b++) begin
        if (pdi_writes(12'(12'h204 + b))) al_event_mask[8*b +: 8] <= pdi_byte(12'(12'h204 + b));
      end
      `ESC_REG_BYTE(wdog_divider[7:0],    12'h400, 1'b0)
      `ESC_REG_BYTE(wdog_divider[15:8],   12'h401, 1'b0)
      `ESC_REG_BYTE(wdog_time_pdi[7:0],   12'h410, 1'b0)
      `ESC_REG_BYTE(wdog_time_pdi[15:8],  12'h411, 1'b0)
      `ESC_REG_BYTE(wdog_time_pd[7:0],    12'h420, 1'b0)
      `ESC_REG_BYTE(wdog_time_pd[15:8],   12'h421, 1'b0)
      `ESC_REG_BYTE(quiet_time[7:0],      12'hE00, 1'b1)
      `ESC_REG_BYTE(quiet_time[15:8],     12'hE01, 1'b1)
    end
  end

  // AL status and code are held at INIT and 0 while the CPU domain is in
  // reset. The 0x0041 hold also covers the cycles before cpu_in_reset rises,
  // in which the firmware may still write.
  logic [15:0] al_status_next;
  logic [15:0] al_code_next;
  logic        cpu_held;

  assign cpu_held = cpu_in_reset || cpu_reset_req || cpu_reset_active;

  always_comb begin
    al_status_next = al_status;
    al_code_next   = al_code;
    if (cpu_held) begin
      al_status_next = 16'h0001;
      al_code_next   = 16'h0000;
    end else begin
      if (pdi_writes(12'h130)) al_status_next[7:0]  = pdi_byte(12'h130);
      if (pdi_writes(12'h131)) al_status_next[15:8] = pdi_byte(12'h131);
      if (pdi_writes(12'h134)) al_code_next[7:0]    = pdi_byte(12'h134);
      if (pdi_writes(12'h135)) al_code_next[15:8]   = pdi_byte(12'h135);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      al_status <= 16'h0001;
      al_code   <= 16'h0000;
    end else begin
      al_status <= al_status_next;
      al_code   <= al_code_next;
    end
  end

  // ==========================================================================
  // ESC reset PDI
  // ==========================================================================

  function automatic logic [1:0] reset_step_next(input logic [1:0] step, input logic [7:0] value);
    if (value == 8'h52)                      return 2'd1;
    else if (step == 2'd1 && value == 8'h45) return 2'd2;
    else if (step == 2'd2 && value == 8'h53) return 2'd3;
    else                                     return 2'd0;
  endfunction

  logic [1:0] reset_step;
  logic [1:0] reset_step_pdi;
  logic [1:0] reset_step_frame;
  logic [6:0] cpu_reset_count;

  logic       reset_pdi_write;
  logic [7:0] reset_pdi_value;
  logic       reset_frame_write;
  logic [7:0] reset_frame_value;

  assign reset_pdi_write   = pdi_writes(12'h041);
  assign reset_pdi_value   = pdi_byte(12'h041);
  assign reset_frame_write = commit && misc_staged[slot(12'h041)];
  assign reset_frame_value = misc_stage[slot(12'h041)];

  // PDI write first, then the commit
  always_comb begin
    reset_step_pdi = reset_pdi_write ? reset_step_next(reset_step, reset_pdi_value) : reset_step;
    if (reset_step_pdi == 2'd3) reset_step_pdi = 2'd0;
    reset_step_frame = reset_frame_write ? reset_step_next(reset_step_pdi, reset_frame_value) : reset_step_pdi;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_step    <= 2'd0;
      cpu_reset_req <= 1'b0;
    end else begin
      cpu_reset_req <= (reset_pdi_write && reset_step_next(reset_step, reset_pdi_value) == 2'd3)
                    || reset_step_frame == 2'd3;
      reset_step    <= reset_step_frame == 2'd3 ? 2'd0 : reset_step_frame;
    end
  end

  // The CPU domain counts as in reset for the 100 cycles that the reset lasts
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)               cpu_reset_count <= 7'd0;
    else if (cpu_reset_req)        cpu_reset_count <= 7'd100;
    else if (cpu_reset_count != 0) cpu_reset_count <= cpu_reset_count - 7'd1;
  end

  assign cpu_reset_active = cpu_reset_count != 0;

  // ==========================================================================
  // SII EEPROM and MII management
  // ==========================================================================

  logic [1:0]  eeprom_config;
  logic        eeprom_pdi_access;
  logic        eeprom_write_enable;
  logic [2:0]  eeprom_command;
  logic        eeprom_command_error;
  logic        eeprom_enable_error;
  logic [31:0] eeprom_address;
  logic [63:0] eeprom_data;
  logic        eeprom_pdi_owns;

  logic        mii_ecat_claim;
  logic        mii_pdi_access;
  logic        mii_write_enable;
  logic [1:0]  mii_command;
  logic        mii_read_error;
  logic        mii_command_error;
  logic [4:0]  mii_phy_address;
  logic [4:0]  mii_phy_register;
  logic [15:0] mii_data;
  logic        mii_pdi_owns;

  assign eeprom_pdi_owns = eeprom_config[0] && !eeprom_config[1] && eeprom_pdi_access;
  assign mii_pdi_owns    = !mii_ecat_claim && mii_pdi_access;

  // Owner writes of one byte, frame commit over PDI
  function automatic logic owner_writes(input logic [11:0] address, input logic pdi_owns);
    return pdi_owns ? pdi_writes(address) : commits(address);
  endfunction

  function automatic logic [7:0] owner_byte(input logic [11:0] address, input logic pdi_owns);
    return pdi_owns ? pdi_byte(address) : staged(address);
  endfunction

  // --------------------------------------------------------------------------
  // EEPROM commands
  // --------------------------------------------------------------------------
  logic        eeprom_busy;
  logic        eeprom_done;
  logic        eeprom_done_error;
  logic [63:0] eeprom_read_data;
  logic        eeprom_command_write;
  logic [2:0]  eeprom_command_value;
  logic        eeprom_enable_now;
  logic        eeprom_start;

  assign eeprom_command_value = 3'(owner_byte(12'h503, eeprom_pdi_owns));
  assign eeprom_command_write = !eeprom_busy && owner_writes(12'h503, eeprom_pdi_owns)
                                && eeprom_command_value != 3'd0;
  assign eeprom_enable_now    = owner_writes(12'h502, eeprom_pdi_owns) && 1'(owner_byte(12'h502, eeprom_pdi_owns));
  assign eeprom_start         = eeprom_command_write
                                && (eeprom_command_value == 3'd1 || (eeprom_command_value == 3'd2 && eeprom_enable_now));

  // A command uses the address and data written together with it
  logic [31:0] eeprom_address_next;
  logic [63:0] eeprom_data_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eeprom_address_next[8*b +: 8] = owner_writes(12'(12'h504 + b), eeprom_pdi_owns)
                                      ? owner_byte(12'(12'h504 + b), eeprom_pdi_owns) : eeprom_address[8*b +: 8];
    end
    for (int b = 0; b < 8; b++) begin
      eeprom_data_next[8*b +: 8] = owner_writes(12'(12'h508 + b), eeprom_pdi_owns)
                                   ? owner_byte(12'(12'h508 + b), eeprom_pdi_owns) : eeprom_data[8*b +: 8];
    end
  end

  eeprom_master u_eeprom (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .start        (eeprom_start),
    .write        (eeprom_command_value == 3'd2),
    .byte_address ({eeprom_address_next[14:0], 1'b0}),
    .write_data   (eeprom_data_next[15:0]),
    .busy         (eeprom_busy),
    .done         (eeprom_done),
    .done_error   (eeprom_done_error),
    .read_data    (eeprom_read_data),
    .scl_oe       (eeprom_scl_oe),
    .sda_oe       (eeprom_sda_oe),
    .sda_in       (eeprom_sda_in)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eeprom_config        <= 2'b00;
      eeprom_pdi_access    <= 1'b0;
      eeprom_write_enable  <= 1'b0;
      eeprom_command       <= 3'd0;
      eeprom_command_error <= 1'b0;
      eeprom_enable_error  <= 1'b0;
      eeprom_address       <= '0;
      eeprom_data          <= '0;
    end else begin
      if (commits(12'h500)) eeprom_config <= 2'(staged(12'h500));
      if (pdi_writes(12'h501)) eeprom_pdi_access <= 1'(pdi_byte(12'h501));

      if (!eeprom_busy) begin
        if (owner_writes(12'h502, eeprom_pdi_owns)) eeprom_write_enable <= eeprom_enable_now;
        eeprom_address <= eeprom_address_next;
        eeprom_data    <= eeprom_data_next;
      end

      if (eeprom_start) begin
        eeprom_command       <= eeprom_command_value;
        eeprom_command_error <= 1'b0;
        eeprom_enable_error  <= 1'b0;
      end else if (eeprom_command_write) begin
        eeprom_write_enable  <= 1'b0;
        eeprom_command_error <= eeprom_command_value != 3'd2;
        eeprom_enable_error  <= eeprom_command_value == 3'd2;
      end

      if (eeprom_done) begin
        eeprom_write_enable  <= 1'b0;
        eeprom_command       <= 3'd0;
        eeprom_command_error <= eeprom_done_error;
        if (eeprom_command == 3'd1 && !eeprom_done_error) eeprom_data <= eeprom_read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // MII management commands
  // --------------------------------------------------------------------------
  logic        mii_busy;
  logic        mii_done;
  logic        mii_done_read_error;
  logic [15:0] mii_read_data;
  logic        mii_command_write;
  logic [1:0]  mii_command_value;
  logic        mii_enable_now;
  logic        mii_start;

  assign mii_command_value = 2'(owner_byte(12'h511, mii_pdi_owns));
  assign mii_command_write = !mii_busy && owner_writes(12'h511, mii_pdi_owns) && mii_command_value != 2'd0;
  assign mii_enable_now    = owner_writes(12'h510, mii_pdi_owns) && 1'(owner_byte(12'h510, mii_pdi_owns));
  assign mii_start         = mii_command_write
                             && (mii_command_value == 2'd1 || (mii_command_value == 2'd2 && mii_enable_now));

  logic [4:0]  mii_phy_address_next;
  logic [4:0]  mii_phy_register_next;
  logic [15:0] mii_data_next;

  always_comb begin
    mii_phy_address_next  = owner_writes(12'h512, mii_pdi_owns) ? 5'(owner_byte(12'h512, mii_pdi_owns)) : mii_phy_address;
    mii_phy_register_next = owner_writes(12'h513, mii_pdi_owns) ? 5'(owner_byte(12'h513, mii_pdi_owns)) : mii_phy_register;
    mii_data_next[7:0]    = owner_writes(12'h514, mii_pdi_owns) ? owner_byte(12'h514, mii_pdi_owns) : mii_data[7:0];
    mii_data_next[15:8]   = owner_writes(12'h515, mii_pdi_owns) ? owner_byte(12'h515, mii_pdi_owns) : mii_data[15:8];
  end

  mdio_master u_mdio (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .start            (mii_start),
    .write            (mii_command_value == 2'd2),
    .phy_address      (mii_phy_address_next),
    .register_address (mii_phy_register_next),
    .write_data       (mii_data_next),
    .busy             (mii_busy),
    .done             (mii_done),
    .read_error       (mii_done_read_error),
    .read_data        (mii_read_data),
    .mdc              (mdc),
    .mdio_oe          (mdio_oe),
    .mdio_out         (mdio_out),
    .mdio_in          (mdio_in)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mii_ecat_claim    <= 1'b0;
      mii_pdi_access    <= 1'b0;
      mii_write_enable  <= 1'b0;
      mii_command       <= 2'd0;
      mii_read_error    <= 1'b0;
      mii_command_error <= 1'b0;
      mii_phy_address   <= '0;
      mii_phy_register  <= '0;
      mii_data          <= '0;
    end else begin
      if (commits(12'h516)) mii_ecat_claim <= 1'(staged(12'h516));
      if (pdi_writes(12'h517)) mii_pdi_access <= 1'(pdi_byte(12'h517));

      if (!mii_busy) begin
        if (owner_writes(12'h510, mii_pdi_owns)) mii_write_enable <= mii_enable_now;
        mii_phy_address  <= mii_phy_address_next;
        mii_phy_register <= mii_phy_register_next;
        mii_data         <= mii_data_next;
      end

      if (mii_start) begin
        mii_command       <= mii_command_value;
        mii_read_error    <= 1'b0;
        mii_command_error <= 1'b0;
      end else if (mii_command_write) begin
        mii_write_enable  <= 1'b0;
        mii_read_error    <= 1'b0;
        mii_command_error <= 1'b1;
      end

      if (mii_done) begin
        mii_write_enable <= 1'b0;
        mii_command      <= 2'd0;
        mii_read_error   <= mii_done_read_error;
        if (mii_command == 2'd1 && !mii_done_read_error) mii_data <= mii_read_data;
      end
    end
  end

  // ==========================================================================
  // FMMU and SyncManager configuration
  // ==========================================================================

  logic [7:0] fmmu_byte [NUM_FMMU][FMMU_BYTES];
  logic [7:0] sm_byte [NUM_SM][SM_BYTES];
  logic [1:0] sm_pdi_control [NUM_SM];
  logic       sm_activation_changed;

  for (genvar n = 0; n < NUM_FMMU; n++) begin : g_fmmu
    for (genvar b = 0; b < FMMU_BYTES; b++) begin : g_byte
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)                         fmmu_byte[n][b] <= 8'h00;
        else if (commit && fmmu_staged[n][b])    fmmu_byte[n][b] <= fmmu_stage[n][b];
      end
    end

    // Fields in the order of fmmu_cfg_t
    assign fmmu_cfg[n] = {
      fmmu_byte[n][3], fmmu_byte[n][2], fmmu_byte[n][1], fmmu_byte[n][0],
      fmmu_byte[n][5], fmmu_byte[n][4],
      fmmu_byte[n][6][2:0],
      fmmu_byte[n][7][2:0],
      fmmu_byte[n][9], fmmu_byte[n][8],
      fmmu_byte[n][10][2:0],
      fmmu_byte[n][11][0],
      fmmu_byte[n][11][1],
      fmmu_byte[n][12][0]
    };
  end

  logic [NUM_SM-1:0] sm_activation_commit;

  for (genvar n = 0; n < NUM_SM; n++) begin : g_sm
    for (genvar b = 0; b < SM_BYTES; b++) begin : g_byte
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)                     sm_byte[n][b] <= 8'h00;
        else if (commit && sm_staged[n][b])  sm_byte[n][b] <= sm_stage[n][b];
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) sm_pdi_control[n] <= 2'b00;
      else if (pdi_writes(12'(12'h807 + 8*n))) sm_pdi_control[n] <= 2'(pdi_byte(12'(12'h807 + 8*n)));
    end

    assign sm_activation_commit[n] = commit && sm_staged[n][6] && sm_stage[n][6] != sm_byte[n][6];

    // Fields in the order of sm_cfg_t
    assign sm_cfg[n] = {
      sm_byte[n][1], sm_byte[n][0],
      sm_byte[n][3], sm_byte[n][2],
      sm_byte[n][4][1:0],
      sm_byte[n][4][3:2],
      sm_byte[n][4][4],
      sm_byte[n][4][5],
      sm_byte[n][4][6],
      sm_byte[n][6][0],
      sm_byte[n][6][1],
      sm_pdi_control[n][0],
      sm_pdi_control[n][1]
    };
  end

  assign sm_activation_changed = |sm_activation_commit;

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  logic pd_running;
  logic pd_running_next;
  logic pd_expired;
  logic pd_expire;
  logic pdi_expired;
  logic pdi_expired_next;
  logic pdi_expire;

  esc_regs_watchdog u_wdog_pd (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .divider      (wdog_divider),
    .time_ticks   (wdog_time_pd),
    .restart      (pd_write_done),
    .running      (pd_running),
    .running_next (pd_running_next),
    .expired      (pd_expired),
    .expired_next (),
    .expire       (pd_expire)
  );

  esc_regs_watchdog u_wdog_pdi (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .divider      (wdog_divider),
    .time_ticks   (wdog_time_pdi),
    .restart      (pdi_access),
    .running      (),
    .running_next (),
    .expired      (pdi_expired),
    .expired_next (pdi_expired_next),
    .expire       (pdi_expire)
  );

  assign wdog_pd_expired = pd_expired;

  // ==========================================================================
  // Error counters
  // ==========================================================================

  function automatic logic [7:0] count(input logic [7:0] value, input logic clear, input logic event_pulse);
    logic [7:0] base;
    base = clear ? 8'h00 : value;
    return (event_pulse && base != 8'hFF) ? base + 8'h01 : base;
  endfunction

  logic [7:0] crc_count      [NUM_PORTS];
  logic [7:0] rx_count       [NUM_PORTS];
  logic [7:0] fwd_count      [NUM_PORTS];
  logic [7:0] lost_count     [NUM_PORTS];
  logic [7:0] epu_count;
  logic [7:0] pdi_count;
  logic [7:0] wdog_pd_count;
  logic [7:0] wdog_pdi_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        crc_count[p]  <= 8'h00;
        rx_count[p]   <= 8'h00;
        fwd_count[p]  <= 8'h00;
        lost_count[p] <= 8'h00;
      end
      epu_count      <= 8'h00;
      pdi_count      <= 8'h00;
      wdog_pd_count  <= 8'h00;
      wdog_pdi_count <= 8'h00;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        crc_count[p]  <= count(crc_count[p],  flag_commit[GROUP_RX],   ev_crc_err[p]);
        rx_count[p]   <= count(rx_count[p],   flag_commit[GROUP_RX],   ev_rx_err[p]);
        fwd_count[p]  <= count(fwd_count[p],  flag_commit[GROUP_RX],   ev_fwd_err[p]);
        lost_count[p] <= count(lost_count[p], flag_commit[GROUP_LOST], ev_lost_link[p]);
      end
      epu_count      <= count(epu_count,      flag_commit[GROUP_EPU],      ev_epu_err);
      pdi_count      <= count(pdi_count,      flag_commit[GROUP_PDI],      ev_pdi_err);
      wdog_pd_count  <= count(wdog_pd_count,  flag_commit[GROUP_WDOG_PD],  pd_expire);
      wdog_pdi_count <= count(wdog_pdi_count, flag_commit[GROUP_WDOG_PDI], pdi_expire);
    end
  end

  // ==========================================================================
  // DL status and events
  // ==========================================================================

  logic [15:0] dl_status;
  logic [15:0] dl_status_last;
  logic        dl_status_event;
  logic        al_status_event;
  logic        al_control_event;
  logic        sm_activation_event;
  logic        wdog_pd_event;
  logic [15:0] ecat_event_request;
  logic [31:0] al_event_request;

  always_comb begin
    dl_status      = '0;
    dl_status[0]   = !cpu_held && !pdi_expired;
    dl_status[1]   = !pdi_expired;
    dl_status[7:4] = link_up;
    for (int p = 0; p < NUM_PORTS; p++) begin
      dl_status[8 + 2*p] = !port_open[p];
      dl_status[9 + 2*p] = port_up[p];
    end
  end

  // Staged clears of the status events
  // A frame read takes a byte's value two cycles after reg_rd_req. From the
  // frame's first read of the register, a change of a byte marks that byte
  // stale until the frame reads it again, and the event is cleared at the
  // commit only when no byte is stale. A read in the cycle of a change
  // counts as taken before it.
  logic [1:0] dl_status_set;
  logic [1:0] al_status_set;
  logic [1:0] dl_status_read;
  logic [1:0] al_status_read;
  logic       dl_status_taken;
  logic       al_status_taken;
  logic [1:0] dl_status_stale;
  logic [1:0] al_status_stale;
  logic       dl_status_clear;
  logic       al_status_clear;

  assign dl_status_set[0] = dl_status[7:0]  != dl_status_last[7:0];
  assign dl_status_set[1] = dl_status[15:8] != dl_status_last[15:8];
  assign al_status_set[0] = pdi_writes(12'h130);
  assign al_status_set[1] = pdi_writes(12'h131);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      dl_status_read[b] = read_valid[1] && read_addr[2] == 12'h110 + 12'(b);
      al_status_read[b] = read_valid[1] && read_addr[2] == 12'h130 + 12'(b);
    end
  end

  assign dl_status_clear = dl_status_taken && dl_status_stale == 2'b00;
  assign al_status_clear = al_status_taken && al_status_stale == 2'b00;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dl_status_taken <= 1'b0;
      al_status_taken <= 1'b0;
      dl_status_stale <= '0;
      al_status_stale <= '0;
    end else if (frame_end) begin
      dl_status_taken <= 1'b0;
      al_status_taken <= 1'b0;
      dl_status_stale <= '0;
      al_status_stale <= '0;
    end else begin
      dl_status_taken <= dl_status_taken || dl_status_read != 2'b00;
      al_status_taken <= al_status_taken || al_status_read != 2'b00;
      dl_status_stale <= (dl_status_set & {2{dl_status_taken || dl_status_read != 2'b00}})
                       | (dl_status_stale & ~dl_status_read);
      al_status_stale <= (al_status_set & {2{al_status_taken || al_status_read != 2'b00}})
                       | (al_status_stale & ~al_status_read);
    end
  end

  // Sets win over clears in the same cycle, so no event is lost
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dl_status_last      <= '0;
      dl_status_event     <= 1'b0;
      al_status_event     <= 1'b0;
      al_control_event    <= 1'b0;
      sm_activation_event <= 1'b0;
      wdog_pd_event       <= 1'b0;
    end else begin
      dl_status_last <= dl_status;

      if (dl_status_set != 2'b00)         dl_status_event <= 1'b1;
      else if (commit && dl_status_clear) dl_status_event <= 1'b0;

      if (al_status_set != 2'b00)         al_status_event <= 1'b1;
      else if (commit && al_status_clear) al_status_event <= 1'b0;

      if (commits(12'h120) || commits(12'h121)) al_control_event <= 1'b1;
      else if (pdi_reads(12'h120))              al_control_event <= 1'b0;

      if (sm_activation_changed) sm_activation_event <= 1'b1;
      else if (entry_req[COPY_CONTROL] && !entry_we[COPY_CONTROL] && entry_addr[COPY_CONTROL][11:7] == 5'b10000
               && entry_addr[COPY_CONTROL][2])
        sm_activation_event <= 1'b0;

      if (pd_expire)               wdog_pd_event <= 1'b1;
      else if (pdi_reads(12'h440)) wdog_pd_event <= 1'b0;
    end
  end

  always_comb begin
    ecat_event_request       = '0;
    ecat_event_request[0]    = latch_event;
    ecat_event_request[2]    = dl_status_event;
    ecat_event_request[3]    = al_status_event;
    ecat_event_request[11:4] = sm_ecat_events[7:0];

    al_event_request         = '0;
    al_event_request[0]      = al_control_event;
    al_event_request[1]      = latch_event;
    al_event_request[2]      = sync0_event;
    al_event_request[3]      = sync1_event;
    al_event_request[4]      = sm_activation_event;
    al_event_request[6]      = wdog_pd_event;
    al_event_request[23:8]   = sm_pdi_events;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_word <= '0;
      al_irq   <= 1'b0;
    end else begin
      irq_word <= ecat_event_request & ecat_event_mask;
      al_irq   <= (al_event_request & al_event_mask) != 32'h0;
    end
  end

  // ==========================================================================
  // Safe state and outputs enable
  // ==========================================================================

  // outputs_enable is computed from the next state of every register it
  // depends on, so it falls at the same clock edge as AL status, 0x0440 or
  // DL status bit 1 change, and one edge after cpu_in_reset rises.
  localparam logic [3:0] AL_STATE_OP = 4'h8;

  logic safe_state;
  logic safe_state_set;
  logic safe_state_next;
  logic op_written;
  logic outputs_enable_next;

  assign op_written      = !cpu_held && pdi_writes(12'h130) && entry_wdata[3:0] == AL_STATE_OP;
  assign safe_state_set  = (pd_running && !pd_running_next)
                        || (!pdi_expired && pdi_expired_next)
                        || cpu_held
                        || (al_status[3:0] == AL_STATE_OP && al_status_next[3:0] != AL_STATE_OP);
  assign safe_state_next = safe_state_set || (safe_state && !op_written);

  assign outputs_enable_next = al_status_next[3:0] == AL_STATE_OP && pd_running_next
                            && !pdi_expired_next && !safe_state_next;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      safe_state     <= 1'b1;
      outputs_enable <= 1'b0;
    end else begin
      safe_state     <= safe_state_next;
      outputs_enable <= outputs_enable_next;
    end
  end

  // ==========================================================================
  // LEDs
  // ==========================================================================

  esc_regs_leds u_leds (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .al_status  (al_status[4:0]),
    .led_run    (led_run),
    .led_err    (led_err)
  );

  // ==========================================================================
  // Register image
  // ==========================================================================

  // Words of the window outside the FMMU and SyncManager blocks that hold at
  // least one byte with logic. Word i is at byte address MISC_WORD[12*i +: 12].
  localparam int MISC_WORDS = 30;
  localparam logic [12*MISC_WORDS-1:0] MISC_WORD = {
    12'hE00, 12'h514, 12'h510, 12'h50C, 12'h508, 12'h504, 12'h500,
    12'h440, 12'h420, 12'h410, 12'h400, 12'h310, 12'h30C, 12'h308,
    12'h304, 12'h300, 12'h220, 12'h210, 12'h204, 12'h200, 12'h134,
    12'h130, 12'h120, 12'h110, 12'h100, 12'h040, 12'h010, 12'h008,
    12'h004, 12'h000
  };

  logic [31:0] misc_word [MISC_WORDS];
  logic [3:0]  misc_hit  [MISC_WORDS];

  always_comb begin
    for (int i = 0; i < MISC_WORDS; i++) begin
      misc_word[i] = '0;
      misc_hit[i]  = 4'b0000;
      case (MISC_WORD[12*i +: 12])
        12'h000: begin misc_word[i] = {16'h0001, 8'h01, 8'hF5};                 misc_hit[i] = 4'b1111; end
        12'h004: begin misc_word[i] = {8'hFF, 8'd60, 8'(NUM_SM), 8'(NUM_FMMU)}; misc_hit[i] = 4'b1111; end
        12'h008: begin misc_word[i] = 32'h0000_000C;                            misc_hit[i] = 4'b0011; end
        12'h010: begin misc_word[i] = {station_alias, station_addr};            misc_hit[i] = 4'b1111; end
        12'h040: begin misc_word[i] = {16'h0000, 6'd0, reset_step, 8'h00};      misc_hit[i] = 4'b0010; end
        12'h100: begin misc_word[i] = dl_control;                               misc_hit[i] = 4'b1111; end
        12'h110: begin misc_word[i] = {16'h0000, dl_status};                    misc_hit[i] = 4'b0011; end
        12'h120: begin misc_word[i] = {16'h0000, al_control};                   misc_hit[i] = 4'b0011; end
        12'h130: begin misc_word[i] = {16'h0000, al_status};                    misc_hit[i] = 4'b0011; end
        12'h134: begin misc_word[i] = {16'h0000, al_code};                      misc_hit[i] = 4'b0011; end
        12'h200: begin misc_word[i] = {16'h0000, ecat_event_mask};              misc_hit[i] = 4'b0011; end
        12'h204: begin misc_word[i] = al_event_mask;                            misc_hit[i] = 4'b1111; end
        12'h210: begin misc_word[i] = {16'h0000, ecat_event_request};           misc_hit[i] = 4'b0011; end
        12'h220: begin misc_word[i] = al_event_request;                         misc_hit[i] = 4'b1111; end
        12'h300: begin misc_word[i] = {rx_count[1], crc_count[1], rx_count[0], crc_count[0]}; misc_hit[i] = 4'b1111; end
        12'h304: begin misc_word[i] = {rx_count[3], crc_count[3], rx_count[2], crc_count[2]}; misc_hit[i] = 4'b1111; end
        12'h308: begin misc_word[i] = {fwd_count[3], fwd_count[2], fwd_count[1], fwd_count[0]}; misc_hit[i] = 4'b1111; end
        12'h30C: begin misc_word[i] = {16'h0000, pdi_count, epu_count};         misc_hit[i] = 4'b0011; end
        12'h310: begin misc_word[i] = {lost_count[3], lost_count[2], lost_count[1], lost_count[0]}; misc_hit[i] = 4'b1111; end
        12'h400: begin misc_word[i] = {16'h0000, wdog_divider};                 misc_hit[i] = 4'b0011; end
        12'h410: begin misc_word[i] = {16'h0000, wdog_time_pdi};                misc_hit[i] = 4'b0011; end
        12'h420: begin misc_word[i] = {16'h0000, wdog_time_pd};                 misc_hit[i] = 4'b0011; end
        12'h440: begin misc_word[i] = {wdog_pdi_count, wdog_pd_count, 15'd0, !pd_expired}; misc_hit[i] = 4'b1111; end
        12'h500: begin
          misc_word[i] = {eeprom_busy, eeprom_enable_error, eeprom_command_error, 2'b00, eeprom_command,
                          1'b1, 1'b1, 5'b00000, eeprom_write_enable,
                          7'd0, eeprom_pdi_access, 6'd0, eeprom_config};
          misc_hit[i]  = 4'b1111;
        end
        12'h504: begin misc_word[i] = eeprom_address;                           misc_hit[i] = 4'b1111; end
        12'h508: begin misc_word[i] = eeprom_data[31:0];                        misc_hit[i] = 4'b1111; end
        12'h50C: begin misc_word[i] = eeprom_data[63:32];                       misc_hit[i] = 4'b1111; end
        12'h510: begin
          misc_word[i] = {3'd0, mii_phy_register, 3'd0, mii_phy_address,
                          mii_busy, mii_command_error, mii_read_error, 3'd0, mii_command,
                          6'd0, 1'b1, mii_write_enable};
          misc_hit[i]  = 4'b1111;
        end
        12'h514: begin misc_word[i] = {7'd0, mii_pdi_access, 7'd0, mii_ecat_claim, mii_data}; misc_hit[i] = 4'b1111; end
        12'hE00: begin misc_word[i] = {16'h0000, quiet_time};                   misc_hit[i] = 4'b0011; end
        default: ;
      endcase
    end
  end

  // Byte images of one FMMU and one SyncManager
  logic [FMMU_BYTES*8-1:0] fmmu_image [NUM_FMMU];
  logic [SM_BYTES*8-1:0]   sm_image   [NUM_SM];

  for (genvar n = 0; n < NUM_FMMU; n++) begin : g_fmmu_image
    for (genvar b = 0; b < FMMU_BYTES; b++) begin : g_byte
      assign fmmu_image[n][8*b +: 8] = fmmu_byte[n][b];
    end
  end

  for (genvar n = 0; n < NUM_SM; n++) begin : g_sm_image
    assign sm_image[n] = {6'd0, sm_pdi_control[n], sm_byte[n][6], sm_status[n],
                          sm_byte[n][4], sm_byte[n][3], sm_byte[n][2], sm_byte[n][1], sm_byte[n][0]};
  end

  // ==========================================================================
  // Frame-side read pipeline
  // ==========================================================================

  // Address, byte select, entry select, region select, output: exactly
  // PORTA_LATENCY register stages from reg_rd_req to reg_rdata.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) read_valid <= '0;
    else             read_valid <= {read_valid[PORTA_LATENCY-3:0], reg_rd_req};
  end

  always_ff @(posedge clk_core) begin
    read_addr[1] <= reg_rd_addr;
    read_addr[2] <= read_addr[1];
    read_addr[3] <= read_addr[2];
  end

  // Stage 2: byte of every FMMU and SyncManager, misc word select
  // Each FMMU and SyncManager has its own copy of the offset register, and
  // the entry selects of stage 3 have theirs, to keep the address nets short
  // in the full device. The keep on each block stops synthesis from merging
  // the copies, which are packed because an unpacked array becomes a memory
  // that loses it.
  logic [NUM_FMMU-1:0][3:0] read_fmmu_offset;
  logic [NUM_SM-1:0][2:0]   read_sm_offset;
  logic [NUM_FMMU-1:0][7:0] read_fmmu_entry;
  logic [NUM_SM-1:0][7:0]   read_sm_entry;
  logic [3:0]               read_fmmu_index;
  logic [3:0]               read_sm_index;
  logic [MISC_WORDS-1:0]    read_misc_select;

  for (genvar n = 0; n < NUM_FMMU; n++) begin : g_read_fmmu
    (* keep *)
    always_ff @(posedge clk_core) begin
      read_fmmu_offset[n] <= reg_rd_addr[3:0];
    end

    always_ff @(posedge clk_core) begin
      read_fmmu_entry[n] <= fmmu_byte[n][read_fmmu_offset[n]];
    end
  end

  for (genvar n = 0; n < NUM_SM; n++) begin : g_read_sm
    (* keep *)
    always_ff @(posedge clk_core) begin
      read_sm_offset[n] <= reg_rd_addr[2:0];
    end

    always_ff @(posedge clk_core) begin
      read_sm_entry[n] <= sm_image[n][8*read_sm_offset[n] +: 8];
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    read_fmmu_index <= read_addr[1][7:4];
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    read_sm_index <= read_addr[1][6:3];
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < MISC_WORDS; i++) begin
      read_misc_select[i] <= read_addr[1][11:2] == MISC_WORD[12*i+2 +: 10];
    end
  end

  // Stage 3: FMMU and SyncManager entry, misc word
  logic [7:0]  read_fmmu_byte;
  logic [7:0]  read_sm_byte;
  logic [31:0] read_misc_word;
  logic [3:0]  read_misc_hit;
  logic [31:0] misc_word_or;
  logic [3:0]  misc_hit_or;

  always_comb begin
    misc_word_or = '0;
    misc_hit_or  = '0;
    for (int i = 0; i < MISC_WORDS; i++) begin
      misc_word_or |= read_misc_select[i] ? misc_word[i] : 32'h0;
      misc_hit_or  |= read_misc_select[i] ? misc_hit[i]  : 4'h0;
    end
  end

  always_ff @(posedge clk_core) begin
    read_fmmu_byte <= read_fmmu_entry[read_fmmu_index];
    read_sm_byte   <= read_sm_entry[read_sm_index];
    read_misc_word <= misc_word_or;
    read_misc_hit  <= misc_hit_or;
  end

  // Stage 4: region
  logic [7:0] read_byte;
  logic       read_byte_hit;

  always_ff @(posedge clk_core) begin
    if (read_addr[3][11:8] == 4'h6) begin
      read_byte     <= read_fmmu_byte;
      read_byte_hit <= 1'b1;
    end else if (read_addr[3][11:7] == 5'b10000) begin
      read_byte     <= read_sm_byte;
      read_byte_hit <= 1'b1;
    end else begin
      read_byte     <= read_misc_word[8*read_addr[3][1:0] +: 8];
      read_byte_hit <= read_misc_hit[read_addr[3][1:0]];
    end
  end

  // Stage 5: output
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_rd_hit <= 1'b0;
      reg_rdata  <= 8'h00;
    end else begin
      reg_rd_hit <= read_valid[PORTA_LATENCY-2] && read_byte_hit;
      reg_rdata  <= read_byte;
    end
  end

  // ==========================================================================
  // PDI read
  // ==========================================================================

  // A word with at least one byte of logic is a hit as a whole. Its bytes
  // without logic read 0 on this side.
  logic [11:2] answer_addr;
  logic [31:0] pdi_misc;
  logic        pdi_misc_hit;
  logic [31:0] pdi_word;
  logic        pdi_word_hit;

  assign answer_addr = entry_addr[COPY_ANSWER];

  // The word addresses differ, so an OR of the selected words replaces a
  // priority chain
  always_comb begin
    pdi_misc     = '0;
    pdi_misc_hit = 1'b0;
    for (int i = 0; i < MISC_WORDS; i++) begin
      pdi_misc     |= answer_addr == MISC_WORD[12*i+2 +: 10] ? misc_word[i] : 32'h0;
      pdi_misc_hit |= answer_addr == MISC_WORD[12*i+2 +: 10];
    end
  end

  // FMMU and SyncManager nibbles, one lane each
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pdi_lane
    logic [7:2]              address;
    logic [FMMU_BYTES*8-1:0] fmmu;
    logic [SM_BYTES*8-1:0]   sm;
    logic [3:0]              value;

    assign address = entry_lane_addr[lane];
    assign fmmu    = fmmu_image[address[7:4]];
    assign sm      = sm_image[address[6:3]];

    always_comb begin
      if (answer_addr[11:8] == 4'h6)          value = fmmu[32*address[3:2] + 4*lane +: 4];
      else if (answer_addr[11:7] == 5'b10000) value = sm[32*address[2] + 4*lane +: 4];
      else                                    value = pdi_misc[4*lane +: 4];
    end

    assign pdi_word[4*lane +: 4] = value;
  end

  assign pdi_word_hit = answer_addr[11:8] == 4'h6 || answer_addr[11:7] == 5'b10000 || pdi_misc_hit;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pdi_ack   <= 1'b0;
      pdi_hit   <= 1'b0;
      pdi_rdata <= '0;
    end else begin
      pdi_ack   <= entry_req[COPY_ANSWER];
      pdi_hit   <= entry_req[COPY_ANSWER] && pdi_word_hit;
      pdi_rdata <= (entry_req[COPY_ANSWER] && !entry_we[COPY_ANSWER]) ? pdi_word : 32'h0;
    end
  end

  `undef ESC_REG_BYTE

endmodule
