// ============================================================================
// sm_unit.sv
// One SyncManager, range compare and buffer state
// ============================================================================

module sm_unit
  import floe_esc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  sm_cfg_t     cfg,

  // Frame side
  input  logic        fs_valid,
  input  logic [15:0] fs_addr,
  input  logic        fs_write,
  input  logic        fs_lower,
  output logic        fs_hit,
  output logic        fs_win,
  output logic [15:0] fs_target,
  input  logic        frame_end_good,
  input  logic        frame_end_bad,

  // Port B
  input  logic        pb_valid,
  input  logic [15:0] pb_addr,
  input  logic [3:0]  pb_be,
  input  logic        pb_write,
  input  logic        pb_lower,
  output logic        pb_hit,
  output logic        pb_win,
  output logic [15:0] pb_target,
  input  logic        pb_gnt,

  // Status and events
  output logic [7:0]  status,
  output logic        pdi_event,
  output logic        ecat_event
);

  // ==========================================================================
  // Configuration shadow
  // ==========================================================================

  // Bounds are registered from sm_cfg, so the compares below see plain
  // registers. A check in the cycle in which sm_cfg changes is therefore
  // answered from the previous configuration, and the change resets the
  // buffer state at the end of that cycle, after the check.
  logic [39:0] key;
  logic [39:0] key_q;
  logic        usable;
  logic        restart;

  assign key = {cfg.phys_start, cfg.length, cfg.mode, cfg.direction,
                cfg.irq_ecat, cfg.irq_pdi, cfg.wdog_enable, cfg.enable};

  assign usable = cfg.enable && !cfg.pdi_deactivate && cfg.length != 16'd0
               && (cfg.mode == SM_MODE_BUFFERED || cfg.mode == SM_MODE_MAILBOX)
               && (cfg.direction == SM_DIR_READ || cfg.direction == SM_DIR_WRITE);

  assign restart = !usable || key != key_q;

  logic        active;
  logic        buffered;
  logic        fs_writes;
  logic        irq_ecat;
  logic        irq_pdi;
  logic [15:0] start;
  logic [16:0] last;
  logic [16:0] end_visible;
  logic [17:0] end_range;
  logic [15:0] delta [1:2];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      key_q       <= '0;
      active      <= 1'b0;
      buffered    <= 1'b0;
      fs_writes   <= 1'b0;
      irq_ecat    <= 1'b0;
      irq_pdi     <= 1'b0;
      start       <= '0;
      last        <= '0;
      end_visible <= '0;
      end_range   <= '0;
      delta       <= '{default: '0};
    end else begin
      key_q       <= key;
      active      <= usable;
      buffered    <= cfg.mode == SM_MODE_BUFFERED;
      fs_writes   <= cfg.direction == SM_DIR_WRITE;
      irq_ecat    <= cfg.irq_ecat;
      irq_pdi     <= cfg.irq_pdi;
      start       <= cfg.phys_start;
      last        <= 17'(cfg.phys_start) + 17'(cfg.length) - 17'd1;
      end_visible <= 17'(cfg.phys_start) + 17'(cfg.length);
      end_range   <= 18'(cfg.phys_start) + 18'(cfg.length)
                   + (cfg.mode == SM_MODE_BUFFERED ? {1'b0, cfg.length, 1'b0} : 18'd0);
      delta[1]    <= cfg.length;
      delta[2]    <= {cfg.length[14:0], 1'b0};
    end
  end

  // ==========================================================================
  // Frame-side compare
  // ==========================================================================

  logic fs_above;
  logic fs_visible;
  logic fs_first;
  logic fs_last;

  assign fs_above   = fs_addr >= start;
  assign fs_visible = fs_above && 17'(fs_addr) < end_visible;
  assign fs_hit     = active && fs_above && 18'(fs_addr) < end_range;
  assign fs_first   = fs_addr == start;
  assign fs_last    = 17'(fs_addr) == last;

  // ==========================================================================
  // Port B compare
  // ==========================================================================

  // Word compares once, then each byte lane from the low address bits
  logic [13:0] word;
  logic        word_above_start, word_at_start;
  logic        word_below_visible, word_at_visible;
  logic        word_below_range, word_at_range;
  logic        word_at_last;
  logic [3:0]  byte_visible, byte_range, byte_first, byte_last;

  assign word               = pb_addr[15:2];
  assign word_above_start   = word > start[15:2];
  assign word_at_start      = word == start[15:2];
  assign word_below_visible = 15'(word) < end_visible[16:2];
  assign word_at_visible    = 15'(word) == end_visible[16:2];
  assign word_below_range   = 16'(word) < end_range[17:2];
  assign word_at_range      = 16'(word) == end_range[17:2];
  assign word_at_last       = 15'(word) == last[16:2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic above;
      above           = word_above_start || (word_at_start && 2'(i) >= start[1:0]);
      byte_visible[i] = above && (word_below_visible || (word_at_visible && 2'(i) < end_visible[1:0]));
      byte_range[i]   = above && (word_below_range || (word_at_range && 2'(i) < end_range[1:0]));
      byte_first[i]   = word_at_start && 2'(i) == start[1:0];
      byte_last[i]    = word_at_last && 2'(i) == last[1:0];
    end
  end

  logic [3:0] pb_inside;
  logic       pb_any_visible;
  logic       pb_first;
  logic       pb_last;
  logic       pb_outside;

  assign pb_inside      = pb_be & byte_visible;
  assign pb_any_visible = |pb_inside;
  assign pb_first       = |(pb_inside & byte_first);
  assign pb_last        = |(pb_inside & byte_last);
  assign pb_outside     = |(pb_be & ~byte_visible);
  assign pb_hit         = active && |(pb_be & byte_range);

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  typedef struct packed {
    logic       full;
    logic [1:0] write_buf;
    logic [1:0] read_buf;
    logic [1:0] spare_buf;
    logic [1:0] newest;
    logic       new_data;
    logic       open_fs;
    logic       open_pb;
    logic       pending;
    logic       read_pending;
    logic       pb_complete;
    logic       event_write;
    logic       event_read;
  } state_t;

  localparam state_t STATE_RESET = '{
    full: 1'b0, write_buf: 2'd0, read_buf: 2'd1, spare_buf: 2'd2, newest: 2'd3,
    new_data: 1'b0, open_fs: 1'b0, open_pb: 1'b0, pending: 1'b0,
    read_pending: 1'b0, pb_complete: 1'b0, event_write: 1'b0, event_read: 1'b0
  };

  state_t state;
  state_t granted;
  state_t state_next;

  // Port B completion at its grant
  always_comb begin
    granted = state;
    if (pb_gnt && state.pb_complete) begin
      granted.pb_complete = 1'b0;
      if (!buffered) begin
        granted.full = !fs_writes;
        if (fs_writes) granted.event_read  = 1'b1;
        else           granted.event_write = 1'b1;
      end else if (!fs_writes) begin
        granted.newest      = state.write_buf;
        granted.write_buf   = state.spare_buf;
        granted.spare_buf   = state.write_buf;
        granted.new_data    = 1'b1;
        granted.event_write = 1'b1;
      end else begin
        granted.event_read  = 1'b1;
      end
    end
  end

  // Frame-side rule
  logic       fs_allow;
  logic       fs_newest;
  logic [1:0] fs_buffer;

  always_comb begin
    fs_allow = fs_visible && fs_write == fs_writes && !granted.pending;
    if (!granted.open_fs) begin
      fs_allow = fs_allow && fs_first
              && !(!buffered && (fs_write ? granted.full : !granted.full));
    end
    fs_newest = buffered && !fs_write && fs_first && granted.new_data;
    if (!buffered)      fs_buffer = 2'd0;
    else if (fs_write)  fs_buffer = granted.write_buf;
    else if (fs_newest) fs_buffer = granted.spare_buf;
    else                fs_buffer = granted.read_buf;
  end

  // Both sums are formed beside the compare, so only the buffer select
  // follows the rule
  logic [15:0] fs_second, fs_third;

  assign fs_second = fs_addr + delta[1];
  assign fs_third  = fs_addr + delta[2];
  assign fs_target = fs_buffer == 2'd0 ? fs_addr : fs_buffer == 2'd1 ? fs_second : fs_third;

  // Port B rule, the enabled bytes of the visible range in ascending order
  logic       pb_allow;
  logic       pb_newest;
  logic [1:0] pb_buffer;

  always_comb begin
    pb_allow = pb_any_visible && pb_write == !fs_writes && !(pb_write && pb_outside);
    if (!granted.open_pb) begin
      pb_allow = pb_allow && pb_first
              && !(!buffered && (pb_write ? granted.full : !granted.full));
    end
    pb_newest = buffered && !pb_write && pb_first && granted.new_data;
    if (!buffered)      pb_buffer = 2'd0;
    else if (pb_write)  pb_buffer = granted.write_buf;
    else if (pb_newest) pb_buffer = granted.spare_buf;
    else                pb_buffer = granted.read_buf;
  end

  logic [15:0] pb_second, pb_third;

  assign pb_second = pb_addr + delta[1];
  assign pb_third  = pb_addr + delta[2];
  assign pb_target = pb_buffer == 2'd0 ? pb_addr : pb_buffer == 2'd1 ? pb_second : pb_third;

  // ==========================================================================
  // Next state
  // ==========================================================================

  // The takes come last, after the compare and the priority across the
  // bank, so the next state is built for each of their four values and the
  // takes only select. A frame-side check never falls in a frame-end cycle
  // (asserted in sm_bank), so frame end uses the pending bits before it.
  logic fs_take;
  logic pb_take;
  logic commit;
  logic commit_buffer;
  logic set_write_event;
  logic set_read_event;
  logic frame_end;

  assign fs_win  = fs_hit && !fs_lower && fs_allow;
  assign pb_win  = pb_hit && !pb_lower && pb_allow;
  assign fs_take = fs_valid && fs_win;
  assign pb_take = pb_valid && pb_win;

  assign frame_end       = frame_end_good || frame_end_bad;
  assign commit          = frame_end_good && granted.pending;
  assign commit_buffer   = commit && buffered;
  assign set_write_event = commit && (buffered || fs_writes);
  assign set_read_event  = (commit && !buffered && !fs_writes)
                        || (frame_end_good && granted.read_pending);

  state_t variant [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic   fs_taken;
      logic   pb_taken;
      logic   newest_taken;
      logic   clear_write_event;
      logic   clear_read_event;
      state_t next;

      fs_taken          = v[0];
      pb_taken          = v[1];
      newest_taken      = (fs_taken && fs_newest) || (pb_taken && pb_newest);
      clear_write_event = (fs_taken && fs_first && !fs_write) || (pb_taken && pb_first && !pb_write);
      clear_read_event  = (fs_taken && fs_first && fs_write) || (pb_taken && pb_first && pb_write);

      next.open_fs      = !frame_end_bad && (fs_taken ? !fs_last : granted.open_fs);
      next.pending      = !frame_end && (granted.pending
                          || (fs_taken && fs_last && !(buffered && !fs_write)));
      next.read_pending = !frame_end && (granted.read_pending
                          || (fs_taken && fs_last && buffered && !fs_write));
      next.open_pb      = pb_taken ? !pb_last : granted.open_pb;
      next.pb_complete  = (pb_taken && pb_last) || (granted.pb_complete && !pb_valid);
      next.full         = (commit && !buffered) ? fs_writes : granted.full;
      next.event_write  = set_write_event || (granted.event_write && !clear_write_event);
      next.event_read   = set_read_event || (granted.event_read && !clear_read_event);

      // Reader swap first, then the frame-end swap of the writer
      next.read_buf  = newest_taken ? granted.spare_buf : granted.read_buf;
      next.spare_buf = commit_buffer ? granted.write_buf
                     : newest_taken ? granted.read_buf : granted.spare_buf;
      next.write_buf = !commit_buffer ? granted.write_buf
                     : newest_taken ? granted.read_buf : granted.spare_buf;
      next.newest    = commit_buffer ? granted.write_buf : granted.newest;
      next.new_data  = commit_buffer || (granted.new_data && !newest_taken);

      variant[v] = restart ? STATE_RESET : next;
    end
  end

  assign state_next = variant[{pb_take, fs_take}];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) state <= STATE_RESET;
    else             state <= state_next;
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  logic writer_open;
  logic reader_open;

  assign writer_open = fs_writes ? state.open_fs : state.open_pb;
  assign reader_open = fs_writes ? state.open_pb : state.open_fs;

  assign status     = {writer_open, reader_open, state.newest, state.full, 1'b0,
                       state.event_read, state.event_write};
  assign ecat_event = irq_ecat && (fs_writes ? state.event_read : state.event_write);
  assign pdi_event  = irq_pdi && (fs_writes ? state.event_write : state.event_read);

endmodule
