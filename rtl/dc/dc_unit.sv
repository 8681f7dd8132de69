// ============================================================================
// dc_unit.sv
// Distributed clocks: time, receive times, loop, SYNC, LATCH
// ============================================================================

module dc_unit
  import floe_esc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // Frame side
  input  logic                  reg_rd_req,
  input  logic [11:0]           reg_rd_addr,
  output logic                  reg_rd_hit,
  output logic [7:0]            reg_rdata,
  input  logic                  reg_wr_en,
  input  logic [11:0]           reg_wr_addr,
  input  logic [7:0]            reg_wr_data,
  input  logic                  frame_end_good,
  input  logic                  frame_end_bad,

  // PDI side, 32-bit, acknowledged two cycles after the request
  input  logic                  pdi_req,
  input  logic                  pdi_we,
  input  logic [11:2]           pdi_addr,
  input  logic [3:0]            pdi_be,
  input  logic [31:0]           pdi_wdata,
  output logic                  pdi_ack,
  output logic                  pdi_hit,
  output logic [31:0]           pdi_rdata,

  // Receive time sources
  input  logic [15:0]           station_addr,
  input  nibble_t               rx_stream [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  rx_sof,
  input  logic [NUM_PORTS-1:0]  rx_sof_early,
  input  logic [NUM_PORTS-1:0]  tx_phase_early,
  input  logic [NUM_PORTS-1:0]  rx_frame_bad,
  input  nibble_t               epu_in,

  // Time and events
  output logic [63:0]           system_time,
  output logic                  sync0_pulse,
  output logic                  sync1_pulse,
  output logic                  sync0_active,
  output logic                  sync0_pin,
  output logic                  sync1_pin,
  input  logic                  latch0_pin,
  input  logic                  latch1_pin,
  output logic                  latch_event,
  output logic                  sync0_event,
  output logic                  sync1_event
);

  // ==========================================================================
  // Fixed offsets
  // ==========================================================================
  // Receive times are taken at the first strobe on the slot grid. That strobe
  // leaves the elastic buffer RX_START cycles plus the rounding after the
  // capture, which is 30 ns after the RX edge, so the frame start in local
  // time is the strobe cycle less 30 + 10 RX_START ns plus the rounding. LATCH edges reach
  // the edge detector two cycles after the pin, and the SYNC compare runs
  // two cycles ahead of the pin register.
  localparam logic [63:0] RX_TIME_LAG  = 64'(30 + 10 * RX_START);
  localparam logic [63:0] LATCH_LAG    = 64'd20;
  localparam logic [63:0] SYNC_LEAD    = 64'd20;

  // Loop defaults, derived in the specification
  localparam logic [15:0] RATE_GAIN_RESET   = 16'h29F1;
  localparam logic [7:0]  RATE_DEPTH_RESET  = 8'h04;
  localparam logic [15:0] PHASE_GAIN_RESET  = 16'h2000;
  localparam logic [7:0]  PHASE_DEPTH_RESET = 8'h00;

  // ==========================================================================
  // Frame write staging
  // ==========================================================================
  function automatic logic frame_writable(input int offset);
    return (offset >= 'h10 && offset <= 'h2B) || offset == 'h30 || offset == 'h31 ||
           (offset >= 'h34 && offset <= 'h37) || offset == 'h80 || offset == 'h81 ||
           (offset >= 'h90 && offset <= 'h97) || (offset >= 'hA0 && offset <= 'hA9);
  endfunction

  logic         frame_end;
  logic         commit;
  logic         wr_dc;
  logic [7:0]   stage [256];
  logic [255:0] stage_flag;

  assign frame_end = frame_end_good || frame_end_bad;
  assign commit    = frame_end_good;

  // Frame write entry
  // The frame write is registered before any decode, so it reaches its
  // staging register one cycle after reg_wr_en, while the reads keep their
  // latency. The 54 staged bytes need one copy, and the keep stops
  // synthesis from merging it with the copies of esc_regs.
  //
  // The delay cannot move a write across a frame end. epu issues the write
  // of a data byte in the slot of the byte after it, so the last register
  // write of a frame is followed by at least the rest of the working counter
  // and the FCS (40 cycles) before the end marker enters epu, and by
  // EPU_LATENCY more cycles before frame_end_good or frame_end_bad. A frame
  // that ends early has its last write within eight cycles of the marker.
  logic        frame_entry_en;
  logic [11:0] frame_entry_addr;
  logic [7:0]  frame_entry_data;

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) frame_entry_en <= 1'b0;
    else             frame_entry_en <= reg_wr_en;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    frame_entry_addr <= reg_wr_addr;
    frame_entry_data <= reg_wr_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core) begin
    if (frame_end && frame_entry_en)
      $error("dc_unit: frame write in its entry register at a frame end");
  end
