// ============================================================================
// tb_io_engine.sv
// Unit testbench of io_engine and its sixteen channels
// ============================================================================

`timescale 1ns/1ps

module tb_io_engine;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;

  localparam int CHANNELS    = NUM_CHANNELS;
  localparam int FIFO_DEPTH  = 512;
  localparam int HISTORY     = 16384;
  localparam int OUT_START   = 16'h1000;
  localparam int IN_START    = 16'h1100;
  localparam int IN_COPY     = 16'hFE00;
  localparam int OUT_COPY    = 16'hFF00;
  localparam int STATUS_WORD = 16'hFF40;
  localparam int FILTER_NS   = 50;

  // ==========================================================================
  // Clock, reset and system time
  // ==========================================================================
  // Bench inputs change at the falling edge and pins at times kept away from
  // the rising edge. The model runs at the rising edge and labels each cycle
  // with the value of cycle that the drivers saw.
  logic clk_core = 1'b0;
  always #5 clk_core = ~clk_core;

  logic        rst_core_n = 1'b0;
  longint      cycle = 0;
  logic [63:0] time_base = '0;
  logic [63:0] system_time = '0;

  always @(posedge clk_core) begin
    cycle       <= cycle + 1;
    system_time <= time_base + 64'(10 * (cycle + 1));
  end

  // Start time in ns of the cycle with a given number
  function automatic real cycle_start(longint number);
    return 10.0 * real'(number) - 5.0;
  endfunction

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic [15:0]       ch_a = '0, ch_b = '0, ch_z = '0;
  logic [15:0]       ch_out;
  logic              sync0_pulse = 1'b0, sync0_active = 1'b0, frame_start = 1'b0;
  logic              outputs_enable = 1'b1;
  sm_cfg_t           sm_cfg [NUM_SM];
  logic [NUM_SM-1:0] sm_pdi_events = '0;

  logic        pb_req, pb_we;
  logic [15:0] pb_addr;
  logic [3:0]  pb_be;
  logic [31:0] pb_wdata;
  logic        pb_ack = 1'b0;
  logic [31:0] pb_rdata = '0;
  logic [3:0]  pb_refused = '0, pb_perr = '0;

  io_engine dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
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
    .pb_req         (pb_req),
    .pb_we          (pb_we),
    .pb_addr        (pb_addr),
    .pb_be          (pb_be),
    .pb_wdata       (pb_wdata),
    .pb_ack         (pb_ack),
    .pb_rdata       (pb_rdata),
    .pb_refused     (pb_refused),
    .pb_perr        (pb_perr)
  );

  // ==========================================================================
  // SyncManager configuration
  // ==========================================================================
  function automatic sm_cfg_t sm_make(int start, int length, logic [1:0] direction, bit pdi_event);
    sm_cfg_t cfg = '0;
    cfg.phys_start = 16'(start);
    cfg.length     = 16'(length);
    cfg.mode       = SM_MODE_BUFFERED;
    cfg.direction  = direction;
    cfg.irq_pdi    = pdi_event;
    cfg.enable     = 1'b1;
    return cfg;
  endfunction

  task automatic sm_fitting();
    foreach (sm_cfg[n]) sm_cfg[n] = '0;
    sm_cfg[2] = sm_make(OUT_START, 64, SM_DIR_WRITE, 1'b1);
    sm_cfg[3] = sm_make(IN_START, 256, SM_DIR_READ, 1'b0);
  endtask

  // ==========================================================================
  // Reference model of the channels and outputs
  // ==========================================================================
  typedef struct {
    logic [31:0] count;
    logic [39:0] time40;
    logic [7:0]  sequence_number;
    longint      latch_cycle;
    logic [63:0] time64;
  } event_t;

  typedef struct {
    longint      cycle;
    logic [15:0] valid;
    logic [31:0] record [CHANNELS];
  } apply_t;

  logic [2:0]  m_s1 [CHANNELS], m_s2 [CHANNELS], m_h1 [CHANNELS], m_h2 [CHANNELS], m_h3 [CHANNELS];
  logic [2:0]  m_filtered [CHANNELS];
  logic [31:0] m_count [CHANNELS];
  bit          m_overflow [CHANNELS], m_error [CHANNELS];
  bit          m_pending [CHANNELS];
  event_t      m_pending_event [CHANNELS];
  event_t      m_fifo [CHANNELS][$];
  logic [7:0]  m_next_sequence [CHANNELS];
  bit          m_last_clear_overflow [CHANNELS], m_last_clear_error [CHANNELS];
  logic [15:0] m_out = '0, m_stage = '0;
  int          m_startup = 0;
  apply_t      apply_queue [$];

  // Every event that entered a FIFO, and every latch dropped, per channel
  event_t      accepted [CHANNELS][$];
  int          dropped [CHANNELS];
  longint      latches [CHANNELS][$];

  // Record image per cycle, and whether a FIFO entry or a drop was decided
  logic [127:0] snapshot [HISTORY][CHANNELS];
  bit           pushed [HISTORY][CHANNELS];

  // Output checks
  int     out_errors = 0;
  string  out_first  = "";
  int     edge_errors = 0;
  string  edge_first  = "";
  longint last_word_ack = -100;
  longint last_sync0 = -100;
  longint last_enable_low = -100;
  logic [15:0] previous_out = '0;
  int     edges_seen = 0;

  function automatic logic [127:0] record_image(int c);
    logic [7:0]  status;
    logic [7:0]  level;
    bit          valid = m_fifo[c].size() != 0;
    logic [127:0] image = '0;
    status = {1'b0, m_out[c], m_filtered[c], m_error[c], m_overflow[c], valid};
    level  = m_fifo[c].size() > 255 ? 8'd255 : 8'(m_fifo[c].size());
    image[31:0] = m_count[c];
    if (valid) begin
      image[63:32]   = m_fifo[c][0].count;
      image[103:64]  = m_fifo[c][0].time40;
      image[111:104] = m_fifo[c][0].sequence_number;
    end
    image[119:112] = status;
    image[127:120] = level;
    return image;
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      m_s1[c] = '0; m_s2[c] = '0; m_h1[c] = '0; m_h2[c] = '0; m_h3[c] = '0;
      m_filtered[c] = '0;
      m_count[c] = '0;
      m_overflow[c] = 1'b0;
      m_error[c] = 1'b0;
      m_pending[c] = 1'b0;
      m_fifo[c].delete();
      m_next_sequence[c] = 8'd1;
      m_last_clear_overflow[c] = 1'b0;
      m_last_clear_error[c] = 1'b0;
    end
    m_out = '0;
    m_stage = '0;
    m_startup = 6;
    apply_queue.delete();
  endfunction

  function automatic void model_step(longint n);
    bit     apply_now = apply_queue.size() != 0 && apply_queue[0].cycle == n;
    apply_t apply;
    logic [15:0] out_next = m_out;
    logic [15:0] stage_next = m_stage;
    logic [2:0] pins;

    if (apply_now) apply = apply_queue.pop_front();
    while (apply_queue.size() != 0 && apply_queue[0].cycle < n) begin
      $display("model: apply of cycle %0d missed", apply_queue[0].cycle);
      void'(apply_queue.pop_front());
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0] next_filtered = m_filtered[c];
      logic [2:0] changed;
      bit         set_overflow = 1'b0, set_error = 1'b0;
      bit         pop, push;
      int         size = m_fifo[c].size();

      snapshot[n % HISTORY][c] = record_image(c);
      pushed[n % HISTORY][c]   = 1'b0;

      // Filter
      for (int i = 0; i < 3; i++)
        if (m_s2[c][i] == m_h1[c][i] && m_s2[c][i] == m_h2[c][i] && m_s2[c][i] == m_h3[c][i])
          next_filtered[i] = m_s2[c][i];
      if (m_startup > 0) next_filtered = m_s2[c];
      changed = next_filtered ^ m_filtered[c];

      // Count and latch
      if (m_startup == 0) begin
        if (changed[0] && changed[1]) set_error = 1'b1;
        else if (changed[0]) m_count[c] += (next_filtered[0] != m_filtered[c][1]) ? 32'd1 : -32'd1;
        else if (changed[1]) m_count[c] += (next_filtered[1] == m_filtered[c][0]) ? 32'd1 : -32'd1;
      end

      // FIFO: the latch of the previous cycle meets the size of this one
      pop = apply_now && apply.valid[c] && size != 0 &&
            apply.record[c][15:8] == m_fifo[c][0].sequence_number;
      push = m_pending[c] && size < FIFO_DEPTH;
      if (m_pending[c] && !push) begin
        set_overflow = 1'b1;
        dropped[c]++;
      end
      if (m_pending[c]) pushed[n % HISTORY][c] = 1'b1;
      if (pop) void'(m_fifo[c].pop_front());
      if (push) begin
        event_t entry = m_pending_event[c];
        entry.sequence_number = m_next_sequence[c];
        m_fifo[c].push_back(entry);
        accepted[c].push_back(entry);
        m_next_sequence[c] = m_next_sequence[c] == 8'd255 ? 8'd1 : m_next_sequence[c] + 8'd1;
      end
      m_pending[c] = 1'b0;
      if (m_startup == 0 && changed[2] && next_filtered[2]) begin
        m_pending[c] = 1'b1;
        m_pending_event[c].count = m_count[c];
        m_pending_event[c].time40 = 40'(system_time - 64'(FILTER_NS));
        m_pending_event[c].time64 = system_time - 64'(FILTER_NS);
        m_pending_event[c].latch_cycle = n;
        latches[c].push_back(n);
      end

      // Clear bits act on a 0-to-1 change between applied records
      if (apply_now && apply.valid[c]) begin
        if (apply.record[c][1] && !m_last_clear_overflow[c] && !set_overflow) m_overflow[c] = 1'b0;
        if (apply.record[c][2] && !m_last_clear_error[c] && !set_error) m_error[c] = 1'b0;
        m_last_clear_overflow[c] = apply.record[c][1];
        m_last_clear_error[c]    = apply.record[c][2];
      end
      if (set_overflow) m_overflow[c] = 1'b1;
      if (set_error) m_error[c] = 1'b1;
      m_filtered[c] = next_filtered;

      // Synchronizer and sample history
      pins = {ch_z[c], ch_b[c], ch_a[c]};
      m_h3[c] = m_h2[c];
      m_h2[c] = m_h1[c];
      m_h1[c] = m_s2[c];
      m_s2[c] = m_s1[c];
      m_s1[c] = pins;
    end
    if (m_startup > 0) m_startup--;

    // Outputs
    if (sync0_pulse && sync0_active) out_next = m_stage;
    if (apply_now && outputs_enable) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!apply.valid[c]) continue;
        stage_next[c] = apply.record[c][0];
        if (!sync0_active) out_next[c] = apply.record[c][0];
      end
    end
    if (!outputs_enable) begin
      out_next = '0;
      stage_next = '0;
    end
    m_out = out_next;
    m_stage = stage_next;
  endfunction

  // Trigger of the input job that is due
  bit     trigger_pending = 1'b0;
  longint trigger_cycle = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      model_reset();
      previous_out = '0;
      trigger_pending = 1'b0;
    end else begin
      // Outputs against the model, then every edge against its cause
      if (ch_out !== m_out) begin
        out_errors++;
        if (out_first == "")
          out_first = $sformatf("cycle %0d: ch_out %04h, model %04h", cycle, ch_out, m_out);
      end
      if (ch_out !== previous_out) begin
        edges_seen++;
        if (!((ch_out == '0 && last_enable_low == cycle - 1) ||
              (sync0_active && last_sync0 == cycle - 1) ||
              (!sync0_active && last_word_ack == cycle - 2))) begin
          edge_errors++;
          if (edge_first == "")
            edge_first = $sformatf("cycle %0d: ch_out %04h to %04h, SYNC0 at %0d, last word at %0d",
                                   cycle, previous_out, ch_out, last_sync0, last_word_ack);
        end
      end
      previous_out = ch_out;
      if (sync0_pulse && sync0_active) last_sync0 = cycle;
      if (!outputs_enable) last_enable_low = cycle;
      if (((sync0_active && sync0_pulse) || (!sync0_active && frame_start)) && !trigger_pending) begin
        trigger_pending = 1'b1;
        trigger_cycle = cycle;
      end
      model_step(cycle);
    end
  end

  // ==========================================================================
  // Port B slave: SyncManagers 2 and 3 and plain memory
  // ==========================================================================
  typedef struct {
    longint      accepted;
    longint      acknowledged;
    logic        we;
    logic [15:0] addr;
    logic [31:0] data;
  } access_t;

  typedef struct {
    logic [7:0] data [256];
    longint     low;
    longint     high;
    longint     done;
  } input_set_t;

  logic [7:0]  mem [65536];
  logic [7:0]  out_newest [64];
  logic [7:0]  out_read [64];
  bit          out_new_data = 1'b0;
  logic [7:0]  in_buffer [256];
  int          latency_low = 2, latency_high = 10;
  longint      hold_last_read = 0;
  logic [3:0]  inject_perr [16];
  logic [3:0]  inject_refuse [16];
  bit          refuse_first = 1'b0;

  bit          access_busy = 1'b0;
  access_t     access;
  longint      access_due;
  access_t     access_log [$];
  int          protocol_errors = 0;
  string       protocol_first = "";
  int          order_errors = 0;
  string       order_first = "";

  // Job tracking for the order check
  int          expected_next [$];
  int          job_kind = 0;     // 0 none, 1 input, 2 output
  logic [15:0] job_valid;
  logic [31:0] job_records [CHANNELS];
  int          in_jobs = 0, out_jobs = 0, out_jobs_started = 0, status_writes = 0;
  int          status_errors = 0;
  string       status_first = "";
  input_set_t  input_sets [$];
  input_set_t  building;
  longint      job_end_cycle = 0;

  function automatic void protocol_error(string what);
    protocol_errors++;
    if (protocol_first == "") protocol_first = $sformatf("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void order_error(string what);
    order_errors++;
    if (order_first == "") order_first = $sformatf("cycle %0d: %s", cycle, what);
  endfunction

  function automatic int pick_latency();
    return latency_low + ($urandom % (latency_high - latency_low + 1));
  endfunction

  function automatic void job_start(int addr);
    expected_next.delete();
    if (addr == IN_START) begin
      job_kind = 1;
      for (int k = 0; k < 64; k++) expected_next.push_back(IN_START + 4 * k);
      for (int k = 0; k < 64; k++) expected_next.push_back(IN_COPY + 4 * k);
      expected_next.push_back(STATUS_WORD);
      building.low = trigger_pending ? trigger_cycle + 1 : -1;
      building.high = cycle;
      if (!trigger_pending) order_error("input job without a trigger");
      trigger_pending = 1'b0;
    end else if (addr == OUT_START) begin
      job_kind = 2;
      out_jobs_started++;
      job_valid = '1;
      for (int k = 0; k < 16; k++) expected_next.push_back(OUT_START + 4 * k);
    end else begin
      order_error($sformatf("job starts at 0x%04h", addr));
    end
  endfunction

  // Accept: order, SyncManager event and buffer swap
  function automatic void slave_accept();
    if (pb_be !== 4'hF) protocol_error($sformatf("byte enables %b", pb_be));
    if (pb_addr[1:0] != 2'b00) protocol_error($sformatf("address 0x%04h not a word", pb_addr));
    if (job_kind == 0) job_start(int'(pb_addr));
    if (expected_next.size() == 0) order_error($sformatf("access to 0x%04h after the job", pb_addr));
    else if (int'(pb_addr) != expected_next[0])
      order_error($sformatf("access to 0x%04h, expected 0x%04h", pb_addr, expected_next[0]));
    else void'(expected_next.pop_front());
    if (pb_addr == OUT_START && !pb_we) begin
      if (!refuse_first) sm_pdi_events[2] = 1'b0;
      if (out_new_data) begin
        out_read = out_newest;
        out_new_data = 1'b0;
      end
    end
    if (int'(pb_addr) >= OUT_START && int'(pb_addr) < OUT_START + 64 && pb_we)
      protocol_error("write into the output buffer");
    if (int'(pb_addr) >= IN_START && int'(pb_addr) < IN_START + 256 && !pb_we)
      protocol_error("read of the input buffer");
  endfunction

  function automatic void slave_finish(ref access_t a);
    int        offset;
    logic [3:0] refuse = '0, perr = '0;
    logic [31:0] data = '0;

    if (a.addr >= OUT_START && a.addr < OUT_START + 64) begin
      offset = a.addr - OUT_START;
      refuse = inject_refuse[offset / 4];
      perr   = inject_perr[offset / 4];
      if (offset == 0 && refuse_first) refuse = 4'hF;
      for (int i = 0; i < 4; i++) if (!refuse[i]) data[8*i +: 8] = out_read[offset + i];
      if (refuse != 0 || perr != 0) job_valid[offset / 4] = 1'b0;
      job_records[offset / 4] = data;
      if (offset == 0 && refuse != 0) begin
        job_kind = 0;
        expected_next.delete();
      end
      if (offset == 60) begin
        apply_t apply;
        apply.cycle = cycle + 1;
        apply.valid = job_valid;
        apply.record = job_records;
        apply_queue.push_back(apply);
        last_word_ack = cycle;
        out_jobs++;
        for (int c = 0; c < CHANNELS; c++) if (job_valid[c]) expected_next.push_back(OUT_COPY + 4 * c);
        expected_next.push_back(STATUS_WORD);
      end
    end else if (a.addr >= IN_START && a.addr < IN_START + 256) begin
      offset = a.addr - IN_START;
      for (int i = 0; i < 4; i++) in_buffer[offset + i] = a.data[8*i +: 8];
      if (offset == 252) begin
        building.data = in_buffer;
        building.done = cycle;
        input_sets.push_back(building);
        in_jobs++;
      end
    end else if ((a.addr >= OUT_START + 64 && a.addr < OUT_START + 192) ||
                 (a.addr >= IN_START + 256 && a.addr < IN_START + 768)) begin
      refuse = 4'hF;
      protocol_error($sformatf("access to hidden buffer 0x%04h", a.addr));
    end else if (a.we) begin
      for (int i = 0; i < 4; i++) mem[a.addr + i] = a.data[8*i +: 8];
      if (a.addr == STATUS_WORD) begin
        status_writes++;
        if (a.data !== {16'(in_jobs), 16'(out_jobs)}) begin
          status_errors++;
          if (status_first == "")
            status_first = $sformatf("cycle %0d: status 0x%08h, expected 0x%04h%04h", cycle, a.data,
                                     16'(in_jobs), 16'(out_jobs));
        end
        job_kind = 0;
        job_end_cycle = cycle;
        if (expected_next.size() != 0) order_error("status word before the end of the job");
        expected_next.delete();
      end
    end else begin
      for (int i = 0; i < 4; i++) data[8*i +: 8] = mem[a.addr + i];
    end

    pb_ack     = 1'b1;
    pb_rdata   = data;
    pb_refused = refuse;
    pb_perr    = perr;
    a.acknowledged = cycle;
    access_log.push_back(a);
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      pb_ack = 1'b0;
      pb_rdata = '0;
      pb_refused = '0;
      pb_perr = '0;
      if (!rst_core_n) begin
        access_busy = 1'b0;
        job_kind = 0;
        expected_next.delete();
        continue;
      end
      if (access_busy) begin
        if (!pb_req || pb_addr !== access.addr || pb_we !== access.we ||
            (access.we && pb_wdata !== access.data))
          protocol_error("request changed before its acknowledge");
        if (cycle >= access_due &&
            !(hold_last_read > cycle && access.addr == OUT_START + 60 && !access.we)) begin
          slave_finish(access);
          access_busy = 1'b0;
        end
      end else if (pb_req === 1'b1) begin
        access.accepted = cycle;
        access.we = pb_we;
        access.addr = pb_addr;
        access.data = pb_wdata;
        slave_accept();
        access_busy = 1'b1;
        access_due = cycle + pick_latency();
      end
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic step(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  // Pin change at an absolute time in ns, moved off the rising edge
  function automatic real off_edge(real at);
    real phase = at - 10.0 * $floor(at / 10.0);
    if (phase > 4.8 && phase < 5.2) return at + 0.5;
    return at;
  endfunction

  task automatic wait_until(real at);
    real now = $realtime;
    if (at > now) #(at - now);
  endtask

  task automatic set_pin(int kind, int c, logic value);
    case (kind)
      0: ch_a[c] = value;
      1: ch_b[c] = value;
      default: ch_z[c] = value;
    endcase
  endtask

  task automatic pulse_pin(int kind, int c, real start, real width);
    wait_until(off_edge(start));
    set_pin(kind, c, 1'b1);
    wait_until(off_edge(start + width));
    set_pin(kind, c, 1'b0);
  endtask

  // Quadrature steps of one channel, one edge per interval. Direction +1
  // moves A ahead of B.
  task automatic quad_steps(int c, int steps, int direction, real interval);
    real at = $realtime + 0.3 + 0.01 * ($urandom % 700);
    for (int k = 0; k < steps; k++) begin
      logic a = ch_a[c], b = ch_b[c];
      at += interval;
      wait_until(off_edge(at));
      // Gray order 00, 10, 11, 01 counts up
      if (direction > 0) begin
        if (a == b) ch_a[c] = !a; else ch_b[c] = !b;
      end else begin
        if (a == b) ch_b[c] = !b; else ch_a[c] = !a;
      end
    end
  endtask

  task automatic z_pulses(int c, int count, real high, real low);
    real at = $realtime + 0.3 + 0.01 * ($urandom % 700);
    for (int k = 0; k < count; k++) begin
      pulse_pin(2, c, at, high);
      at += high + low;
    end
  endtask

  task automatic reset_pulse();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    step(3);
    rst_core_n = 1'b1;
    step(20);
  endtask

  // ==========================================================================
  // Master side
  // ==========================================================================
  logic [7:0] seen_sequence [CHANNELS];
  int         seen_index [CHANNELS];
  logic [7:0] master_ack [CHANNELS];
  bit         master_out [CHANNELS];
  bit         master_clear_overflow [CHANNELS], master_clear_error [CHANNELS];
  logic [127:0] last_record [CHANNELS];
  logic [127:0] observed [CHANNELS][$];
  int  record_sets = 0, record_errors = 0, account_errors = 0;
  string record_first = "", account_first = "";
  int  exact_sets = 0, exact_errors = 0;
  bit  expect_exact = 1'b0;

  function automatic logic [127:0] set_record(input_set_t set, int c);
    logic [127:0] image;
    for (int i = 0; i < 16; i++) image[8*i +: 8] = set.data[16 * c + i];
    return image;
  endfunction

  // Record compare at one record time. The head, level and flags may lag a
  // FIFO entry or a drop by up to two cycles, because the specification
  // shows an event only from four cycles after its latch cycle.
  localparam logic [127:0] HEAD_MASK = {8'hFF, 8'h07, 8'hFF, 40'hFF_FFFF_FFFF, 32'hFFFF_FFFF, 32'h0};

  function automatic bit record_matches(logic [127:0] got, longint at, int c);
    logic [127:0] want = snapshot[at % HISTORY][c];
    if (got === want) return 1'b1;
    if ((got & ~HEAD_MASK) !== (want & ~HEAD_MASK)) return 1'b0;
    for (int back = 1; back <= 2; back++)
      if (at - back >= 0 && pushed[(at - back) % HISTORY][c] &&
          (got & HEAD_MASK) === (snapshot[(at - back) % HISTORY][c] & HEAD_MASK)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string record_text(logic [127:0] r);
    return $sformatf("count %08h head %08h/%010h seq %0d status %02h level %0d", r[31:0], r[63:32],
                     r[103:64], r[111:104], r[119:112], r[127:120]);
  endfunction

  function automatic void check_input_set(input_set_t set);
    longint match = -1;
    bit     exact_ok;
    record_sets++;
    if (set.low < 0 || set.high < set.low) begin
      record_errors++;
      if (record_first == "") record_first = "input set without a record time window";
      return;
    end
    for (longint at = set.low; at <= set.high && match < 0; at++) begin
      bit all = 1'b1;
      for (int c = 0; c < CHANNELS && all; c++) all = record_matches(set_record(set, c), at, c);
      if (all) match = at;
    end
    if (unit_report_pkg::perturbed("record_contents")) match = -1;
    if (match < 0) begin
      record_errors++;
      if (record_first == "") begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!record_matches(set_record(set, c), set.low, c)) begin
            record_first = $sformatf("set done at %0d, window %0d to %0d, channel %0d: got %s, model at %0d %s",
                                     set.done, set.low, set.high, c, record_text(set_record(set, c)),
                                     set.low, record_text(snapshot[set.low % HISTORY][c]));
            break;
          end
        end
        if (record_first == "") record_first = $sformatf("set done at %0d matches no record time", set.done);
      end
    end
    if (expect_exact) begin
      exact_sets++;
      exact_ok = 1'b1;
      for (int c = 0; c < CHANNELS; c++) exact_ok &= record_matches(set_record(set, c), set.low, c);
      if (!exact_ok) exact_errors++;
    end
  endfunction

  // A head with a new sequence number is the next event of the channel
  function automatic void master_observe(input_set_t set);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [127:0] r = set_record(set, c);
      last_record[c] = r;
      if (r[111:104] == 8'd0 || r[111:104] == seen_sequence[c]) continue;
      if (seen_index[c] >= accepted[c].size() ||
          r[63:32] !== accepted[c][seen_index[c]].count ||
          r[103:64] !== accepted[c][seen_index[c]].time40 ||
          r[111:104] !== accepted[c][seen_index[c]].sequence_number) begin
        account_errors++;
        if (account_first == "")
          account_first = $sformatf("channel %0d: new head %s is not event %0d of %0d", c,
                                    record_text(r), seen_index[c], accepted[c].size());
      end
      observed[c].push_back(r);
      seen_index[c]++;
      seen_sequence[c] = r[111:104];
    end
  endfunction

  function automatic void master_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      seen_sequence[c] = 8'd0;
      seen_index[c] = 0;
      master_ack[c] = 8'd0;
      master_out[c] = 1'b0;
      master_clear_overflow[c] = 1'b0;
      master_clear_error[c] = 1'b0;
      accepted[c].delete();
      observed[c].delete();
      latches[c].delete();
      dropped[c] = 0;
    end
    input_sets.delete();
    in_jobs = 0;
    out_jobs = 0;
    out_jobs_started = 0;
    foreach (inject_perr[w]) begin
      inject_perr[w] = '0;
      inject_refuse[w] = '0;
    end
  endfunction

  // Bits 7:3 and bytes 2 and 3 are ignored by the engine, so they carry noise
  function automatic void master_buffer();
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] word = $urandom;
      word[0] = master_out[c];
      word[1] = master_clear_overflow[c];
      word[2] = master_clear_error[c];
      word[15:8] = master_ack[c];
      for (int i = 0; i < 4; i++) out_newest[4 * c + i] = word[8*i +: 8];
    end
  endfunction

  // The frame side completes the output buffer in a good frame
  task automatic master_complete();
    master_buffer();
    @(negedge clk_core);
    out_new_data = 1'b1;
    if (sm_cfg[2].irq_pdi) sm_pdi_events[2] = 1'b1;
  endtask

  task automatic wait_idle(int timeout = 20000);
    int waited = 0;
    do begin
      step();
      waited++;
    end while ((access_busy || job_kind != 0 || pb_req || sm_pdi_events[2] || trigger_pending) &&
               waited < timeout);
    step(2);
    if (waited >= timeout) protocol_error("engine did not become idle");
  endtask

  task automatic pulse_frame_start();
    @(negedge clk_core);
    frame_start = 1'b1;
    @(negedge clk_core);
    frame_start = 1'b0;
  endtask

  task automatic wait_input_set(output input_set_t set, input int timeout = 20000);
    int waited = 0;
    while (input_sets.size() == 0 && waited < timeout) begin
      step();
      waited++;
    end
    if (input_sets.size() == 0) begin
      protocol_error("no input set written");
      set.low = -1;
      return;
    end
    set = input_sets.pop_front();
    check_input_set(set);
  endtask

  // One process data cycle without DC: frame start, input records, then
  // the frame completes the output buffer. A lost input frame leaves the
  // master blind, a lost output frame completes nothing.
  task automatic io_cycle(bit lose_input = 1'b0, bit lose_output = 1'b0, bit ack_heads = 1'b1);
    input_set_t set;
    pulse_frame_start();
    wait_input_set(set);
    wait_idle();
    if (!lose_input && set.low >= 0) begin
      master_observe(set);
      if (ack_heads) for (int c = 0; c < CHANNELS; c++) master_ack[c] = seen_sequence[c];
    end
    if (!lose_output) begin
      master_complete();
      wait_idle();
    end
  endtask

  // Every event accepted by the model has been seen once, in order
  function automatic void check_accounting(string name, bit complete = 1'b1);
    int missing = 0;
    if (complete) for (int c = 0; c < CHANNELS; c++) missing += accepted[c].size() - seen_index[c];
    check(name, account_errors == 0 && missing == 0,
          $sformatf("%0d wrong heads (%s), %0d events never seen", account_errors, account_first,
                    missing));
  endfunction

  function automatic void check_records(string name);
    $display("time %s %0t ns, cycle %0d", name, $time, cycle);
    check(name, record_errors == 0 && record_sets > 0,
          $sformatf("%0d of %0d input sets differ from the model: %s", record_errors, record_sets,
                    record_first));
  endfunction

  function automatic void check_outputs(string name);
    check(name, out_errors == 0, $sformatf("%0d cycles differ: %s", out_errors, out_first));
  endfunction

  function automatic void check_port_b(string name);
    check(name, protocol_errors == 0 && order_errors == 0 && status_errors == 0,
          $sformatf("protocol %0d (%s), order %0d (%s), status %0d (%s)", protocol_errors,
                    protocol_first, order_errors, order_first, status_errors, status_first));
  endfunction

  function automatic void clear_counts();
    record_sets = 0; record_errors = 0; record_first = "";
    account_errors = 0; account_first = "";
    out_errors = 0; out_first = "";
    edge_errors = 0; edge_first = "";
    protocol_errors = 0; protocol_first = "";
    order_errors = 0; order_first = "";
    status_errors = 0; status_first = "";
    exact_sets = 0; exact_errors = 0;
    edges_seen = 0;
  endfunction

  // Drain every FIFO with acknowledges
  task automatic drain(int limit = 2000);
    int rounds = 0;
    bit busy;
    do begin
      io_cycle();
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) busy |= last_record[c][112];
      rounds++;
    end while (busy && rounds < limit);
  endtask

  // Copies at 0xFE00 and 0xFF00 after the last jobs
  function automatic void check_copies(string name, input_set_t set);
    int errors = 0;
    for (int i = 0; i < 256; i++) if (mem[IN_COPY + i] !== set.data[i]) errors++;
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 4; i++) if (mem[OUT_COPY + 4 * c + i] !== out_read[4 * c + i]) errors++;
    check(name, errors == 0, $sformatf("%0d copy bytes differ", errors));
  endfunction

  `include "tb_io_tests.svh"

endmodule
