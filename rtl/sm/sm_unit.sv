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

  // Frame side, compare stage
  input  logic        fs_valid,
  input  logic [15:0] fs_addr,
  input  logic        fs_write,

  // Frame side, rule stage
  output logic        fs_inside,
  input  logic        fs_lead,
  input  logic        fs_select,
  output logic        fs_allow,
  output logic [15:0] fs_delta,
  input  logic        frame_end_good,
  input  logic        frame_end_bad,

  // Port B, compare stage
  input  logic        pb_valid,
  input  logic [13:0] pb_word,
  input  logic [1:0]  pb_byte,
  input  logic [3:0]  pb_be,
  input  logic        pb_write,

  // Port B, rule stage
  output logic        pb_inside,
  input  logic        pb_lead,
  input  logic        pb_select,
  output logic        pb_allow,
  output logic [3:0]  pb_range_lanes,
  output logic [3:0]  pb_visible_lanes,
  output logic [15:0] pb_delta,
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
  // buffer state after the check.
  logic [39:0] key;
  logic [39:0] key_q;
  logic        configured;
  logic        usable;
  logic        restart;

  assign key = {cfg.phys_start, cfg.length, cfg.mode, cfg.direction,
                cfg.irq_ecat, cfg.irq_pdi, cfg.wdog_enable, cfg.enable};

  assign configured = cfg.enable && cfg.length != 16'd0
                   && (cfg.mode == SM_MODE_BUFFERED || cfg.mode == SM_MODE_MAILBOX)
                   && (cfg.direction == SM_DIR_READ || cfg.direction == SM_DIR_WRITE);
  assign usable     = configured && !cfg.pdi_deactivate;

  assign restart = !usable || key != key_q;

  // A deactivated SyncManager still guards its range and refuses every
  // access there, so the hit takes guarding and the grant takes active.
  logic        guarding;
  logic        active;
  logic        buffered;
  logic        fs_writes;
  logic        irq_ecat;
  logic        irq_pdi;
  logic [15:0] start;
  logic [15:0] length;
  logic [16:0] last;
  logic [16:0] end_visible;
  logic [17:0] end_range;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      key_q       <= '0;
      guarding    <= 1'b0;
      active      <= 1'b0;
      buffered    <= 1'b0;
      fs_writes   <= 1'b0;
      irq_ecat    <= 1'b0;
      irq_pdi     <= 1'b0;
      start       <= '0;
      length      <= '0;
      last        <= '0;
      end_visible <= '0;
      end_range   <= '0;
    end else begin
      key_q       <= key;
      guarding    <= configured;
      active      <= usable;
      buffered    <= cfg.mode == SM_MODE_BUFFERED;
      fs_writes   <= cfg.direction == SM_DIR_WRITE;
      irq_ecat    <= cfg.irq_ecat;
      irq_pdi     <= cfg.irq_pdi;
      start       <= cfg.phys_start;
      length      <= cfg.length;
      last        <= 17'(cfg.phys_start) + 17'(cfg.length) - 17'd1;
      end_visible <= 17'(cfg.phys_start) + 17'(cfg.length);
      end_range   <= 18'(cfg.phys_start) + 18'(cfg.length)
                   + (cfg.mode == SM_MODE_BUFFERED ? {1'b0, cfg.length, 1'b0} : 18'd0);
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
  assign fs_inside  = guarding && fs_above && 18'(fs_addr) < end_range;
  assign fs_first   = fs_addr == start;
  assign fs_last    = 17'(fs_addr) == last;

  // ==========================================================================
  // Port B compare
  // ==========================================================================

  // Word compares once, then each byte lane from the low address bits
  logic        word_above_start, word_at_start;
  logic        word_below_visible, word_at_visible;
  logic        word_below_range, word_at_range;
  logic        word_at_last;
  logic [3:0]  byte_visible, byte_range, byte_first, byte_last;

  assign word_above_start   = pb_word > start[15:2];
  assign word_at_start      = pb_word == start[15:2];
  assign word_below_visible = 15'(pb_word) < end_visible[16:2];
  assign word_at_visible    = 15'(pb_word) == end_visible[16:2];
  assign word_below_range   = 16'(pb_word) < end_range[17:2];
  assign word_at_range      = 16'(pb_word) == end_range[17:2];
  assign word_at_last       = 15'(pb_word) == last[16:2];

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

  // The enabled bytes in the guarded range are the bytes that this
  // SyncManager decides when it is selected. Its hidden buffers are part
  // of that range and are never visible, so they are refused.
  logic [3:0] pb_lanes;
  logic       pb_any_visible;
  logic       pb_first;
  logic       pb_last;

  assign pb_lanes       = pb_be & byte_visible;
  assign pb_any_visible = |pb_lanes;
  assign pb_first       = |(pb_lanes & byte_first);
  assign pb_last        = |(pb_lanes & byte_last);
  assign pb_inside      = guarding && |(pb_be & byte_range);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pb_range_lanes   <= '0;
      pb_visible_lanes <= '0;
    end else begin
      pb_range_lanes   <= guarding ? pb_be & byte_range : 4'b0000;
      pb_visible_lanes <= pb_lanes;
    end
  end

  // ==========================================================================
  // Redirected addresses
  // ==========================================================================

  // Both buffer offsets are added in the compare stage for every
  // SyncManager and kept as the XOR with the address, so the rule stage
  // only picks a registered value and an unmoved access contributes zero.
  logic [15:0] fs_second, fs_third;
  logic [15:0] pb_second, pb_third;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_second <= '0;
      fs_third  <= '0;
      pb_second <= '0;
      pb_third  <= '0;
    end else begin
      fs_second <= (fs_addr + length) ^ fs_addr;
      fs_third  <= (fs_addr + {length[14:0], 1'b0}) ^ fs_addr;
      pb_second <= ({pb_word, pb_byte} + length) ^ {pb_word, pb_byte};
      pb_third  <= ({pb_word, pb_byte} + {length[14:0], 1'b0}) ^ {pb_word, pb_byte};
    end
  end

  // ==========================================================================
  // Compare stage registers
  // ==========================================================================

  // A candidate is an access of an active SyncManager in its direction
  // inside its visible range. The visible range lies inside the guarded
  // range, so the candidate needs no range term of its own. The pick copies
  // add the check's valid bit for the state update, while the results are
  // formed for every cycle. The kind bits below are used for candidates
  // only.
  logic fs_candidate_q, fs_pick_q, fs_first_q, fs_last_q, fs_write_q;
  logic fs_open_first_q;
  logic fs_mailbox_write_q, fs_mailbox_read_q;
  logic fs_use_write_q, fs_use_newest_q, fs_use_read_q;

  logic pb_candidate_q, pb_pick_q, pb_first_q, pb_last_q, pb_write_q;
  logic pb_open_first_q;
  logic pb_mailbox_write_q, pb_mailbox_read_q;
  logic pb_use_write_q, pb_use_newest_q, pb_use_read_q;
  logic pb_valid_q;

  logic fs_candidate, pb_candidate;

  assign fs_candidate = active && fs_visible && fs_write == fs_writes;
  assign pb_candidate = active && pb_any_visible && pb_write == !fs_writes;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_candidate_q     <= 1'b0;
      fs_pick_q          <= 1'b0;
      fs_first_q         <= 1'b0;
      fs_last_q          <= 1'b0;
      fs_write_q         <= 1'b0;
      fs_open_first_q    <= 1'b0;
      fs_mailbox_write_q <= 1'b0;
      fs_mailbox_read_q  <= 1'b0;
      fs_use_write_q     <= 1'b0;
      fs_use_newest_q    <= 1'b0;
      fs_use_read_q      <= 1'b0;
      pb_candidate_q     <= 1'b0;
      pb_pick_q          <= 1'b0;
      pb_first_q         <= 1'b0;
      pb_last_q          <= 1'b0;
      pb_write_q         <= 1'b0;
      pb_open_first_q    <= 1'b0;
      pb_mailbox_write_q <= 1'b0;
      pb_mailbox_read_q  <= 1'b0;
      pb_use_write_q     <= 1'b0;
      pb_use_newest_q    <= 1'b0;
      pb_use_read_q      <= 1'b0;
      pb_valid_q         <= 1'b0;
    end else begin
      fs_candidate_q     <= fs_candidate;
      fs_pick_q          <= fs_candidate && fs_valid;
      fs_first_q         <= fs_first;
      fs_last_q          <= fs_last;
      fs_write_q         <= fs_write && fs_visible;
      fs_open_first_q    <= fs_candidate && fs_first;
      fs_mailbox_write_q <= !buffered && fs_write && fs_first;
      fs_mailbox_read_q  <= !buffered && !fs_write && fs_first;
      fs_use_write_q     <= buffered && fs_write;
      fs_use_newest_q    <= buffered && !fs_write && fs_first;
      fs_use_read_q      <= buffered && !fs_write && !fs_first;
      pb_candidate_q     <= pb_candidate;
      pb_pick_q          <= pb_candidate && pb_valid;
      pb_first_q         <= pb_first;
      pb_last_q          <= pb_last;
      pb_write_q         <= pb_write && pb_any_visible;
      pb_open_first_q    <= pb_candidate && pb_first;
      pb_mailbox_write_q <= !buffered && pb_write && pb_first;
      pb_mailbox_read_q  <= !buffered && !pb_write && pb_first;
      pb_use_write_q     <= buffered && pb_write;
      pb_use_newest_q    <= buffered && !pb_write && pb_first;
      pb_use_read_q      <= buffered && !pb_write && !pb_first;
      pb_valid_q         <= pb_valid;
    end
  end

  // Mode bits of the rule stage, one cycle behind the compare stage. The
  // restart is set at reset because the first compare after reset always
  // sees a changed configuration.
  logic buffered_q;
  logic fs_writes_q;
  logic irq_ecat_q;
  logic irq_pdi_q;
  logic restart_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffered_q  <= 1'b0;
      fs_writes_q <= 1'b0;
      irq_ecat_q  <= 1'b0;
      irq_pdi_q   <= 1'b0;
      restart_q   <= 1'b1;
    end else begin
      buffered_q  <= buffered;
      fs_writes_q <= fs_writes;
      irq_ecat_q  <= irq_ecat;
      irq_pdi_q   <= irq_pdi;
      restart_q   <= restart;
    end
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // The three-buffer indices are held one-hot, so a rule reads buffer 1 or
  // 2 from a single bit. newest stays binary because it is a status field.
  typedef struct packed {
    logic       full;
    logic [2:0] write_buf;
    logic [2:0] read_buf;
    logic [2:0] spare_buf;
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

  // Field order of state_t, from full down to event_read
  localparam state_t STATE_RESET = {
    1'b0, 3'b001, 3'b010, 3'b100, 2'd3,
    1'b0, 1'b0, 1'b0, 1'b0,
    1'b0, 1'b0, 1'b0, 1'b0
  };

  function automatic logic [1:0] index(input logic [2:0] buffer);
    return buffer == 3'b100 ? 2'd2 : buffer == 3'b010 ? 2'd1 : 2'd0;
  endfunction

  state_t state;
  state_t granted;
  state_t state_next;

  // Grant and frame end reach the rule stage one cycle after they arrive,
  // together with the checks that arrived in the same cycle. Each is
  // registered already combined with the state bit it acts on.
  logic grant_due;
  logic grant_mailbox;
  logic grant_swap;
  logic commit;
  logic read_commit;
  logic frame_end_q;
  logic frame_end_bad_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grant_due       <= 1'b0;
      grant_mailbox   <= 1'b0;
      grant_swap      <= 1'b0;
      commit          <= 1'b0;
      read_commit     <= 1'b0;
      frame_end_q     <= 1'b0;
      frame_end_bad_q <= 1'b0;
    end else begin
      grant_due       <= pb_gnt && state_next.pb_complete;
      grant_mailbox   <= pb_gnt && state_next.pb_complete && !buffered;
      grant_swap      <= pb_gnt && state_next.pb_complete && buffered && !fs_writes;
      commit          <= frame_end_good && state_next.pending;
      read_commit     <= frame_end_good && state_next.read_pending;
      frame_end_q     <= frame_end_good || frame_end_bad;
      frame_end_bad_q <= frame_end_bad;
    end
  end

  // Port B completion at its grant
  always_comb begin
    granted = state;
    if (grant_due) begin
      granted.pb_complete = 1'b0;
      if (!buffered_q) begin
        granted.full = !fs_writes_q;
        if (fs_writes_q) granted.event_read  = 1'b1;
        else             granted.event_write = 1'b1;
      end else if (!fs_writes_q) begin
        granted.newest      = index(state.write_buf);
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
  // A grant can swap the buffers of a frame-side reader, but never those of
  // a frame-side writer, because a swap needs the PDI side to write. The
  // results use the lead of the group instead of the select, because the
  // bank applies the group order after them. Redirection is not gated by
  // the grant, since a refused access carries no address.
  logic       fs_blocked;
  logic       fs_ready;
  logic       fs_win;
  logic       fs_newest;
  logic [2:1] fs_buffer;

  always_comb begin
    fs_blocked = !grant_mailbox && (fs_mailbox_write_q ? state.full : fs_mailbox_read_q && !state.full);
    fs_ready   = !state.pending && (state.open_fs || (fs_first_q && !fs_blocked));
    fs_win     = fs_lead && !state.pending
              && ((fs_candidate_q && state.open_fs) || (fs_open_first_q && !fs_blocked));
    fs_newest  = fs_use_newest_q && (grant_swap || state.new_data);
    fs_buffer  = ({2{fs_use_write_q}} & state.write_buf[2:1])
               | ({2{fs_use_newest_q}} & (grant_swap ? state.write_buf[2:1]
                                         : state.new_data ? state.spare_buf[2:1] : state.read_buf[2:1]))
               | ({2{fs_use_read_q}} & state.read_buf[2:1]);
  end

  // The two picks are kept as nets, so mapping builds them once and not
  // into every bit of the delta.
  (* keep *) logic fs_pick_second;
  (* keep *) logic fs_pick_third;

  assign fs_pick_second = fs_lead && fs_buffer[1];
  assign fs_pick_third  = fs_lead && fs_buffer[2];
  assign fs_allow       = fs_win;
  assign fs_delta       = ({16{fs_pick_second}} & fs_second) | ({16{fs_pick_third}} & fs_third);

  // Port B rule, the enabled bytes of the visible range in ascending order
  logic       pb_blocked;
  logic       pb_ready;
  logic       pb_win;
  logic       pb_newest;
  logic [2:1] pb_buffer;

  always_comb begin
    pb_blocked = pb_mailbox_write_q && (grant_mailbox || state.full)
              || pb_mailbox_read_q && (grant_mailbox || !state.full);
    pb_ready   = state.open_pb || (pb_first_q && !pb_blocked);
    pb_win     = pb_lead && ((pb_candidate_q && state.open_pb) || (pb_open_first_q && !pb_blocked));
    pb_newest  = pb_use_newest_q && (grant_swap || state.new_data);
    pb_buffer  = ({2{pb_use_write_q}} & (grant_swap ? state.spare_buf[2:1] : state.write_buf[2:1]))
               | ({2{pb_use_newest_q}} & (grant_swap ? state.write_buf[2:1]
                                         : state.new_data ? state.spare_buf[2:1] : state.read_buf[2:1]))
               | ({2{pb_use_read_q}} & state.read_buf[2:1]);
  end

  (* keep *) logic pb_pick_second;
  (* keep *) logic pb_pick_third;

  assign pb_pick_second = pb_lead && pb_buffer[1];
  assign pb_pick_third  = pb_lead && pb_buffer[2];
  assign pb_allow       = pb_win;
  assign pb_delta       = ({16{pb_pick_second}} & pb_second) | ({16{pb_pick_third}} & pb_third);

  // ==========================================================================
  // Next state
  // ==========================================================================

  // The takes come last, so the next state is built for each of their four
  // values and the takes only select. Frame end uses the pending bits from
  // before the frame-side check of its own arrival cycle, which is safe
  // because epu never checks in a frame-end cycle (asserted in sm_bank).
  logic fs_take;
  logic pb_take;
  logic commit_buffer;
  logic set_write_event;
  logic set_read_event;

  assign fs_take = fs_pick_q && fs_select && fs_ready;
  assign pb_take = pb_pick_q && pb_select && pb_ready;

  assign commit_buffer   = commit && buffered_q;
  assign set_write_event = commit && (buffered_q || fs_writes_q);
  assign set_read_event  = (commit && !buffered_q && !fs_writes_q) || read_commit;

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
      clear_write_event = (fs_taken && fs_first_q && !fs_write_q) || (pb_taken && pb_first_q && !pb_write_q);
      clear_read_event  = (fs_taken && fs_first_q && fs_write_q) || (pb_taken && pb_first_q && pb_write_q);

      next.open_fs      = !frame_end_bad_q && (fs_taken ? !fs_last_q : granted.open_fs);
      next.pending      = !frame_end_q && (granted.pending
                          || (fs_taken && fs_last_q && !(buffered_q && !fs_write_q)));
      next.read_pending = !frame_end_q && (granted.read_pending
                          || (fs_taken && fs_last_q && buffered_q && !fs_write_q));
      next.open_pb      = pb_taken ? !pb_last_q : granted.open_pb;
      next.pb_complete  = (pb_taken && pb_last_q) || (granted.pb_complete && !pb_valid_q);
      next.full         = (commit && !buffered_q) ? fs_writes_q : granted.full;
      next.event_write  = set_write_event || (granted.event_write && !clear_write_event);
      next.event_read   = set_read_event || (granted.event_read && !clear_read_event);

      // Reader swap first, then the frame-end swap of the writer
      next.read_buf  = newest_taken ? granted.spare_buf : granted.read_buf;
      next.spare_buf = commit_buffer ? granted.write_buf
                     : newest_taken ? granted.read_buf : granted.spare_buf;
      next.write_buf = !commit_buffer ? granted.write_buf
                     : newest_taken ? granted.read_buf : granted.spare_buf;
      next.newest    = commit_buffer ? index(granted.write_buf) : granted.newest;
      next.new_data  = commit_buffer || (granted.new_data && !newest_taken);

      variant[v] = restart_q ? STATE_RESET : next;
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

  assign writer_open = fs_writes_q ? state.open_fs : state.open_pb;
  assign reader_open = fs_writes_q ? state.open_pb : state.open_fs;

  assign status     = {writer_open, reader_open, state.newest, state.full, 1'b0,
                       state.event_read, state.event_write};
  assign ecat_event = irq_ecat_q && (fs_writes_q ? state.event_read : state.event_write);
  assign pdi_event  = irq_pdi_q && (fs_writes_q ? state.event_write : state.event_read);

endmodule
