// ============================================================================
// cpu_subsystem.sv
// RV32IM core, RAM, peripherals and PDI bridge
// ============================================================================

module cpu_subsystem
  import floe_esc_pkg::*;
#(
  parameter        FW_HEX         = "",
  parameter int    FW_PROTECT_END = 0
) (
  input  logic        clk_cpu,
  input  logic        rst_cpu_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // PDI bridge, port B client 1
  output logic        pb_req,
  output logic        pb_we,
  output logic [15:0] pb_addr,
  output logic [3:0]  pb_be,
  output logic [31:0] pb_wdata,
  input  logic        pb_ack,
  input  logic [31:0] pb_rdata,
  input  logic [3:0]  pb_refused,
  input  logic [3:0]  pb_perr,

  input  logic        al_irq,
  output logic        cpu_in_reset
);

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // rst_cpu_n and the watchdog only request a reset. The RAM enables drop
  // one cycle before domain_reset rises and return one cycle after it falls,
  // and core_hold keeps the pipeline in reset until the enables are back.
  // These registers start from their configuration value and no reset
  // touches them.
  localparam int WATCHDOG_HOLD = 50;

  (* async_reg = "true" *) logic reset_sync1 = 1'b1;
  (* async_reg = "true" *) logic reset_sync2 = 1'b1;

  logic       ram_enable    = 1'b0;
  logic       domain_reset  = 1'b1;
  logic [7:0] core_hold     = '1;
  logic       in_reset      = 1'b1;
  logic [5:0] watchdog_hold = '0;
  logic       request;
  logic       next_ram_enable;
  logic       next_domain_reset;
  logic       watchdog_expired;

  always_ff @(posedge clk_cpu) begin
    reset_sync1 <= !rst_cpu_n;
    reset_sync2 <= reset_sync1;
  end

  assign request           = reset_sync2 || watchdog_hold != '0;
  assign next_ram_enable   = !request && !domain_reset;
  assign next_domain_reset = request && (domain_reset || !ram_enable);

  always_ff @(posedge clk_cpu) begin
    if (watchdog_expired)        watchdog_hold <= 6'(WATCHDOG_HOLD);
    else if (watchdog_hold != 0) watchdog_hold <= watchdog_hold - 6'd1;

    ram_enable   <= next_ram_enable;
    domain_reset <= next_domain_reset;
    in_reset     <= next_domain_reset || !next_ram_enable;
  end

  // core_hold copies
  // Each copy takes one share of the pipeline and peripheral registers,
  // because the single hold reached about 1,300 loads. The keep on each
  // always_ff stops synthesis from merging the copies.
  localparam int HOLD_CORE     = 0;  // five copies, one per pipeline stage
  localparam int HOLD_TIMER    = 5;
  localparam int HOLD_REGISTER = 6;
  localparam int HOLD_BRIDGE   = 7;
  localparam int HOLD_COPIES   = 8;

  for (genvar c = 0; c < HOLD_COPIES; c++) begin : g_core_hold
    (* keep *)
    always_ff @(posedge clk_cpu)
      core_hold[c] <= next_domain_reset || (!next_ram_enable && !request);
  end

  // Domain state for clk_core
  sync_2ff #(
    .WIDTH (1),
    .INIT  (1'b1)
  ) cpu_reset_sync (
    .clk (clk_core),
    .d   (in_reset),
    .q   (cpu_in_reset)
  );

  // clk_core reset state for the bridge and the status register
  logic core_in_reset;

  sync_2ff #(
    .WIDTH (1),
    .INIT  (1'b1)
  ) core_reset_sync (
    .clk (clk_cpu),
    .d   (!rst_core_n),
    .q   (core_in_reset)
  );

  // ==========================================================================
  // Reset cause
  // ==========================================================================
  // A requested reset during which clk_core was also in reset came from the
  // reset pin or PLL lock, any other came from 0x0041.
  logic [2:0] reset_cause = 3'b001;
  logic       pin_seen    = 1'b0;
  logic       pin_reset_end;
  logic       pdi_reset_end;
  logic       cause_write;
  logic [2:0] cause_clear;

  assign pin_reset_end = reset_sync2 && reset_sync1 == 1'b0 && pin_seen;
  assign pdi_reset_end = reset_sync2 && reset_sync1 == 1'b0 && !pin_seen;

  always_ff @(posedge clk_cpu) begin
    if (!reset_sync2)                   pin_seen <= 1'b0;
    else if (core_in_reset)             pin_seen <= 1'b1;

    if (pin_reset_end)                  reset_cause <= 3'b001;
    else begin
      if (cause_write)                  reset_cause <= reset_cause & ~cause_clear;
      if (pdi_reset_end)                reset_cause[1] <= 1'b1;
      if (watchdog_expired)             reset_cause[2] <= 1'b1;
    end
  end

  // ==========================================================================
  // Core
  // ==========================================================================
  logic        fetch_enable;
  logic [16:2] fetch_word;
  logic [31:0] fetch_data;
  logic        ram_data_enable;
  logic [3:0]  ram_write;
  logic [16:2] ram_word;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        io_enable;
  logic        io_write;
  logic [7:2]  io_word;
  logic [31:0] io_wdata;
  logic [31:0] io_rdata;
  logic        esc_req;
  logic        esc_we;
  logic [15:2] esc_word;
  logic [3:0]  esc_be;
  logic [31:0] esc_wdata;
  logic        esc_done;
  logic [31:0] esc_rdata;
  logic        esc_refused;
  logic        irq_external;
  logic        irq_timer;

  cpu_core #(
    .PROTECT_END (32'(FW_PROTECT_END))
  ) core (
    .clk_cpu      (clk_cpu),
    .reset        (core_hold[HOLD_CORE +: 5]),
    .fetch_enable (fetch_enable),
    .fetch_word   (fetch_word),
    .fetch_data   (fetch_data),
    .ram_enable   (ram_data_enable),
    .ram_write    (ram_write),
    .ram_word     (ram_word),
    .ram_wdata    (ram_wdata),
    .ram_rdata    (ram_rdata),
    .io_enable    (io_enable),
    .io_write     (io_write),
    .io_word      (io_word),
    .io_wdata     (io_wdata),
    .io_rdata     (io_rdata),
    .esc_req      (esc_req),
    .esc_we       (esc_we),
    .esc_word     (esc_word),
    .esc_be       (esc_be),
    .esc_wdata    (esc_wdata),
    .esc_done     (esc_done),
    .esc_rdata    (esc_rdata),
    .irq_external (irq_external),
    .irq_timer    (irq_timer)
  );

  // ==========================================================================
  // RAM
  // ==========================================================================
  // Icarus binds a string parameter passed on only through a local copy
  localparam IMAGE = FW_HEX;

  cpu_ram #(
    .FW_HEX (IMAGE)
  ) ram (
    .clk_cpu      (clk_cpu),
    .fetch_enable (fetch_enable && ram_enable),
    .fetch_word   (fetch_word),
    .fetch_data   (fetch_data),
    .data_enable  (ram_data_enable && ram_enable),
    .data_write   (ram_enable ? ram_write : 4'b0000),
    .data_word    (ram_word),
    .data_wdata   (ram_wdata),
    .data_rdata   (ram_rdata)
  );

  // ==========================================================================
  // Interrupt synchronizer
  // ==========================================================================
  sync_2ff #(
    .WIDTH (1)
  ) irq_sync (
    .clk (clk_cpu),
    .d   (al_irq),
    .q   (irq_external)
  );

  // ==========================================================================
  // Peripherals
  // ==========================================================================
  localparam logic [5:0] IO_MTIME_LOW     = 6'h00;
  localparam logic [5:0] IO_MTIME_HIGH    = 6'h01;
  localparam logic [5:0] IO_MTIMECMP_LOW  = 6'h02;
  localparam logic [5:0] IO_MTIMECMP_HIGH = 6'h03;
  localparam logic [5:0] IO_BRIDGE_STATUS = 6'h04;
  localparam logic [5:0] IO_WATCHDOG_TIME = 6'h05;
  localparam logic [5:0] IO_WATCHDOG_KICK = 6'h06;
  localparam logic [5:0] IO_RESET_CAUSE   = 6'h07;
  localparam logic [5:0] IO_PROTECT_END   = 6'h08;

  localparam int TICK_CYCLES = 50;

  logic        io_store;
  logic [5:0]  tick_count;
  logic        tick;
  logic [63:0] mtime;
  logic [63:0] mtimecmp;
  logic        refused_sticky;
  logic [31:0] watchdog_time;
  logic [31:0] watchdog_count;

  assign io_store = io_enable && io_write;

  // Microsecond tick
  always_ff @(posedge clk_cpu) begin
    if (core_hold[HOLD_TIMER]) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= tick_count == 6'(TICK_CYCLES - 1);
      tick_count <= tick_count == 6'(TICK_CYCLES - 1) ? '0 : tick_count + 6'd1;
    end
  end

  // Timer
  always_ff @(posedge clk_cpu) begin
    if (core_hold[HOLD_TIMER]) begin
      mtime     <= '0;
      mtimecmp  <= '1;
      irq_timer <= 1'b0;
    end else begin
      if (io_store && io_word == IO_MTIME_LOW)          mtime[31:0]     <= io_wdata;
      else if (io_store && io_word == IO_MTIME_HIGH)    mtime[63:32]    <= io_wdata;
      else if (tick)                                    mtime           <= mtime + 64'd1;
      if (io_store && io_word == IO_MTIMECMP_LOW)       mtimecmp[31:0]  <= io_wdata;
      if (io_store && io_word == IO_MTIMECMP_HIGH)      mtimecmp[63:32] <= io_wdata;
      irq_timer <= mtime >= mtimecmp;
    end
  end

  // Bridge status
  always_ff @(posedge clk_cpu) begin
    if (core_hold[HOLD_REGISTER])                            refused_sticky <= 1'b0;
    else if (esc_refused)                                    refused_sticky <= 1'b1;
    else if (io_store && io_word == IO_BRIDGE_STATUS && io_wdata[0]) refused_sticky <= 1'b0;
  end

  // CPU watchdog. The tick runs free, so the first tick after a kick comes
  // anywhere up to 1 us later. The expiry waits for the tick after the count
  // has reached the time, which puts it between time and time + 1 us.
  logic watchdog_restart;

  assign watchdog_restart = io_store && (io_word == IO_WATCHDOG_TIME || io_word == IO_WATCHDOG_KICK);

  always_ff @(posedge clk_cpu) begin
    if (core_hold[HOLD_REGISTER]) begin
      watchdog_time    <= '0;
      watchdog_count   <= '0;
      watchdog_expired <= 1'b0;
    end else begin
      watchdog_expired <= tick && !watchdog_restart && watchdog_time != '0
                       && watchdog_count == watchdog_time;
      if (io_store && io_word == IO_WATCHDOG_TIME) begin
        watchdog_time  <= io_wdata;
        watchdog_count <= '0;
      end else if (watchdog_restart) begin
        watchdog_count <= '0;
      end else if (tick && watchdog_time != '0 && watchdog_count != watchdog_time) begin
        watchdog_count <= watchdog_count + 32'd1;
      end
    end
  end

  assign cause_write = io_store && io_word == IO_RESET_CAUSE;
  assign cause_clear = io_wdata[2:0];

  // Read data, one cycle after the access like the RAM
  always_ff @(posedge clk_cpu) begin
    if (core_hold[HOLD_REGISTER]) begin
      io_rdata <= '0;
    end else if (io_enable && !io_write) begin
      case (io_word)
        IO_MTIME_LOW:     io_rdata <= mtime[31:0];
        IO_MTIME_HIGH:    io_rdata <= mtime[63:32];
        IO_MTIMECMP_LOW:  io_rdata <= mtimecmp[31:0];
        IO_MTIMECMP_HIGH: io_rdata <= mtimecmp[63:32];
        IO_BRIDGE_STATUS: io_rdata <= {30'd0, core_in_reset, refused_sticky};
        IO_WATCHDOG_TIME: io_rdata <= watchdog_time;
        IO_RESET_CAUSE:   io_rdata <= {29'd0, reset_cause};
        IO_PROTECT_END:   io_rdata <= 32'(FW_PROTECT_END);
        default:          io_rdata <= '0;
      endcase
    end
  end

  // ==========================================================================
  // PDI bridge
  // ==========================================================================
  logic        pdi_req;
  logic        pdi_we_hold;
  logic [15:2] pdi_word_hold;
  logic [3:0]  pdi_be_hold;
  logic [31:0] pdi_wdata_hold;
  logic        pdi_ack;
  logic [31:0] pdi_rdata_hold;
  logic        pdi_refused_hold;

  cpu_bridge bridge (
    .clk_cpu          (clk_cpu),
    .reset            (core_hold[HOLD_BRIDGE]),
    .core_in_reset    (core_in_reset),
    .esc_req          (esc_req),
    .esc_we           (esc_we),
    .esc_word         (esc_word),
    .esc_be           (esc_be),
    .esc_wdata        (esc_wdata),
    .esc_done         (esc_done),
    .esc_rdata        (esc_rdata),
    .esc_refused      (esc_refused),
    .pdi_req          (pdi_req),
    .pdi_we_hold      (pdi_we_hold),
    .pdi_word_hold    (pdi_word_hold),
    .pdi_be_hold      (pdi_be_hold),
    .pdi_wdata_hold   (pdi_wdata_hold),
    .pdi_ack          (pdi_ack),
    .pdi_rdata_hold   (pdi_rdata_hold),
    .pdi_refused_hold (pdi_refused_hold)
  );

  cpu_bridge_core bridge_core (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pdi_req          (pdi_req),
    .pdi_we_hold      (pdi_we_hold),
    .pdi_word_hold    (pdi_word_hold),
    .pdi_be_hold      (pdi_be_hold),
    .pdi_wdata_hold   (pdi_wdata_hold),
    .pdi_ack          (pdi_ack),
    .pdi_rdata_hold   (pdi_rdata_hold),
    .pdi_refused_hold (pdi_refused_hold),
    .pb_req           (pb_req),
    .pb_we            (pb_we),
    .pb_addr          (pb_addr),
    .pb_be            (pb_be),
    .pb_wdata         (pb_wdata),
    .pb_ack           (pb_ack),
    .pb_rdata         (pb_rdata),
    .pb_refused       (pb_refused)
  );

endmodule