`endif

  assign wr_dc = frame_entry_en && frame_entry_addr[11:8] == 4'h9;

  for (genvar i = 0; i < 256; i++) begin : g_stage
    if (frame_writable(i)) begin : g_byte
      wire write = wr_dc && frame_entry_addr[7:0] == 8'(i);

      // A write decoded in the frame-end cycle would count for the next frame
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)    stage_flag[i] <= 1'b0;
        else if (write)     stage_flag[i] <= 1'b1;
        else if (frame_end) stage_flag[i] <= 1'b0;
      end

      always_ff @(posedge clk_core) begin
        if (write) stage[i] <= frame_entry_data;
      end
    end else begin : g_none
      assign stage_flag[i] = 1'b0;
      assign stage[i]      = 8'h00;
    end
  end

  function automatic logic commits(input int offset);
    return commit && stage_flag[offset];
  endfunction

  // Frame reads that re-arm a single-shot latch: 0x09B0, 0x09B8, 0x09C0, 0x09C8
  logic [3:0] rearm_staged;
  logic [3:0] rearm_read;

  always_comb begin
    rearm_read = '0;
    for (int k = 0; k < 4; k++) begin
      rearm_read[k] = reg_rd_req && reg_rd_addr == 12'(12'h9B0 + 8*k);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) rearm_staged <= '0;
    else             rearm_staged <= rearm_read | (frame_end ? 4'h0 : rearm_staged);
  end

  // ==========================================================================
  // PDI entry
  // ==========================================================================
  // The PDI request is registered before any decode, so an access acts in
  // the cycle after pdi_req and is answered one cycle later. The write
  // decode, the answer and each byte of the image multiplexer have their
  // own copy to keep the address nets short. The keep on each block stops
  // synthesis from merging the copies.
  localparam int COPY_DECODE = 0;   // writes and read side effects
  localparam int COPY_ANSWER = 1;   // hit and answer
  localparam int COPIES      = 2;

  logic [COPIES-1:0]       entry_req;
  logic [COPIES-1:0]       entry_we;
  logic [COPIES-1:0][11:2] entry_addr;
  logic [3:0][7:2]         entry_lane_addr;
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_entry_lane
    (* keep *)
    always_ff @(posedge clk_core) begin
      entry_lane_addr[lane] <= pdi_addr[7:2];
    end
  end

  always_ff @(posedge clk_core) begin
    entry_be    <= pdi_be;
    entry_wdata <= pdi_wdata;
  end

  // Writes and read side effects
  wire pdi_dc_write = entry_req[COPY_DECODE] && entry_we[COPY_DECODE] && entry_addr[COPY_DECODE][11:8] == 4'h9;

  function automatic logic pdi_writes(input int offset);
    return pdi_dc_write && entry_addr[COPY_DECODE][7:2] == 6'(offset >> 2) && entry_be[offset % 4];
  endfunction

  function automatic logic [7:0] pdi_byte(input int offset);
    return entry_wdata[8*(offset % 4) +: 8];
  endfunction

  function automatic logic pdi_reads(input int offset);
    return entry_req[COPY_DECODE] && !entry_we[COPY_DECODE] && entry_addr[COPY_DECODE][11:8] == 4'h9
        && entry_addr[COPY_DECODE][7:2] == 6'(offset >> 2);
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [31:0] delay;
  logic [15:0] rate_gain;
  logic [7:0]  phase_depth;
  logic [7:0]  rate_depth;
  logic [15:0] phase_gain;
  logic [7:0]  cyclic_control;
  logic [7:0]  activation;
  logic [15:0] pulse_length;
  logic [31:0] cycle0;
  logic [31:0] cycle1;
  logic [7:0]  latch0_control;
  logic [7:0]  latch1_control;

  wire sync_pdi   = cyclic_control[0];
  wire latch0_pdi = cyclic_control[4];
  wire latch1_pdi = cyclic_control[5];

  // A commit and a PDI write in one cycle: the commit is applied last
  `define DC_FRAME_BYTE(target, offset)                                          \
    if (commits(offset)) target <= stage[offset];

  `define DC_SHARED_BYTE(target, offset, pdi_side)                               \
    if (!(pdi_side) && commits(offset))           target <= stage[offset];       \
    else if ((pdi_side) && pdi_writes(offset))    target <= pdi_byte(offset);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      delay          <= '0;
      rate_gain      <= RATE_GAIN_RESET;
      phase_depth    <= PHASE_DEPTH_RESET;
      rate_depth     <= RATE_DEPTH_RESET;
      phase_gain     <= PHASE_GAIN_RESET;
      cyclic_control <= '0;
      activation     <= '0;
      pulse_length   <= '0;
      cycle0         <= '0;
      cycle1         <= '0;
      latch0_control <= '0;
      latch1_control <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        `DC_FRAME_BYTE(delay[8*b +: 8], 'h28 + b)
        `DC_SHARED_BYTE(cycle0[8*b +: 8], 'hA0 + b, sync_pdi)
        `DC_SHARED_BYTE(cycle1[8*b +: 8], 'hA4 + b, sync_pdi)
      end
      for (int b = 0; b < 2; b++) begin
        `DC_FRAME_BYTE(rate_gain[8*b +: 8], 'h30 + b)
        `DC_FRAME_BYTE(phase_gain[8*b +: 8], 'h36 + b)
        if (pdi_writes('h82 + b)) pulse_length[8*b +: 8] <= pdi_byte('h82 + b);
      end
      `DC_FRAME_BYTE(phase_depth, 'h34)
      `DC_FRAME_BYTE(rate_depth, 'h35)
      if (commits('h80)) cyclic_control <= stage['h80] & 8'h31;
      `DC_SHARED_BYTE(activation, 'h81, sync_pdi)
      `DC_SHARED_BYTE(latch0_control, 'hA8, latch0_pdi)
      `DC_SHARED_BYTE(latch1_control, 'hA9, latch1_pdi)
      activation[7:3]     <= '0;
      latch0_control[7:2] <= '0;
      latch1_control[7:2] <= '0;
      phase_depth[7:4]    <= '0;
      rate_depth[7:4]     <= '0;
    end
  end

  // Start time bytes and the re-arm of the cyclic unit
  logic [7:0]  start_write;
  logic [63:0] start_data;
  logic        sync_rearm;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (!sync_pdi && commits('h90 + b)) begin
        start_write[b]       = 1'b1;
        start_data[8*b +: 8] = stage['h90 + b];
      end else begin
        start_write[b]       = sync_pdi && pdi_writes('h90 + b);
        start_data[8*b +: 8] = pdi_byte('h90 + b);
      end
    end
    sync_rearm = start_write != '0 ||
                 (!sync_pdi && commits('h81)) || (sync_pdi && pdi_writes('h81));
  end

  // ==========================================================================
  // Local time and system time
  // ==========================================================================
  // Every time register gains the same step in the same cycle through one
  // 64-bit add, so each one is an exact copy of local or system time at a
  // fixed offset. An offset commit adds its change to the system time copies
  // in one cycle.
  logic [3:0]  step;           // from the loop, for the next cycle
  logic [3:0]  step_now;
  logic [63:0] system_step;
  logic [63:0] rx_local;       // local time less RX_TIME_LAG
  logic [63:0] rx_local_prev;
  logic [63:0] lead_time;      // system time plus SYNC_LEAD
  logic [63:0] lag_time;       // system time less LATCH_LAG
  logic [63:0] offset;
  logic [63:0] offset_before;
  logic        offset_load;
  logic [63:0] offset_change;
  logic [1:0]  offset_apply;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step_now      <= 4'd10;
      system_step   <= 64'd10;
      system_time   <= '0;
      rx_local      <= -RX_TIME_LAG;
      rx_local_prev <= -RX_TIME_LAG;
      lead_time     <= SYNC_LEAD;
      lag_time      <= -LATCH_LAG;
    end else begin
      step_now      <= step;
      system_step   <= offset_apply[1] ? offset_change + 64'(step) : 64'(step);
      rx_local      <= rx_local + 64'(step_now);
      rx_local_prev <= rx_local;
      system_time   <= system_time + system_step;
      lead_time     <= lead_time + system_step;
      lag_time      <= lag_time + system_step;
    end
  end

  // System time offset, frame commit only. The register takes the commit at
  // once, and the difference reaches system time four cycles after the
  // commit cycle through offset_apply.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offset        <= '0;
      offset_before <= '0;
      offset_load   <= 1'b0;
      offset_change <= '0;
      offset_apply  <= '0;
    end else begin
      offset_load   <= 1'b0;
      offset_before <= offset;
      offset_apply  <= {offset_apply[0], offset_load};
      if (offset_load) offset_change <= offset - offset_before;
      for (int b = 0; b < 8; b++) begin
        if (commits('h20 + b)) begin
          offset[8*b +: 8] <= stage['h20 + b];
          offset_load      <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Receive times
  // ==========================================================================
  logic [31:0] port_start [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_done;
  logic [NUM_PORTS-1:0] port_keep;
  logic [2:0]  port_rounding [NUM_PORTS];
  logic [31:0] rx_time [NUM_PORTS];
  logic [2:0]  rx_rounding [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    dc_rx_stamp #(
      .TIME_WIDTH (32),
      .USE_SOF    (1'b1)
    ) stamp (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .stream       (rx_stream[p]),
      .sof          (rx_sof[p]),
      .sof_early    (rx_sof_early[p]),
      .frame_bad    (rx_frame_bad[p]),
      .station_addr (station_addr),
      .time_now     (rx_local[31:0]),
      .start_time   (port_start[p]),
      .done         (port_done[p]),
      .keep         (port_keep[p]),
      .rounding     (port_rounding[p])
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        rx_time[p]     <= '0;
        rx_rounding[p] <= '0;
      end else if (port_done[p] && port_keep[p]) begin
        rx_time[p]     <= port_start[p];
        rx_rounding[p] <= port_rounding[p];
      end
    end
  end

  // Processing unit: epu_in follows the RX stream by one cycle, so it takes
  // local time of the cycle before and equals the receive time of the port
  // by which the frame entered.
  logic [63:0] pu_start;
  logic        pu_done;
  logic        pu_keep;
  logic [63:0] pu_system;        // system time at pu_start, for frame reads
  logic [63:0] pu_held_local;
  logic [63:0] pu_held_system;
  logic        pu_held_keep;
  logic [63:0] pu_time;

  dc_rx_stamp #(
    .TIME_WIDTH (64),
    .USE_SOF    (1'b0)
  ) pu_stamp (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .stream       (epu_in),
    .sof          (1'b0),
    .sof_early    (1'b0),
    .frame_bad    (1'b0),
    .station_addr (station_addr),
    .time_now     (rx_local_prev),
    .start_time   (pu_start),
    .done         (pu_done),
    .keep         (pu_keep),
    .rounding     ()
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pu_system      <= '0;
      pu_held_local  <= '0;
      pu_held_system <= '0;
      pu_held_keep   <= 1'b0;
      pu_time        <= '0;
    end else begin
      pu_system <= pu_start + offset;

      // Held from the frame-end marker at epu_in to frame_end_good
      if (pu_done) begin
        pu_held_local  <= pu_start;
        pu_held_system <= pu_system;
        pu_held_keep   <= pu_keep;
      end
      if (commit && pu_held_keep) pu_time <= pu_held_local;
      if (frame_end) pu_held_keep <= 1'b0;
    end
  end

  // Receive wait in ns from the slot rounding and the half cycle
  function automatic logic [7:0] wait_ns(input logic [2:0] rounding);
    return {3'd0, rounding, 2'd0} + {5'd0, rounding};
  endfunction

  // Port that gave the frame at epu_in. port_ring passes the stream of one
  // port to epu_in one cycle late, so a port stays the source while every
  // strobe at epu_in repeats that port's strobe of the cycle before.
  nibble_t              rx_last [NUM_PORTS];
  logic [NUM_PORTS-1:0] rx_in_frame;
  logic [NUM_PORTS-1:0] rx_first_last;
  logic                 epu_in_frame;
  logic [NUM_PORTS-1:0] pu_source;
  logic [7:0]           source_wait;
  logic [7:0]           pu_wait;
  logic [63:0]          compare_time;

  always_comb begin
    source_wait = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (pu_source[p]) source_wait = wait_ns(port_rounding[p]);
    end
  end

  // A packed copy of the port streams, read by member
  nibble_t [NUM_PORTS-1:0] rx_packed;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) rx_packed[p] = rx_stream[p];
  end

  // The compare takes the wait of its own frame off the receive time, so it
  // refers to the RX edge and not to the slot instant, and the master must
  // write the delay to the same point. Frame reads of 0x0910 keep pu_system,
  // because the departure of the frame follows the slot instant.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int p = 0; p < NUM_PORTS; p++) rx_last[p] <= NIBBLE_IDLE;
      rx_in_frame   <= '0;
      rx_first_last <= '0;
      epu_in_frame  <= 1'b0;
      pu_source     <= '0;
      pu_wait       <= '0;
      compare_time  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        rx_last[p]       <= rx_stream[p];
        rx_first_last[p] <= rx_packed[p].stb && rx_packed[p].dv && !rx_in_frame[p];
        if (rx_packed[p].stb) rx_in_frame[p] <= rx_packed[p].dv;
      end

      if (epu_in.stb) begin
        epu_in_frame <= epu_in.dv;
        for (int p = 0; p < NUM_PORTS; p++) begin
          pu_source[p] <= (epu_in_frame ? pu_source[p] : rx_first_last[p]) && rx_last[p] == epu_in;
        end
      end

      if (pu_done) pu_wait <= source_wait;
      compare_time <= pu_held_system - 64'(pu_wait);
    end
  end

`ifndef SYNTHESIS
  // compare_time follows pu_done by two cycles
  logic pu_done_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) pu_done_last <= 1'b0;
    else             pu_done_last <= pu_done;
    if (rst_core_n && commit && (pu_done || pu_done_last))
      $error("dc_unit: frame end within two cycles of the epu_in frame end");
  end
`endif

  // ==========================================================================
  // Drift loop
  // ==========================================================================
  logic [63:0] compare_value;
  logic        compare;
  logic        compare_wide;
  logic [31:0] difference;
  logic [15:0] speed_difference;

  // Bytes of 0x0910 the frame did not write compare equal
  always_comb begin
    compare      = 1'b0;
    compare_wide = 1'b0;
    for (int b = 0; b < 8; b++) begin
      compare_value[8*b +: 8] = stage_flag['h10 + b] ? stage['h10 + b] : pu_held_system[8*b +: 8];
      if (commits('h10 + b)) compare = 1'b1;
      if (b >= 4 && commits('h10 + b)) compare_wide = 1'b1;
    end
  end

  dc_loop loop (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .compare          (compare),
    .compare_wide     (compare_wide),
    .own_time         (compare_time),
    .received         (compare_value),
    .delay            (delay),
    .clear            (offset_load),
    .phase_gain       (phase_gain),
    .phase_depth      (phase_depth[3:0]),
    .rate_gain        (rate_gain),
    .rate_depth       (rate_depth[3:0]),
    .difference       (difference),
    .speed_difference (speed_difference),
    .step             (step)
  );

  // ==========================================================================
  // SYNC0 and SYNC1
  // ==========================================================================
  logic [63:0] next0;
  logic [63:0] next1;
  logic        sync0_status;
  logic        sync1_status;
  logic        sync_status_clear;

  assign sync_status_clear = pdi_reads('h8C);

  dc_sync cyclic (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .lead_time    (lead_time),
    .activation   (activation[2:0]),
    .rearm        (sync_rearm),
    .start_write  (start_write),
    .start_data   (start_data),
    .cycle0       (cycle0),
    .cycle1       (cycle1),
    .pulse_length (pulse_length),
    .status_clear (sync_status_clear),
    .next0        (next0),
    .next1        (next1),
    .status0      (sync0_status),
    .status1      (sync1_status),
    .pulse0       (sync0_pulse),
    .pulse1       (sync1_pulse),
    .pin0         (sync0_pin),
    .pin1         (sync1_pin)
  );

  assign sync0_active = activation[0] && activation[1];
  assign sync0_event  = sync0_status;
  assign sync1_event  = sync1_status;

  // ==========================================================================
  // LATCH0 and LATCH1
  // ==========================================================================
  logic [63:0] latch_time [4];     // latch0 positive, negative, latch1 positive, negative
  logic [2:0]  latch0_status;
  logic [2:0]  latch1_status;
  logic [3:0]  rearm;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rearm[k] = (commit && rearm_staged[k]) || pdi_reads('hB0 + 8*k);
    end
  end

  dc_latch latch0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pin            (latch0_pin),
    .stamp_time     (lag_time),
    .control        (latch0_control[1:0]),
    .rearm_positive (rearm[0]),
    .rearm_negative (rearm[1]),
    .time_positive  (latch_time[0]),
    .time_negative  (latch_time[1]),
    .status         (latch0_status)
  );

  dc_latch latch1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pin            (latch1_pin),
    .stamp_time     (lag_time),
    .control        (latch1_control[1:0]),
    .rearm_positive (rearm[2]),
    .rearm_negative (rearm[3]),
    .time_positive  (latch_time[2]),
    .time_negative  (latch_time[3]),
    .status         (latch1_status)
  );

  assign latch_event = |{latch0_status[1:0], latch1_status[1:0]};

  // ==========================================================================
  // Register image
  // ==========================================================================
  logic [31:0] rounding_ns;
  logic [31:0] tx_phase_ns;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rounding_ns[8*p +: 8] = wait_ns(rx_rounding[p]);
      tx_phase_ns[8*p +: 8] = tx_phase_early[p] ? 8'd5 : 8'd0;
    end
  end

  // Word of 0x0900 + 4*index and its bytes with logic. The frame side reads
  // the system time at its own receive time, the PDI side the live value.
  function automatic logic [35:0] image(input logic [5:0] index, input logic [63:0] system_value);
    logic [31:0] word;
    logic [3:0]  hit;
    word = '0;
    hit  = 4'hF;
    unique case (index)
      6'h00, 6'h01, 6'h02, 6'h03: word = rx_time[index[1:0]];
      6'h04: word = system_value[31:0];
      6'h05: word = system_value[63:32];
      6'h06: word = pu_time[31:0];
      6'h07: word = pu_time[63:32];
      6'h08: word = offset[31:0];
      6'h09: word = offset[63:32];
      6'h0A: word = delay;
      6'h0B: word = difference;
      6'h0C: word = {speed_difference, rate_gain};
      6'h0D: word = {phase_gain, rate_depth, phase_depth};
      6'h0E: word = rounding_ns;
      6'h0F: word = tx_phase_ns;
      6'h20: word = {pulse_length, activation, cyclic_control};
      6'h23: begin word = {7'd0, sync1_status, 7'd0, sync0_status, 16'h0000}; hit = 4'b1100; end
      6'h24: word = next0[31:0];
      6'h25: word = next0[63:32];
      6'h26: word = next1[31:0];
      6'h27: word = next1[63:32];
      6'h28: word = cycle0;
      6'h29: word = cycle1;
      6'h2A: begin word = {16'h0000, latch1_control, latch0_control}; hit = 4'b0011; end
      6'h2B: begin word = {5'd0, latch1_status, 5'd0, latch0_status, 16'h0000}; hit = 4'b1100; end
      6'h2C: word = latch_time[0][31:0];
      6'h2D: word = latch_time[0][63:32];
      6'h2E: word = latch_time[1][31:0];
      6'h2F: word = latch_time[1][63:32];
      6'h30: word = latch_time[2][31:0];
      6'h31: word = latch_time[2][63:32];
      6'h32: word = latch_time[3][31:0];
      6'h33: word = latch_time[3][63:32];
      default: hit = 4'h0;
    endcase
    return {hit, word};
  endfunction

  // ==========================================================================
  // Frame-side read pipeline
  // ==========================================================================
  // Address, word, byte, two delay stages: exactly PORTA_LATENCY registers
  // from reg_rd_req to reg_rdata, as in esc_regs.
  logic        read_valid_1, read_valid_2, read_valid_3, read_valid_4;
  logic [7:0]  read_offset_1;
  logic [1:0]  read_lane_2;
  logic [31:0] read_word_2;
  logic [3:0]  read_hits_2;
  logic [7:0]  read_byte_3, read_byte_4;
  logic        read_hit_3, read_hit_4;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid_1  <= 1'b0;
      read_valid_2  <= 1'b0;
      read_valid_3  <= 1'b0;
      read_valid_4  <= 1'b0;
      read_offset_1 <= '0;
      read_lane_2   <= '0;
      read_word_2   <= '0;
      read_hits_2   <= '0;
      read_byte_3   <= '0;
      read_hit_3    <= 1'b0;
      read_byte_4   <= '0;
      read_hit_4    <= 1'b0;
      reg_rd_hit    <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      read_valid_1  <= reg_rd_req && reg_rd_addr[11:8] == 4'h9;
      read_offset_1 <= reg_rd_addr[7:0];

      read_valid_2  <= read_valid_1;
      read_lane_2   <= read_offset_1[1:0];
      {read_hits_2, read_word_2} <= image(read_offset_1[7:2], pu_system);

      read_valid_3  <= read_valid_2;
      read_byte_3   <= read_word_2[8*read_lane_2 +: 8];
      read_hit_3    <= read_hits_2[read_lane_2];

      read_valid_4  <= read_valid_3;
      read_byte_4   <= read_byte_3;
      read_hit_4    <= read_valid_3 && read_hit_3;

      reg_rd_hit    <= read_valid_4 && read_hit_4;
      reg_rdata     <= read_byte_4;
    end
  end

  // ==========================================================================
  // PDI read
  // ==========================================================================
  // A read of 0x0910 holds the upper half of the same system time for the
  // read of 0x0914 that follows, so the two reads are never torn.
  logic [31:0] system_high_held;
  logic [31:0] pdi_image [64];
  logic [3:0]  pdi_image_hit [64];
  logic [11:2] answer_addr;
  logic [31:0] pdi_word;
  wire         pdi_dc = answer_addr[11:8] == 4'h9;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      {pdi_image_hit[index], pdi_image[index]} = image(6'(index), {system_high_held, system_time[31:0]});
    end
  end

  assign answer_addr = entry_addr[COPY_ANSWER];

  for (genvar lane = 0; lane < 4; lane++) begin : g_pdi_lane
    assign pdi_word[8*lane +: 8] = pdi_image[entry_lane_addr[lane]][8*lane +: 8];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pdi_ack          <= 1'b0;
      pdi_hit          <= 1'b0;
      pdi_rdata        <= '0;
      system_high_held <= '0;
    end else begin
      pdi_ack          <= entry_req[COPY_ANSWER];
      pdi_hit          <= entry_req[COPY_ANSWER] && pdi_dc && pdi_image_hit[answer_addr[7:2]] != 4'h0;
      pdi_rdata        <= (entry_req[COPY_ANSWER] && !entry_we[COPY_ANSWER] && pdi_dc) ? pdi_word : 32'h0;
      if (entry_req[COPY_ANSWER] && !entry_we[COPY_ANSWER] && answer_addr == 10'(12'h910 >> 2))
        system_high_held <= system_time[63:32];
    end
  end

  `undef DC_FRAME_BYTE
  `undef DC_SHARED_BYTE

endmodule
