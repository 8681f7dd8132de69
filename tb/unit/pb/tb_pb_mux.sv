// ============================================================================
// tb_pb_mux.sv
// Unit testbench of port B with sm_bank and pmem
// ============================================================================

`timescale 1ns/1ps

module tb_pb_mux;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;
  import scn_parse_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  // Every input changes at the falling edge. The monitor runs at the rising
  // edge and labels each cycle with the value of cycle seen by the drivers.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic   rst_n = 1'b0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Clients
  // ==========================================================================
  typedef struct packed {
    logic        req;
    logic        we;
    logic [15:0] addr;
    logic [3:0]  be;
    logic [31:0] wdata;
  } client_drive_t;

  client_drive_t     drive0 = '0, drive1 = '0;
  logic [1:0]        client_req, client_we;
  logic [1:0][15:0]  client_addr;
  logic [1:0][3:0]   client_be;
  logic [1:0][31:0]  client_wdata;
  logic [1:0]        client_ack;
  logic [1:0][31:0]  client_rdata;
  logic [1:0][3:0]   client_refused, client_perr;

  assign client_req   = {drive1.req, drive0.req};
  assign client_we    = {drive1.we, drive0.we};
  assign client_addr  = {drive1.addr, drive0.addr};
  assign client_be    = {drive1.be, drive0.be};
  assign client_wdata = {drive1.wdata, drive0.wdata};

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic        b_req, b_we, b_gnt, b_rvalid;
  logic [13:0] b_word;
  logic [3:0]  b_be, b_perr;
  logic [31:0] b_wdata, b_rdata;

  logic        pb_chk_valid, pb_chk_write, pb_res_hit, pb_gnt;
  logic [15:0] pb_chk_addr, pb_res_addr;
  logic [3:0]  pb_chk_be, pb_res_lanes, pb_res_allow;

  logic        regs_req, regs_we, dc_req, dc_we;
  logic [11:2] regs_addr, dc_addr;
  logic [3:0]  regs_be, dc_be;
  logic [31:0] regs_wdata, dc_wdata;
  logic        regs_ack = 0, regs_hit = 0, dc_ack = 0, dc_hit = 0;
  logic [31:0] regs_rdata = '0, dc_rdata = '0;
  logic        regs_ack_next = 0, regs_hit_next = 0, dc_ack_next = 0, dc_hit_next = 0;
  logic [31:0] regs_rdata_next = '0, dc_rdata_next = '0;

  logic        a_req = 0, a_we = 0;
  logic [15:0] a_addr = '0;
  logic [7:0]  a_wdata = '0;
  logic        a_rvalid, a_perr;
  logic [7:0]  a_rdata;
  logic [RMW_LOCKS-1:0]       lock_valid = '0;
  logic [RMW_LOCKS-1:0][13:0] lock_word = '0;

  sm_cfg_t     cfg [NUM_SM];
  logic        fs_chk_valid = 0, fs_chk_write = 0, frame_end_good = 0, frame_end_bad = 0;
  logic [15:0] fs_chk_addr = '0;
  logic        fs_res_hit, fs_res_allow;
  logic [15:0] fs_res_addr;
  logic [7:0]  sm_status [NUM_SM];
  logic [NUM_SM-1:0] sm_pdi_events, sm_ecat_events;

  initial foreach (cfg[n]) cfg[n] = '0;

  pb_mux dut_mux (
    .clk_core(clk), .rst_core_n(rst_n),
    .client_req, .client_we, .client_addr, .client_be, .client_wdata,
    .client_ack, .client_rdata, .client_refused, .client_perr,
    .b_req, .b_we, .b_word, .b_be, .b_wdata, .b_gnt, .b_rvalid, .b_rdata, .b_perr,
    .pb_chk_valid, .pb_chk_addr, .pb_chk_be, .pb_chk_write,
    .pb_res_hit, .pb_res_lanes, .pb_res_allow, .pb_res_addr, .pb_gnt,
    .regs_req, .regs_we, .regs_addr, .regs_be, .regs_wdata, .regs_ack, .regs_hit, .regs_rdata,
    .dc_req, .dc_we, .dc_addr, .dc_be, .dc_wdata, .dc_ack, .dc_hit, .dc_rdata
  );

  sm_bank dut_sm (
    .clk_core(clk), .rst_core_n(rst_n), .sm_cfg(cfg),
    .fs_chk_valid, .fs_chk_addr, .fs_chk_write, .fs_res_hit, .fs_res_allow, .fs_res_addr,
    .frame_end_good, .frame_end_bad,
    .pb_chk_valid, .pb_chk_addr, .pb_chk_be, .pb_chk_write,
    .pb_res_hit, .pb_res_lanes, .pb_res_allow, .pb_res_addr, .pb_gnt,
    .sm_status, .sm_pdi_events, .sm_ecat_events
  );

  pmem dut_pmem (
    .clk_core(clk), .rst_core_n(rst_n),
    .a_req, .a_we, .a_addr, .a_wdata, .a_rvalid, .a_rdata, .a_perr,
    .b_req, .b_we, .b_word, .b_be, .b_wdata, .b_gnt, .b_rvalid, .b_rdata, .b_perr,
    .rmw_lock_valid(lock_valid), .rmw_lock_word(lock_word)
  );

  // ==========================================================================
  // Register units
  // ==========================================================================
  // esc_regs answers for most words below 0x0900, dc_unit for the even words
  // of 0x0900 to 0x09FF. Every other word of the window is plain memory.
  function automatic bit regs_word_hit(logic [11:2] word);
    return {word, 2'b00} < 12'h900 && word[3:2] != 2'b11;
  endfunction

  function automatic bit dc_word_hit(logic [11:2] word);
    return {word, 2'b00} >= 12'h900 && {word, 2'b00} <= 12'h9FC && !word[2];
  endfunction

  logic [31:0] regs_store [int];
  logic [31:0] dc_store [int];

  function automatic logic [31:0] unit_value(bit is_dc, int word);
    if (is_dc) return dc_store.exists(word) ? dc_store[word] : 32'hDC00_0000 ^ (word * 32'h0001_0203);
    return regs_store.exists(word) ? regs_store[word] : 32'h5E00_0000 ^ (word * 32'h0301_0001);
  endfunction

  function automatic logic [31:0] merge_be(logic [31:0] old, logic [31:0] data, logic [3:0] be);
    for (int i = 0; i < 4; i++) if (be[i]) old[8 * i +: 8] = data[8 * i +: 8];
    return old;
  endfunction

  function automatic logic [31:0] be_mask(logic [3:0] be);
    return {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================
  // Writes are kept per byte with the cycle in which they reach the blocks
  // (port A two cycles after its request, port B one cycle after b_gnt). A
  // port A and a port B access to one byte less than ORDER_SLACK cycles apart
  // may be ordered either way, so a read accepts every value that some
  // admissible order gives.
  localparam int ORDER_SLACK = 4;

  typedef struct {
    bit         port_b;
    longint     at;
    logic [7:0] value;
  } write_t;

  write_t     history [int][$];
  logic [7:0] base [int];
  bit         parity_bad [int];

  function automatic logic [7:0] base_of(int addr);
    return base.exists(addr) ? base[addr] : 8'h00;
  endfunction

  function automatic bit before_surely(write_t w, bit port_b, longint at);
    if (w.port_b == port_b) return w.at < at;
    return w.at < at - ORDER_SLACK;
  endfunction

  function automatic bit before_maybe(write_t w, bit port_b, longint at);
    if (w.port_b == port_b) return w.at < at;
    return w.at <= at + ORDER_SLACK;
  endfunction

  function automatic bit after_surely(write_t newer, write_t older);
    if (newer.port_b == older.port_b) return newer.at > older.at;
    return newer.at > older.at + ORDER_SLACK;
  endfunction

  function automatic bit admissible(int addr, bit port_b, longint at, logic [7:0] value);
    bit covered = 1'b0;
    if (!history.exists(addr)) return value === base_of(addr);
    foreach (history[addr][i]) if (before_surely(history[addr][i], port_b, at)) covered = 1'b1;
    if (!covered && value === base_of(addr)) return 1'b1;
    foreach (history[addr][i]) begin
      bit hidden = 1'b0;
      if (!before_maybe(history[addr][i], port_b, at)) continue;
      foreach (history[addr][k])
        if (before_surely(history[addr][k], port_b, at) && after_surely(history[addr][k], history[addr][i]))
          hidden = 1'b1;
      if (!hidden && value === history[addr][i].value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // +trace_byte=ADDR prints every write to one byte
  int trace_byte = -1;
  initial if (!$value$plusargs("trace_byte=%h", trace_byte)) trace_byte = -1;

  function automatic void add_write(int addr, bit port_b, longint at, logic [7:0] value);
    write_t entry;
    if (addr == trace_byte)
      $display("  trace cycle %0d: port %s write 0x%02h to 0x%04h at the block in cycle %0d", cycle, port_b ? "B" : "A",
               value, addr, at);
    if (history.exists(addr))
      while (history[addr].size() >= 2) begin
        bit gone = 1'b0;
        foreach (history[addr][k])
          if (k > 0 && after_surely(history[addr][k], history[addr][0]) && history[addr][k].at < at - 64) gone = 1'b1;
        if (!gone) break;
        base[addr] = history[addr][0].value;
        void'(history[addr].pop_front());
      end
    entry.port_b = port_b;
    entry.at     = at;
    entry.value  = value;
    history[addr].push_back(entry);
    parity_bad.delete(addr);
  endfunction

  // Value after every write, for reads while both ports are quiet
  function automatic logic [7:0] latest(int addr);
    if (history.exists(addr) && history[addr].size() > 0) return history[addr][$].value;
    return base_of(addr);
  endfunction

  // ==========================================================================
  // SyncManager model
  // ==========================================================================
  // Written from the buffer rules of the specification (sides, buffers,
  // access rules, completion and frame-end commit, status). It is driven by
  // the events seen at the sm_bank ports, in the order that sm_bank applies
  // within one cycle: port B completion at pb_gnt, frame-side check, port B
  // check, frame end.
  localparam bit SIDE_FRAME = 1'b0;
  localparam bit SIDE_PDI   = 1'b1;

  typedef struct {
    bit full;
    int write_buffer, read_buffer, spare_buffer;
    bit new_data;
    bit open_frame, open_pdi;
    bit pending;
    bit frame_read_done;
    bit pdi_held, pdi_held_write;
    bit write_event, read_event;
    int newest;
  } sm_state_t;

  sm_state_t sm [NUM_SM];

  function automatic void sm_reset(int n);
    sm[n] = '{full: 0, write_buffer: 0, read_buffer: 1, spare_buffer: 2, new_data: 0,
              open_frame: 0, open_pdi: 0, pending: 0, frame_read_done: 0,
              pdi_held: 0, pdi_held_write: 0, write_event: 0, read_event: 0, newest: 3};
  endfunction

  function automatic bit sm_active(int n);
    return cfg[n].enable && cfg[n].length != 0 && (cfg[n].mode == SM_MODE_BUFFERED || cfg[n].mode == SM_MODE_MAILBOX)
        && (cfg[n].direction == SM_DIR_READ || cfg[n].direction == SM_DIR_WRITE);
  endfunction

  function automatic bit sm_mailbox(int n);
    return cfg[n].mode == SM_MODE_MAILBOX;
  endfunction

  function automatic int sm_span(int n);
    return sm_mailbox(n) ? int'(cfg[n].length) : 3 * int'(cfg[n].length);
  endfunction

  function automatic int sm_owner(int addr);
    for (int n = 0; n < NUM_SM; n++)
      if (sm_active(n) && addr >= int'(cfg[n].phys_start) && addr < int'(cfg[n].phys_start) + sm_span(n)) return n;
    return -1;
  endfunction

  function automatic void sm_complete(int n, bit write);
    if (sm_mailbox(n)) begin
      sm[n].full = write;
      if (write) sm[n].write_event = 1'b1;
      else       sm[n].read_event  = 1'b1;
    end else if (write) begin
      int written;
      written = sm[n].write_buffer;
      sm[n].write_buffer = sm[n].spare_buffer;
      sm[n].spare_buffer = written;
      sm[n].new_data     = 1'b1;
      sm[n].newest       = written;
      sm[n].write_event  = 1'b1;
    end else sm[n].read_event = 1'b1;
  endfunction

  // One byte access of one side. Returns whether it is granted and the
  // buffer it is redirected to.
  function automatic bit sm_byte(int n, bit side, bit write, int addr, output int buffer);
    int offset, length;
    bit writer, first, last, open;
    buffer = 0;
    length = int'(cfg[n].length);
    offset = addr - int'(cfg[n].phys_start);
    if (cfg[n].pdi_deactivate || offset >= length) return 1'b0;
    writer = (side == SIDE_FRAME) == (cfg[n].direction == SM_DIR_WRITE);
    if (write != writer) return 1'b0;
    if (side == SIDE_FRAME && sm[n].pending) return 1'b0;
    first = offset == 0;
    last  = offset == length - 1;
    open  = side == SIDE_FRAME ? sm[n].open_frame : sm[n].open_pdi;
    if (first) begin
      if (!open && sm_mailbox(n) && writer && sm[n].full) return 1'b0;
      if (!open && sm_mailbox(n) && !writer && !sm[n].full) return 1'b0;
      open = 1'b1;
      if (!sm_mailbox(n) && !writer && sm[n].new_data) begin
        int taken;
        taken = sm[n].spare_buffer;
        sm[n].spare_buffer = sm[n].read_buffer;
        sm[n].read_buffer  = taken;
        sm[n].new_data     = 1'b0;
      end
      if (writer) sm[n].read_event  = 1'b0;
      else        sm[n].write_event = 1'b0;
    end else if (!open) return 1'b0;
    buffer = sm_mailbox(n) ? 0 : writer ? sm[n].write_buffer : sm[n].read_buffer;
    if (last) begin
      open = 1'b0;
      if (side == SIDE_PDI) begin
        sm[n].pdi_held       = 1'b1;
        sm[n].pdi_held_write = writer;
      end else if (sm_mailbox(n) || writer) sm[n].pending = 1'b1;
      else sm[n].frame_read_done = 1'b1;
    end
    if (side == SIDE_FRAME) sm[n].open_frame = open;
    else                    sm[n].open_pdi   = open;
    return 1'b1;
  endfunction

  function automatic logic [7:0] sm_model_status(int n);
    bit frame_writer;
    logic [7:0] status;
    frame_writer = cfg[n].direction == SM_DIR_WRITE;
    status = '0;
    status[0]   = sm[n].write_event;
    status[1]   = sm[n].read_event;
    status[3]   = sm[n].full;
    status[5:4] = sm_mailbox(n) ? 2'd3 : 2'(sm[n].newest);
    status[6]   = frame_writer ? sm[n].open_pdi : sm[n].open_frame;
    status[7]   = frame_writer ? sm[n].open_frame : sm[n].open_pdi;
    return status;
  endfunction

  int held_dropped;

  function automatic void model_pb_grant();
    for (int n = 0; n < NUM_SM; n++)
      if (sm[n].pdi_held) begin
        sm[n].pdi_held = 1'b0;
        sm_complete(n, sm[n].pdi_held_write);
        seen_completion_pdi++;
      end
  endfunction

  typedef struct {
    bit          hit;
    logic [3:0]  lanes;
    logic [3:0]  allow;
    logic [15:0] addr;
  } decision_t;

  function automatic decision_t model_pb_check(logic [15:0] word_addr, logic [3:0] be, bit write);
    decision_t d;
    int selected, buffer;
    for (int n = 0; n < NUM_SM; n++)
      if (sm[n].pdi_held) begin
        held_dropped++;
        sm[n].pdi_held = 1'b0;
      end
    selected = -1;
    for (int i = 0; i < 4; i++)
      if (be[i]) begin
        int owner;
        owner = sm_owner(int'(word_addr) + i);
        if (owner >= 0 && (selected < 0 || owner < selected)) selected = owner;
      end
    d.addr = word_addr;
    if (selected < 0) begin
      d.hit   = 1'b0;
      d.lanes = be;
      d.allow = be;
      return d;
    end
    d.hit   = 1'b1;
    d.lanes = '0;
    d.allow = '0;
    buffer  = 0;
    for (int i = 0; i < 4; i++)
      if (be[i] && sm_owner(int'(word_addr) + i) == selected) begin
        int lane_buffer;
        d.lanes[i] = 1'b1;
        if (sm_byte(selected, SIDE_PDI, write, int'(word_addr) + i, lane_buffer)) begin
          d.allow[i] = 1'b1;
          buffer = lane_buffer;
        end
      end
    d.addr = 16'(int'(word_addr) + buffer * int'(cfg[selected].length));
    return d;
  endfunction

  function automatic decision_t model_fs_check(logic [15:0] addr, bit write);
    decision_t d;
    int owner, buffer;
    owner = sm_owner(int'(addr));
    d.hit   = owner >= 0;
    d.lanes = 4'b0001;
    d.allow = 4'b0001;
    d.addr  = addr;
    if (owner >= 0) begin
      d.allow[0] = sm_byte(owner, SIDE_FRAME, write, int'(addr), buffer);
      d.addr = 16'(int'(addr) + buffer * int'(cfg[owner].length));
    end
    return d;
  endfunction

  function automatic void model_frame_end(bit good);
    for (int n = 0; n < NUM_SM; n++) begin
      if (good && sm[n].pending) sm_complete(n, cfg[n].direction == SM_DIR_WRITE);
      if (good && sm[n].frame_read_done) sm[n].read_event = 1'b1;
      sm[n].pending = 1'b0;
      sm[n].frame_read_done = 1'b0;
      if (!good) sm[n].open_frame = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Access record
  // ==========================================================================
  // pb_mux runs one access at a time to its acknowledge, so every port B
  // event between two acknowledges belongs to the access that the second
  // one ends.
  typedef struct {
    longint      at;
    decision_t   d;
    int          accesses;
    int          grants;
    bit          granted_after_gnt;
    longint      read_at [int];
  } round_t;

  typedef struct {
    round_t      rounds [$];
    logic [7:0]  written [int];
    longint      read_at [int];
    int          regs_requests, dc_requests;
    bit          regs_hit_seen, dc_hit_seen;
    logic [31:0] regs_value, dc_value;
    bit          regs_fields_ok, dc_fields_ok;
    int          pmem_requests;
    int          stray_gnt;
  } service_t;

  service_t service;

  function automatic void service_clear();
    service.rounds.delete();
    service.written.delete();
    service.read_at.delete();
    service.regs_requests = 0;
    service.dc_requests   = 0;
    service.regs_hit_seen = 0;
    service.dc_hit_seen   = 0;
    service.regs_fields_ok = 1;
    service.dc_fields_ok   = 1;
    service.pmem_requests = 0;
    service.stray_gnt     = 0;
  endfunction

  // Error counts of the monitor, one per rule
  int err_result, err_fs_result, err_status, err_grant_first, err_grant_hold, err_collision, err_lock;
  int err_reset, err_pb_gnt, err_stray, err_priority, err_wait, err_ack, err_rounds, err_writes;
  int err_reads, err_rdata, err_refused, err_perr, err_window, err_porta, err_empty, err_timeout;
  int err_unexplained_wait;
  string first_error [string];

  function automatic void note(string rule, string text);
    if (!first_error.exists(rule)) begin
      first_error[rule] = text;
      $display("  first %s difference at cycle %0d: %s", rule, cycle, text);
    end
  endfunction

  // Coverage counts
  int seen_collision_wait, seen_lock_wait, seen_straddle, seen_completion_pdi, seen_refused_byte;
  int seen_multi_round, seen_window, seen_parity, seen_accesses, seen_priority_both, seen_empty;
  int seen_gnt_with_fs_check, seen_fs_with_pb_check, seen_pb_check_with_end;

  // ==========================================================================
  // Monitor
  // ==========================================================================
  typedef struct {
    bit          valid;
    bit          we;
    logic [15:0] addr;
    logic [7:0]  wdata;
  } porta_t;

  typedef struct {
    longint    due;
    bit        port_b;
    decision_t d;
  } expect_t;

  expect_t     expected [$];
  porta_t      porta_log [longint];
  logic [13:0] lock_prev_word [RMW_LOCKS];
  logic [RMW_LOCKS-1:0] lock_prev_valid = '0;
  bit          b_prev_req = 0, b_prev_gnt = 0, b_prev_we = 0;
  logic [13:0] b_prev_word;
  logic [3:0]  b_prev_be;
  logic [31:0] b_prev_wdata;
  longint      b_request_start = -1;
  longint      b_read_pending [$];
  logic [13:0] b_read_word [$];
  longint      last_event = 0;
  longint      status_checked = 0;

  // Client tracking
  bit          client_busy [2];
  longint      client_start [2];
  client_drive_t client_held [2];
  int          next_client = -1;
  bit          deciding = 1;
  int          other_served [2];
  int          wait_limit = 4000;

  function automatic void check_service(int c, longint now);
    client_drive_t r;
    logic [31:0] want_rdata;
    logic [3:0]  want_refused, want_perr, decided;
    bit          ok;
    r = client_held[c];
    want_rdata   = '0;
    want_refused = '0;
    want_perr    = '0;
    seen_accesses++;

    if (r.be == 4'b0000) begin
      seen_empty++;
      if (service.rounds.size() != 0 || service.pmem_requests != 0 || service.regs_requests != 0 || service.dc_requests != 0) begin
        err_empty++;
        note("empty", $sformatf("client %0d access with no enabled byte made %0d checks, %0d pmem and %0d register requests",
                                c, service.rounds.size(), service.pmem_requests, service.regs_requests + service.dc_requests));
      end

    end else if (r.addr < 16'h1000) begin
      // register window
      logic [11:2] word;
      seen_window++;
      word = r.addr[11:2];
      if (service.rounds.size() != 0 || service.regs_requests != 1 || service.dc_requests != 1
          || !service.regs_fields_ok || !service.dc_fields_ok) begin
        err_window++;
        note("window", $sformatf("client %0d %s 0x%04h: %0d checks, %0d esc_regs and %0d dc_unit requests, fields %b%b",
                                 c, r.we ? "write" : "read", r.addr, service.rounds.size(), service.regs_requests,
                                 service.dc_requests, service.regs_fields_ok, service.dc_fields_ok));
      end
      for (int i = 0; i < 4; i++) begin
        int byte_addr;
        byte_addr = int'(r.addr) + i;
        if (r.we && r.be[i]) begin
          if (!service.written.exists(byte_addr) || service.written[byte_addr] !== r.wdata[8 * i +: 8]) begin
            err_writes++;
            note("writes", $sformatf("client %0d window write 0x%04h lane %0d did not reach pmem", c, r.addr, i));
          end
        end
      end
      if (service.written.size() != (r.we ? $countones(r.be) : 0)) begin
        err_writes++;
        note("writes", $sformatf("client %0d window access 0x%04h wrote %0d bytes", c, r.addr, service.written.size()));
      end
      if (!r.we) begin
        if (service.regs_hit_seen || service.dc_hit_seen) begin
          want_rdata = (service.regs_hit_seen ? service.regs_value : service.dc_value) & be_mask(r.be);
          if (perturbed("register_rdata")) want_rdata ^= 32'h1;
          if (client_rdata[c] !== want_rdata) begin
            err_rdata++;
            note("rdata", $sformatf("client %0d read 0x%04h be %b: 0x%08h, register word 0x%08h", c, r.addr, r.be,
                                    client_rdata[c], want_rdata));
          end
        end else begin
          for (int i = 0; i < 4; i++) begin
            int byte_addr;
            logic [7:0] got;
            byte_addr = int'(r.addr) + i;
            got = client_rdata[c][8 * i +: 8];
            if (!r.be[i]) ok = got === 8'h00;
            else if (!service.read_at.exists(int'(r.addr[15:2]))) ok = 1'b0;
            else ok = admissible(byte_addr, 1'b1, service.read_at[int'(r.addr[15:2])], got);
            if (!ok) begin
              err_rdata++;
              note("rdata", $sformatf("client %0d read 0x%04h lane %0d: 0x%02h, memory 0x%02h", c, r.addr, i, got,
                                      latest(byte_addr)));
            end
            if (r.be[i] && parity_bad.exists(byte_addr)) want_perr[i] = 1'b1;
          end
        end
      end
      if (client_refused[c] !== 4'b0000) begin
        err_refused++;
        note("refused", $sformatf("client %0d window access 0x%04h refused %b", c, r.addr, client_refused[c]));
      end
      if (client_perr[c] !== want_perr) begin
        err_perr++;
        note("perr", $sformatf("client %0d window access 0x%04h perr %b, expected %b", c, r.addr, client_perr[c], want_perr));
      end

    end else begin
      // rounds through sm_bank
      int lane_addr [4];
      int lane_round [4];
      logic [3:0] allowed;
      int expected_writes;
      decided = '0;
      allowed = '0;
      if (service.rounds.size() > 1) seen_multi_round++;
      foreach (service.rounds[k]) begin
        decision_t d;
        d = service.rounds[k].d;
        if ((d.lanes & decided) != 0 || (d.lanes & ~r.be) != 0 || d.lanes == 0) begin
          err_rounds++;
          note("rounds", $sformatf("client %0d access 0x%04h be %b: round %0d decides %b after %b", c, r.addr, r.be, k,
                                   d.lanes, decided));
        end
        decided |= d.lanes;
        for (int i = 0; i < 4; i++)
          if (d.lanes[i]) begin
            if (d.allow[i]) begin
              allowed[i] = 1'b1;
              lane_round[i] = k;
              lane_addr[i] = d.hit ? int'(d.addr) + i : int'(r.addr) + i;
            end else want_refused[i] = 1'b1;
          end
        if (d.hit && d.allow != 0 && (service.rounds[k].grants != 1 || service.rounds[k].granted_after_gnt)) begin
          err_pb_gnt++;
          note("pb_gnt", $sformatf("client %0d access 0x%04h round %0d: %0d pb_gnt, pmem grant after it %b", c, r.addr, k,
                                   service.rounds[k].grants, service.rounds[k].granted_after_gnt));
        end
        if (d.hit && d.allow != 0) begin
          int low_word, high_word;
          low_word = -1;
          high_word = -1;
          for (int i = 0; i < 4; i++)
            if (d.allow[i]) begin
              if (low_word < 0) low_word = (int'(d.addr) + i) / 4;
              high_word = (int'(d.addr) + i) / 4;
            end
          if (low_word != high_word) seen_straddle++;
        end
      end
      if (decided != r.be) begin
        err_rounds++;
        note("rounds", $sformatf("client %0d access 0x%04h be %b: bytes decided %b", c, r.addr, r.be, decided));
      end

      // one round per SyncManager of the word and one for all plain bytes
      begin
        bit owners [int];
        bit plain;
        plain = 1'b0;
        for (int i = 0; i < 4; i++)
          if (r.be[i]) begin
            if (sm_owner(int'(r.addr) + i) >= 0) owners[sm_owner(int'(r.addr) + i)] = 1'b1;
            else plain = 1'b1;
          end
        if (service.rounds.size() != owners.size() + int'(plain)) begin
          err_rounds++;
          note("rounds", $sformatf("client %0d access 0x%04h be %b: %0d rounds for %0d SyncManagers and plain %b", c, r.addr,
                                   r.be, service.rounds.size(), owners.size(), plain));
        end
      end
      if (want_refused != 0) seen_refused_byte++;
      expected_writes = 0;
      for (int i = 0; i < 4; i++) begin
        if (!allowed[i]) continue;
        if (r.we) begin
          expected_writes++;
          if (!service.written.exists(lane_addr[i]) || service.written[lane_addr[i]] !== r.wdata[8 * i +: 8]) begin
            err_writes++;
            note("writes", $sformatf("client %0d write 0x%04h lane %0d: byte 0x%04h not written with 0x%02h", c, r.addr, i,
                                     lane_addr[i], r.wdata[8 * i +: 8]));
          end
        end else begin
          // each lane takes its data from the pmem read of its own round
          if (!service.rounds[lane_round[i]].read_at.exists(lane_addr[i] / 4)) begin
            err_reads++;
            note("reads", $sformatf("client %0d read 0x%04h lane %0d: word of 0x%04h never read", c, r.addr, i, lane_addr[i]));
          end else begin
            logic [7:0] got;
            got = client_rdata[c][8 * i +: 8];
            if (!admissible(lane_addr[i], 1'b1, service.rounds[lane_round[i]].read_at[lane_addr[i] / 4], got)) begin
              err_rdata++;
              note("rdata", $sformatf("client %0d read 0x%04h lane %0d from 0x%04h: 0x%02h, memory 0x%02h", c, r.addr, i,
                                      lane_addr[i], got, latest(lane_addr[i])));
            end
          end
          if (parity_bad.exists(lane_addr[i])) want_perr[i] = 1'b1;
        end
      end
      if (service.written.size() != expected_writes) begin
        err_writes++;
        note("writes", $sformatf("client %0d %s 0x%04h be %b: %0d bytes written, %0d expected", c, r.we ? "write" : "read",
                                 r.addr, r.be, service.written.size(), expected_writes));
      end
      for (int i = 0; i < 4; i++)
        if (!r.we && !allowed[i] && client_rdata[c][8 * i +: 8] !== 8'h00) begin
          err_rdata++;
          note("rdata", $sformatf("client %0d read 0x%04h lane %0d refused or disabled but reads 0x%02h", c, r.addr, i,
                                  client_rdata[c][8 * i +: 8]));
        end
      if (perturbed("refused_byte")) want_refused ^= 4'b0001;
      if (client_refused[c] !== want_refused) begin
        err_refused++;
        note("refused", $sformatf("client %0d %s 0x%04h be %b: refused %b, expected %b", c, r.we ? "write" : "read",
                                  r.addr, r.be, client_refused[c], want_refused));
      end
      if (client_perr[c] !== want_perr) begin
        err_perr++;
        note("perr", $sformatf("client %0d %s 0x%04h: perr %b, expected %b", c, r.we ? "write" : "read", r.addr,
                               client_perr[c], want_perr));
      end
    end
    if (want_perr != 0) seen_parity++;
  endfunction

  // A register request must carry the fields of one open client access
  function automatic bit unit_fields_match(logic [11:2] addr, logic we, logic [3:0] be, logic [31:0] wdata);
    for (int c = 0; c < 2; c++)
      if (client_busy[c] && client_held[c].addr[15:12] == 4'h0 && addr === client_held[c].addr[11:2]
          && we === client_held[c].we && be === client_held[c].be
          && (!we || (wdata & be_mask(be)) === (client_held[c].wdata & be_mask(be))))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    longint now;
    now = cycle;

    if (!rst_n) begin
      // nothing is granted or acknowledged in reset
      if (client_ack != 0 || b_gnt || pb_gnt || pb_chk_valid || regs_req || dc_req) begin
        err_reset++;
        note("reset", $sformatf("ack %b b_gnt %b pb_gnt %b check %b register requests %b%b in reset", client_ack, b_gnt,
                                pb_gnt, pb_chk_valid, regs_req, dc_req));
      end
      expected.delete();
      b_read_pending.delete();
      b_read_word.delete();
      foreach (sm[n]) sm_reset(n);
      service_clear();
      client_busy[0] = 0;
      client_busy[1] = 0;
      deciding = 1;
      next_client = -1;
      b_prev_req = 0;
      b_prev_gnt = 0;
      lock_prev_valid = '0;
      regs_ack <= 1'b0;
      dc_ack   <= 1'b0;
      regs_hit <= 1'b0;
      dc_hit   <= 1'b0;
      regs_ack_next <= 1'b0;
      dc_ack_next   <= 1'b0;
      regs_hit_next <= 1'b0;
      dc_hit_next   <= 1'b0;
    end else begin

      // ----------------------------------------------------------------------
      // SyncManager events in sm_bank order
      // ----------------------------------------------------------------------
      if (pb_gnt && fs_chk_valid) seen_gnt_with_fs_check++;
      if (fs_chk_valid && pb_chk_valid) seen_fs_with_pb_check++;
      if (pb_chk_valid && (frame_end_good || frame_end_bad)) seen_pb_check_with_end++;
      if (pb_gnt) begin
        model_pb_grant();
        last_event = now;
      end
      if (fs_chk_valid) begin
        expect_t e;
        e.due    = now + 2;
        e.port_b = 1'b0;
        e.d      = model_fs_check(fs_chk_addr, fs_chk_write);
        expected.push_back(e);
        last_event = now;
      end
      if (pb_chk_valid) begin
        expect_t e;
        round_t  round;
        int      dropped;
        dropped  = held_dropped;
        e.due    = now + 3;
        e.port_b = 1'b1;
        e.d      = model_pb_check(pb_chk_addr, pb_chk_be, pb_chk_write);
        expected.push_back(e);
        if (held_dropped != dropped) begin
          err_pb_gnt++;
          note("pb_gnt", $sformatf("a port B check at 0x%04h arrived while a completion waited for pb_gnt", pb_chk_addr));
        end
        if (!client_busy[0] && !client_busy[1]) begin
          err_stray++;
          note("stray", "sm_bank check without a client request");
        end
        round.at = now;
        round.d = e.d;
        round.accesses = 0;
        round.grants = 0;
        round.granted_after_gnt = 0;
        round.read_at.delete();
        service.rounds.push_back(round);
        last_event = now;
      end
      if (frame_end_good || frame_end_bad) begin
        model_frame_end(frame_end_good);
        last_event = now;
      end

      while (expected.size() > 0 && expected[0].due <= now) begin
        expect_t e;
        e = expected.pop_front();
        if (e.port_b) begin
          bit ok;
          ok = pb_res_hit === e.d.hit && pb_res_lanes === e.d.lanes && pb_res_allow === e.d.allow
            && (!e.d.hit || e.d.allow == 0 || pb_res_addr === e.d.addr);
          if (!ok) begin
            err_result++;
            note("pb_result", $sformatf("hit %b lanes %b allow %b addr 0x%04h, model %b %b %b 0x%04h", pb_res_hit,
                                        pb_res_lanes, pb_res_allow, pb_res_addr, e.d.hit, e.d.lanes, e.d.allow, e.d.addr));
          end
        end else begin
          bit ok;
          ok = fs_res_hit === e.d.hit && (!e.d.hit || fs_res_allow === e.d.allow[0])
            && (!e.d.hit || !e.d.allow[0] || fs_res_addr === e.d.addr);
          if (!ok) begin
            err_fs_result++;
            note("fs_result", $sformatf("hit %b allow %b addr 0x%04h, model %b %b 0x%04h", fs_res_hit, fs_res_allow,
                                        fs_res_addr, e.d.hit, e.d.allow[0], e.d.addr));
          end
        end
      end

      // ----------------------------------------------------------------------
      // Port A log and reads
      // ----------------------------------------------------------------------
      porta_log[now] = '{valid: a_req, we: a_we, addr: a_addr, wdata: a_wdata};
      if (porta_log.exists(now - 64)) porta_log.delete(now - 64);
      if (a_req && a_we) add_write(int'(a_addr), 1'b0, now + 2, a_wdata);
      if (porta_log.exists(now - PORTA_LATENCY) && porta_log[now - PORTA_LATENCY].valid
          && !porta_log[now - PORTA_LATENCY].we) begin
        porta_t p;
        p = porta_log[now - PORTA_LATENCY];
        if (!a_rvalid || !admissible(int'(p.addr), 1'b0, now - PORTA_LATENCY + 2, a_rdata)
            || a_perr !== parity_bad.exists(int'(p.addr))) begin
          err_porta++;
          note("port_a", $sformatf("port A read 0x%04h: valid %b data 0x%02h perr %b, memory 0x%02h", p.addr, a_rvalid,
                                   a_rdata, a_perr, latest(int'(p.addr))));
        end
      end

      // ----------------------------------------------------------------------
      // pmem port B grant rule
      // ----------------------------------------------------------------------
      if (b_req && (!b_prev_req || b_prev_gnt)) b_request_start = now;
      if (b_prev_req && !b_prev_gnt && (!b_req || b_we !== b_prev_we || b_word !== b_prev_word
          || (b_prev_we && (b_be !== b_prev_be || b_wdata !== b_prev_wdata)))) begin
        err_grant_hold++;
        note("b_req_hold", $sformatf("port B request at word 0x%04h changed before b_gnt", b_prev_word));
      end
      if (b_gnt && !b_req) begin
        err_grant_first++;
        note("b_gnt_first", "b_gnt without b_req");
      end
      if (b_gnt && b_req) begin
        porta_t p;
        logic [3:0] lanes;
        if (!b_prev_req || b_prev_gnt) begin
          err_grant_first++;
          note("b_gnt_first", $sformatf("b_gnt in the first cycle of a request at word 0x%04h", b_word));
        end
        p = porta_log.exists(now - 1) ? porta_log[now - 1] : '{valid: 0, we: 0, addr: 0, wdata: 0};
        lanes = b_we ? b_be : 4'b1111;
        if (p.valid && p.addr[15:2] == b_word && (p.we || b_we) && lanes[p.addr[1:0]]) begin
          err_collision++;
          note("collision", $sformatf("port B granted at word 0x%04h while port A %s 0x%04h reaches the block",
                                      b_word, p.we ? "writes" : "reads", p.addr));
        end
        for (int k = 0; k < RMW_LOCKS; k++)
          if (lock_prev_valid[k] && lock_prev_word[k] == b_word) begin
            err_lock++;
            note("lock", $sformatf("port B granted at word 0x%04h while lock entry %0d holds it", b_word, k));
          end
        service.pmem_requests++;
        if (service.rounds.size() > 0) begin
          service.rounds[$].accesses++;
          if (service.rounds[$].grants > 0) service.rounds[$].granted_after_gnt = 1'b1;
        end
        if (b_we) begin
          for (int i = 0; i < 4; i++)
            if (b_be[i]) begin
              add_write(int'({b_word, 2'b00}) + i, 1'b1, now + 1, b_wdata[8 * i +: 8]);
              service.written[int'({b_word, 2'b00}) + i] = b_wdata[8 * i +: 8];
            end
        end else begin
          service.read_at[int'(b_word)] = now + 1;
          if (service.rounds.size() > 0) service.rounds[$].read_at[int'(b_word)] = now + 1;
          b_read_pending.push_back(now + 4);
          b_read_word.push_back(b_word);
        end
        if (!client_busy[0] && !client_busy[1]) begin
          err_stray++;
          note("stray", "pmem grant without a client request");
        end
      end
      // every cycle without a grant needs a reason one cycle before
      if (b_req && b_prev_req && !b_prev_gnt && !b_gnt) begin
        porta_t p;
        bit collision, locked;
        p = porta_log.exists(now - 1) ? porta_log[now - 1] : '{valid: 0, we: 0, addr: 0, wdata: 0};
        collision = p.valid && p.addr[15:2] == b_word && (p.we || b_we) && (b_we ? b_be[p.addr[1:0]] : 1'b1);
        locked = 1'b0;
        for (int k = 0; k < RMW_LOCKS; k++) if (lock_prev_valid[k] && lock_prev_word[k] == b_word) locked = 1'b1;
        if (collision) seen_collision_wait++;
        else if (locked) seen_lock_wait++;
        else begin
          err_unexplained_wait++;
          note("wait_reason", $sformatf("port B waited at word 0x%04h with no collision or lock one cycle before", b_word));
        end
      end
      if (pb_gnt) begin
        if (!(b_gnt && b_req)) begin
          err_pb_gnt++;
          note("pb_gnt", "pb_gnt outside a pmem grant cycle");
        end
        if (service.rounds.size() > 0) service.rounds[$].grants++;
        else service.stray_gnt++;
      end
      // The read data timing of pmem is only used to keep the queue short
      while (b_read_pending.size() > 0 && b_read_pending[0] < now) begin
        void'(b_read_pending.pop_front());
        void'(b_read_word.pop_front());
      end
      b_prev_req   = b_req;
      b_prev_gnt   = b_gnt;
      b_prev_we    = b_we;
      b_prev_word  = b_word;
      b_prev_be    = b_be;
      b_prev_wdata = b_wdata;
      lock_prev_valid = lock_valid;
      for (int k = 0; k < RMW_LOCKS; k++) lock_prev_word[k] = lock_word[k];

      // ----------------------------------------------------------------------
      // Register units, ack two cycles after the request
      // ----------------------------------------------------------------------
      regs_ack <= regs_ack_next;
      dc_ack   <= dc_ack_next;
      regs_hit <= regs_hit_next;
      dc_hit   <= dc_hit_next;
      regs_rdata <= regs_rdata_next;
      dc_rdata   <= dc_rdata_next;
      regs_ack_next <= regs_req;
      dc_ack_next   <= dc_req;
      regs_hit_next <= regs_req && regs_word_hit(regs_addr);
      dc_hit_next   <= dc_req && dc_word_hit(dc_addr);
      if (regs_req) begin
        service.regs_requests++;
        regs_rdata_next <= unit_value(1'b0, int'(regs_addr));
        if (regs_word_hit(regs_addr)) begin
          service.regs_hit_seen = 1'b1;
          service.regs_value = unit_value(1'b0, int'(regs_addr));
          if (regs_we) regs_store[int'(regs_addr)] = merge_be(unit_value(1'b0, int'(regs_addr)), regs_wdata, regs_be);
        end
        if (!unit_fields_match(regs_addr, regs_we, regs_be, regs_wdata)) service.regs_fields_ok = 1'b0;
      end
      if (dc_req) begin
        service.dc_requests++;
        dc_rdata_next <= unit_value(1'b1, int'(dc_addr));
        if (dc_word_hit(dc_addr)) begin
          service.dc_hit_seen = 1'b1;
          service.dc_value = unit_value(1'b1, int'(dc_addr));
          if (dc_we) dc_store[int'(dc_addr)] = merge_be(unit_value(1'b1, int'(dc_addr)), dc_wdata, dc_be);
        end
        if (!unit_fields_match(dc_addr, dc_we, dc_be, dc_wdata)) service.dc_fields_ok = 1'b0;
      end

      // ----------------------------------------------------------------------
      // Clients, priority and acknowledges
      // ----------------------------------------------------------------------
      for (int c = 0; c < 2; c++) begin
        client_drive_t now_drive;
        now_drive = c == 0 ? drive0 : drive1;
        if (client_req[c] && !client_busy[c]) begin
          client_busy[c]  = 1'b1;
          client_start[c] = now;
          client_held[c]  = now_drive;
          other_served[c] = 0;
        end else if (client_busy[c] && client_req[c] && now_drive !== client_held[c]) begin
          err_ack++;
          note("client", $sformatf("client %0d changed its request before ack (testbench driver)", c));
        end
        if (client_busy[c] && now - client_start[c] > wait_limit) begin
          err_timeout++;
          note("timeout", $sformatf("client %0d access 0x%04h waits for %0d cycles", c, client_held[c].addr, now - client_start[c]));
          client_start[c] = now;
        end
      end
      if (deciding && (client_req[0] || client_req[1])) begin
        next_client = client_req[0] ? 0 : 1;
        if (client_req[0] && client_req[1]) seen_priority_both++;
        deciding = 0;
      end
      if (client_ack[0] && client_ack[1]) begin
        err_ack++;
        note("ack", "both clients acknowledged in one cycle");
      end
      for (int c = 0; c < 2; c++)
        if (client_ack[c]) begin
          if (!client_busy[c]) begin
            err_ack++;
            note("ack", $sformatf("client %0d acknowledged without a request", c));
          end else begin
            if (next_client >= 0 && next_client != c) begin
              err_priority++;
              note("priority", $sformatf("client %0d served although client %0d was requesting when port B took an access",
                                         c, next_client));
            end
            if (client_busy[1 - c]) begin
              other_served[1 - c]++;
              if (1 - c == 0 && other_served[0] > 1) begin
                err_wait++;
                note("wait", "client 0 waited for more than one client 1 access");
              end
            end
            check_service(c, now);
            client_busy[c] = 1'b0;
          end
          service_clear();
          deciding = 1;
          next_client = -1;
        end
      if (service.pmem_requests > 0 && !client_busy[0] && !client_busy[1]) begin
        err_stray++;
        note("stray", "port B activity with no access in progress");
        service_clear();
      end

      // ----------------------------------------------------------------------
      // Status bytes at quiet points
      // ----------------------------------------------------------------------
      if (now - last_event >= 4 && status_checked < last_event) begin
        status_checked = now;
        for (int n = 0; n < NUM_SM; n++)
          if (sm_active(n) && !cfg[n].pdi_deactivate) begin
            logic [7:0] want;
            want = sm_model_status(n);
            if (perturbed("status_byte")) want ^= 8'h08;
            if ((sm_status[n] & 8'hFB) !== want) begin
              err_status++;
              note("status", $sformatf("SyncManager %0d status 0x%02h, model 0x%02h", n, sm_status[n], want));
            end
          end
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  typedef struct {
    logic [31:0] rdata;
    logic [3:0]  refused;
    logic [3:0]  perr;
    longint      latency;
  } reply_t;

  // Called at a falling edge. The request is held through the cycle of its
  // acknowledge and dropped, or replaced by the caller, in the next cycle.
  task automatic client_access(int c, bit we, logic [15:0] addr, logic [3:0] be, logic [31:0] wdata, output reply_t reply);
    client_drive_t d;
    longint start_cycle;
    d = '{req: 1'b1, we: we, addr: {addr[15:2], 2'b00}, be: be, wdata: wdata};
    if (c == 0) drive0 = d;
    else        drive1 = d;
    start_cycle = cycle;
    do @(negedge clk); while (!client_ack[c] && rst_n);
    reply.rdata   = client_rdata[c];
    reply.refused = client_refused[c];
    reply.perr    = client_perr[c];
    reply.latency = cycle - start_cycle;
    @(negedge clk);
    if (c == 0) drive0.req = 1'b0;
    else        drive1.req = 1'b0;
  endtask

  task automatic pdi_write(logic [15:0] addr, logic [3:0] be, logic [31:0] wdata, output reply_t reply);
    client_access(1, 1'b1, addr, be, wdata, reply);
  endtask

  task automatic pdi_read(logic [15:0] addr, logic [3:0] be, output reply_t reply);
    client_access(1, 1'b0, addr, be, 32'h0, reply);
  endtask

  // Port A access issued in this cycle, at a falling edge
  task automatic porta_issue(bit we, logic [15:0] addr, logic [7:0] wdata);
    a_req   = 1'b1;
    a_we    = we;
    a_addr  = addr;
    a_wdata = wdata;
    @(negedge clk);
    a_req   = 1'b0;
    a_we    = 1'b0;
  endtask

  // Read-modify-write of bits under mask, with a lock from its read issue
  // to its write issue as epu holds it
  task automatic porta_rmw(logic [15:0] addr, logic [7:0] value, logic [7:0] mask, int entry);
    logic [7:0] old;
    lock_valid[entry] = 1'b1;
    lock_word[entry]  = addr[15:2];
    porta_issue(1'b0, addr, 8'h00);
    repeat (PORTA_LATENCY - 1) @(negedge clk);
    old = a_rdata;
    porta_issue(1'b1, addr, (old & ~mask) | (value & mask));
    lock_valid[entry] = 1'b0;
  endtask

  // Frame-side byte access through the check, then port A at the result
  task automatic frame_access(bit we, logic [15:0] addr, logic [7:0] wdata, output bit allowed, output logic [7:0] rdata);
    logic [15:0] target;
    fs_chk_valid = 1'b1;
    fs_chk_addr  = addr;
    fs_chk_write = we;
    @(negedge clk);
    fs_chk_valid = 1'b0;
    fs_chk_write = 1'b0;
    @(negedge clk);
    allowed = !fs_res_hit || fs_res_allow;
    target  = fs_res_hit ? fs_res_addr : addr;
    rdata   = 8'h00;
    if (allowed) begin
      porta_issue(we, target, wdata);
      if (!we) begin
        repeat (PORTA_LATENCY - 1) @(negedge clk);
        rdata = a_rdata;
      end
    end
  endtask

  task automatic frame_end(bit good);
    frame_end_good = good;
    frame_end_bad  = !good;
    @(negedge clk);
    frame_end_good = 1'b0;
    frame_end_bad  = 1'b0;
    @(negedge clk);
  endtask

  localparam int CONFIG_CYCLES = 24;

  // Configuration changes only while everything is quiet. sm_bank resets the
  // buffer state of a changed SyncManager a few cycles later.
  task automatic set_sm(int n, logic [15:0] first, logic [15:0] length, logic [1:0] mode, logic [1:0] direction);
    cfg[n] = '0;
    cfg[n].phys_start = first;
    cfg[n].length     = length;
    cfg[n].mode       = mode;
    cfg[n].direction  = direction;
    cfg[n].enable     = length != 0;
    sm_reset(n);
    last_event = cycle + CONFIG_CYCLES;
  endtask

  task automatic clear_sms();
    for (int n = 0; n < NUM_SM; n++) begin
      cfg[n] = '0;
      sm_reset(n);
    end
    last_event = cycle + CONFIG_CYCLES;
    repeat (CONFIG_CYCLES) @(negedge clk);
  endtask

  task automatic settle();
    repeat (CONFIG_CYCLES) @(negedge clk);
  endtask

  // Port B is quiet when no client request is open
  task automatic quiet();
    while (drive0.req || drive1.req || client_busy[0] || client_busy[1]) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  function automatic logic [31:0] pattern(int seed, int addr);
    return 32'((seed * 32'h9E37_79B1) ^ (addr * 32'h0101_0101) ^ 32'h5A3C_0F96);
  endfunction

  // ==========================================================================
  // Directed tests
  // ==========================================================================
  function automatic int errors_now();
    return err_result + err_fs_result + err_status + err_grant_first + err_grant_hold + err_collision + err_lock
         + err_reset + err_pb_gnt + err_stray + err_priority + err_wait + err_ack + err_rounds + err_writes
         + err_reads + err_rdata + err_refused + err_perr + err_window + err_porta + err_empty + err_timeout
         + err_unexplained_wait;
  endfunction

  task automatic test_latency();
    reply_t r;
    int errors;
    errors = errors_now();
    clear_sms();
    pdi_write(16'h3000, 4'b1111, 32'h1122_3344, r);
    check_eq("write_ack_cycles", r.latency, 7);
    repeat (4) @(negedge clk);
    pdi_read(16'h3000, 4'b1111, r);
    check_eq("read_ack_cycles", r.latency, 12);
    check_eq("read_plain_word", r.rdata, 32'h1122_3344);
    client_access(0, 1'b0, 16'h3000, 4'b0110, 32'h0, r);
    check_eq("read_masked_to_enables", r.rdata, 32'h0022_3300);
    client_access(0, 1'b1, 16'h3004, 4'b0000, 32'hFFFF_FFFF, r);
    client_access(0, 1'b0, 16'h3004, 4'b0000, 32'h0, r);
    check_eq("no_enabled_byte_reads_zero", {r.rdata, r.refused, r.perr}, 40'h0);
    check("no_enabled_byte_no_action", seen_empty == 2 && err_empty == 0, $sformatf("%0d empty accesses, %0d with action", seen_empty, err_empty));
    quiet();
    check_eq("latency_monitor_errors", errors_now() - errors, 0);
  endtask

  task automatic test_window();
    reply_t r;
    int errors;
    logic [7:0] ignored;
    logic [31:0] regs_initial;
    bit allowed;
    errors = errors_now();
    clear_sms();
    // a SyncManager over user RAM does not guard the window
    set_sm(0, 16'h0F80, 16'd8, SM_MODE_MAILBOX, SM_DIR_WRITE);
    settle();

    // esc_regs word, its pmem word is written too
    regs_initial = unit_value(1'b0, 12'h120 >> 2);
    pdi_write(16'h0120, 4'b0101, 32'hA1B2_C3D4, r);
    pdi_read(16'h0120, 4'b1111, r);
    check_eq("window_regs_read", r.rdata, merge_be(regs_initial, 32'hA1B2_C3D4, 4'b0101));
    check_eq("window_regs_write_in_pmem", {latest(16'h0122), latest(16'h0120)}, 16'hB2D4);
    porta_issue(1'b0, 16'h0120, 8'h00);
    repeat (8) @(negedge clk);

    // dc_unit word
    pdi_write(16'h0910, 4'b1111, 32'h0BAD_F00D, r);
    pdi_read(16'h0910, 4'b0011, r);
    check_eq("window_dc_read", r.rdata, 32'h0000_F00D);
    check_eq("window_dc_write_in_pmem", latest(16'h0913), 8'h0B);

    // words of neither unit read pmem
    pdi_write(16'h0914, 4'b1111, 32'h7654_3210, r);
    pdi_read(16'h0914, 4'b1111, r);
    check_eq("window_plain_dc_range", r.rdata, 32'h7654_3210);
    pdi_write(16'h000C, 4'b1110, 32'hCAFE_BEEF, r);
    pdi_read(16'h000C, 4'b1111, r);
    check_eq("window_plain_regs_range", r.rdata, 32'hCAFE_BE00);
    pdi_write(16'h0F84, 4'b1111, 32'h1357_9BDF, r);
    check_eq("window_user_ram_not_refused", r.refused, 4'b0000);
    pdi_read(16'h0F84, 4'b1111, r);
    check_eq("window_user_ram_read", r.rdata, 32'h1357_9BDF);
    check_eq("window_user_ram_state_kept", sm_status[0][7:0] & 8'hC9, 8'h00);

    // the frame side still sees the SyncManager
    frame_access(1'b1, 16'h0F80, 8'h42, allowed, ignored);
    check("window_frame_side_checked", allowed, "frame write to the first byte refused");
    frame_end(1'b0);
    quiet();
    check_eq("window_monitor_errors", errors_now() - errors, 0);
  endtask

  task automatic test_priority();
    reply_t r0, r1;
    longint ack0 [$], ack1 [$];
    int errors, priority_before;
    errors = errors_now();
    priority_before = seen_priority_both;
    clear_sms();

    // both in the same cycle
    fork
      client_access(0, 1'b1, 16'h3100, 4'b1111, 32'h0000_0001, r0);
      client_access(1, 1'b1, 16'h3100, 4'b1111, 32'h0000_0002, r1);
    join
    quiet();
    pdi_read(16'h3100, 4'b1111, r1);
    check_eq("priority_client0_first", r1.rdata, 32'h0000_0002);

    // a client 0 burst holds client 1 off until it ends
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          client_access(0, 1'b1, 16'h3104, 4'b1111, 32'(k), r0);
          ack0.push_back(cycle);
        end
      end
      begin
        @(negedge clk);
        client_access(1, 1'b1, 16'h3104, 4'b1111, 32'h0000_00FF, r1);
        ack1.push_back(cycle);
      end
    join
    check("priority_burst_holds_client1", ack1.size() == 1 && ack1[0] > ack0[5],
          $sformatf("client 1 done at %0d, last client 0 at %0d", ack1[0], ack0[5]));
    quiet();
    pdi_read(16'h3104, 4'b1111, r1);
    check_eq("priority_burst_last_write", r1.rdata, 32'h0000_00FF);

    // with a gap after each acknowledge client 1 gets in
    ack0.delete();
    ack1.delete();
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          client_access(0, 1'b0, 16'h3108, 4'b1111, 32'h0, r0);
          ack0.push_back(cycle);
          repeat (2) @(negedge clk);
        end
      end
      begin
        repeat (2) @(negedge clk);
        for (int k = 0; k < 3; k++) begin
          client_access(1, 1'b0, 16'h3108, 4'b1111, 32'h0, r1);
          ack1.push_back(cycle);
        end
      end
    join
    check("priority_client1_between_client0", ack1.size() == 3 && ack1[0] < ack0[3],
          $sformatf("first client 1 done at %0d, last client 0 at %0d", ack1[0], ack0[3]));
    check("priority_same_cycle_seen", seen_priority_both > priority_before, "no cycle with both requests at a decision");
    quiet();
    check_eq("priority_monitor_errors", errors_now() - errors, 0);
  endtask

  task automatic test_refusal();
    reply_t r;
    int errors;
    logic [7:0] data;
    bit allowed;
    errors = errors_now();
    clear_sms();
    // mailbox written by the master at 0x1002, two bytes of word 0x1000
    set_sm(0, 16'h1002, 16'd6, SM_MODE_MAILBOX, SM_DIR_WRITE);
    // three-buffer the PDI writes, 0x1011 to 0x1013 visible, hidden to 0x1019
    set_sm(1, 16'h1011, 16'd3, SM_MODE_BUFFERED, SM_DIR_READ);
    settle();
    for (int a = 16'h1000; a < 16'h1020; a++) begin
      porta_issue(1'b1, 16'(a), 8'(a) ^ 8'h80);
    end
    repeat (8) @(negedge clk);

    // word half inside an empty mailbox: plain half written, mailbox half refused
    pdi_write(16'h1000, 4'b1111, 32'hDDCC_BBAA, r);
    check_eq("refuse_half_mailbox_write", r.refused, 4'b1100);
    check_eq("refuse_half_mailbox_plain_written", {latest(16'h1001), latest(16'h1000)}, 16'hBBAA);
    check_eq("refuse_half_mailbox_untouched", {latest(16'h1003), latest(16'h1002)}, 16'h8382);
    pdi_read(16'h1000, 4'b1111, r);
    check_eq("refuse_half_mailbox_read", {r.refused, r.rdata}, {4'b1100, 32'h0000_BBAA});

    // PDI reads an empty mailbox, then the master fills it
    pdi_read(16'h1004, 4'b1111, r);
    check_eq("refuse_empty_mailbox_read", {r.refused, r.rdata}, {4'b1111, 32'h0});
    for (int k = 0; k < 6; k++) frame_access(1'b1, 16'h1002 + 16'(k), 8'h60 + 8'(k), allowed, data);
    pdi_read(16'h1000, 4'b1100, r);
    check_eq("refuse_pending_mailbox_read", r.refused, 4'b1100);
    frame_end(1'b1);
    repeat (2) @(negedge clk);
    check_eq("mailbox_full_after_commit", sm_status[0][3], 1'b1);
    frame_access(1'b1, 16'h1002, 8'h99, allowed, data);
    check("refuse_frame_write_full_mailbox", !allowed, "frame write into a full mailbox granted");
    frame_end(1'b1);
    pdi_read(16'h1004, 4'b1111, r);
    check_eq("refuse_mailbox_middle_before_first", r.refused, 4'b1111);
    pdi_read(16'h1000, 4'b1111, r);
    check_eq("mailbox_first_word", {r.refused, r.rdata}, {4'b0000, 32'h6160_BBAA});
    pdi_read(16'h1004, 4'b1111, r);
    check_eq("mailbox_last_word", {r.refused, r.rdata}, {4'b0000, 32'h6564_6362});
    repeat (4) @(negedge clk);
    check_eq("mailbox_empty_after_pdi_read", sm_status[0][3], 1'b0);
    pdi_write(16'h1004, 4'b1111, 32'h1234_5678, r);
    check_eq("refuse_reader_writes", r.refused, 4'b1111);
    check_eq("refuse_reader_writes_nothing", latest(16'h1004), 8'h62);

    // mailbox written by the PDI, 0x1021 to 0x1023
    set_sm(2, 16'h1021, 16'd3, SM_MODE_MAILBOX, SM_DIR_READ);
    settle();
    frame_access(1'b0, 16'h1021, 8'h00, allowed, data);
    check("refuse_frame_read_empty_mailbox", !allowed, "frame read of an empty mailbox granted");
    frame_end(1'b1);
    pdi_write(16'h1020, 4'b1110, 32'h0302_0100, r);
    check_eq("mailbox_pdi_write", r.refused, 4'b0000);
    pdi_write(16'h1020, 4'b0010, 32'h0000_0900, r);
    check_eq("refuse_pdi_write_full_mailbox", r.refused, 4'b0010);
    frame_access(1'b0, 16'h1021, 8'h00, allowed, data);
    check_eq("mailbox_frame_read_first", {allowed, data}, {1'b1, 8'h01});
    pdi_write(16'h1020, 4'b1110, 32'h0B0A_0900, r);
    check_eq("refuse_pdi_write_while_frame_reads", r.refused, 4'b1110);
    frame_access(1'b0, 16'h1022, 8'h00, allowed, data);
    frame_access(1'b0, 16'h1023, 8'h00, allowed, data);
    check_eq("mailbox_frame_read_last", {allowed, data}, {1'b1, 8'h03});
    pdi_write(16'h1020, 4'b1110, 32'h0B0A_0900, r);
    check_eq("refuse_pdi_write_pending_read", r.refused, 4'b1110);
    frame_end(1'b0);
    pdi_write(16'h1020, 4'b1110, 32'h0B0A_0900, r);
    check_eq("refuse_pdi_write_after_bad_frame", r.refused, 4'b1110);
    for (int k = 0; k < 3; k++) frame_access(1'b0, 16'h1021 + 16'(k), 8'h00, allowed, data);
    frame_end(1'b1);
    pdi_write(16'h1020, 4'b1110, 32'h0B0A_0900, r);
    check_eq("mailbox_pdi_write_after_commit", r.refused, 4'b0000);

    // three-buffer: write to the visible bytes, hidden ones refused
    pdi_write(16'h1010, 4'b1111, 32'h4433_2211, r);
    check_eq("three_buffer_first_word", r.refused, 4'b0000);
    pdi_write(16'h1014, 4'b1111, 32'h8877_6655, r);
    check_eq("three_buffer_hidden_refused", r.refused, 4'b1111);
    pdi_read(16'h1010, 4'b1111, r);
    check_eq("three_buffer_writer_reads", {r.refused, r.rdata}, {4'b1110, 32'h0000_0011});
    pdi_write(16'h1018, 4'b0011, 32'h0000_BBAA, r);
    check_eq("three_buffer_hidden_and_plain", r.refused, 4'b0011);
    pdi_write(16'h1018, 4'b1100, 32'hDDCC_0000, r);
    check_eq("three_buffer_plain_after_hidden", r.refused, 4'b0000);
    check_eq("three_buffer_plain_written", latest(16'h101B), 8'hDD);

    // a deactivated SyncManager refuses both sides and starts again from reset
    cfg[1].pdi_deactivate = 1'b1;
    sm_reset(1);
    last_event = cycle + CONFIG_CYCLES;
    settle();
    pdi_write(16'h1010, 4'b1111, 32'h4433_2211, r);
    check_eq("deactivated_pdi_refused", r.refused, 4'b1110);
    frame_access(1'b0, 16'h1011, 8'h00, allowed, data);
    check("deactivated_frame_refused", !allowed, "frame read of a deactivated SyncManager granted");
    frame_end(1'b1);
    cfg[1].pdi_deactivate = 1'b0;
    last_event = cycle + CONFIG_CYCLES;
    settle();
    check_eq("reactivated_status", sm_status[1], 8'h30);
    pdi_write(16'h1010, 4'b1111, 32'h4433_2211, r);
    check_eq("reactivated_pdi_write", r.refused, 4'b0000);
    quiet();
    check_eq("refuse_monitor_errors", errors_now() - errors, 0);
  endtask

  // Every length and start offset of a three-buffer SyncManager, both
  // directions. The PDI side uses whole words over the visible range, so
  // words hold plain bytes and hidden bytes around it.
  task automatic test_three_buffer();
    int lengths [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 64, 9};
    int errors, cases, bad_cases;
    errors = errors_now();
    cases = 0;
    bad_cases = 0;
    foreach (lengths[li])
      for (int offset = 0; offset < 4; offset++)
        for (int dir = 0; dir < 2; dir++) begin
          logic [15:0] sm_start;
          int length, case_errors, first_word, last_word, completions;
          bit ok;
          reply_t r;
          logic [7:0] data;
          bit allowed;
          length = lengths[li];
          sm_start = 16'h1100 + 16'(offset);
          case_errors = errors_now();
          completions = seen_completion_pdi;
          ok = 1'b1;
          clear_sms();
          set_sm(3, sm_start, 16'(length), SM_MODE_BUFFERED, dir ? SM_DIR_WRITE : SM_DIR_READ);
          settle();
          first_word = int'(sm_start) / 4;
          last_word  = (int'(sm_start) + length - 1) / 4;
          for (int pass = 0; pass < 3; pass++) begin
            if (dir == 0) begin
              // PDI writes, frame reads every byte
              for (int w = first_word; w <= last_word; w++)
                client_access(pass % 2, 1'b1, 16'(4 * w), 4'b1111, pattern(pass, 4 * w), r);
              repeat (4) @(negedge clk);
              if (sm_status[3][5:4] == 2'd3) ok = 1'b0;
              for (int k = 0; k < length; k++) begin
                int a;
                a = int'(sm_start) + k;
                frame_access(1'b0, 16'(a), 8'h00, allowed, data);
                if (!allowed || data !== pattern(pass, a & ~3)[8 * (a % 4) +: 8]) begin
                  ok = 1'b0;
                  $display("  length %0d start 0x%04h pass %0d: frame byte 0x%04h allowed %b read 0x%02h, written 0x%02h",
                           length, sm_start, pass, a, allowed, data, pattern(pass, a & ~3)[8 * (a % 4) +: 8]);
                end
              end
              frame_end(1'b1);
            end else begin
              // frame writes every byte, PDI reads
              for (int k = 0; k < length; k++)
                frame_access(1'b1, sm_start + 16'(k), 8'(pattern(pass, k)), allowed, data);
              frame_end(1'b1);
              repeat (4) @(negedge clk);
              for (int w = first_word; w <= last_word; w++) begin
                client_access(pass % 2, 1'b0, 16'(4 * w), 4'b1111, 32'h0, r);
                for (int i = 0; i < 4; i++) begin
                  int a;
                  a = 4 * w + i;
                  if (a >= int'(sm_start) && a < int'(sm_start) + length
                      && (r.refused[i] || r.rdata[8 * i +: 8] !== 8'(pattern(pass, a - int'(sm_start))))) begin
                    ok = 1'b0;
                    $display("  length %0d start 0x%04h pass %0d: PDI byte 0x%04h refused %b read 0x%02h, written 0x%02h",
                             length, sm_start, pass, a, r.refused[i], r.rdata[8 * i +: 8], 8'(pattern(pass, a - int'(sm_start))));
                  end
                end
              end
            end
          end
          quiet();
          cases++;
          if (seen_completion_pdi - completions != 3) begin
            ok = 1'b0;
            $display("  length %0d start 0x%04h direction %0d: %0d port B completions in three passes", length, sm_start, dir,
                     seen_completion_pdi - completions);
          end
          if (!ok || errors_now() != case_errors) bad_cases++;
        end
    check("three_buffer_every_length_and_offset", bad_cases == 0, $sformatf("%0d of %0d cases wrong", bad_cases, cases));
    check("three_buffer_straddle_seen", seen_straddle > 0, "no redirected word straddled two words");
    check_eq("three_buffer_monitor_errors", errors_now() - errors, 0);
  endtask

  task automatic test_parity();
    reply_t r;
    int errors;
    errors = errors_now();
    clear_sms();
    set_sm(0, 16'h1201, 16'd2, SM_MODE_BUFFERED, SM_DIR_WRITE);
    settle();
    pdi_write(16'h2200, 4'b1111, 32'h0403_0201, r);
    pdi_write(16'h0A00, 4'b1111, 32'h0807_0605, r);
    repeat (8) @(negedge clk);

    // plain memory, the parity bit and a data bit
    dut_pmem.flip_bit(16'h2201, 4'd8);
    parity_bad[16'h2201] = 1'b1;
    dut_pmem.flip_bit(16'h2203, 4'd0);
    parity_bad[16'h2203] = 1'b1;
    base[16'h2203] = 8'h05;
    history.delete(16'h2203);
    pdi_read(16'h2200, 4'b1111, r);
    check_eq("parity_plain_lanes", r.perr, 4'b1010);
    check_eq("parity_plain_stored_data", r.rdata, 32'h0503_0201);
    pdi_read(16'h2200, 4'b0101, r);
    check_eq("parity_disabled_lanes_clear", r.perr, 4'b0000);
    pdi_write(16'h2200, 4'b0010, 32'h0000_2200, r);
    pdi_read(16'h2200, 4'b1111, r);
    check_eq("parity_cleared_by_write", r.perr, 4'b1000);

    // window word of neither unit
    dut_pmem.flip_bit(16'h0A02, 4'd8);
    parity_bad[16'h0A02] = 1'b1;
    pdi_read(16'h0A00, 4'b1111, r);
    check_eq("parity_window_plain", r.perr, 4'b0100);

    // redirected buffer byte, reported on the client lane
    begin
      logic [7:0] data;
      bit allowed;
      frame_access(1'b1, 16'h1201, 8'h31, allowed, data);
      frame_access(1'b1, 16'h1202, 8'h32, allowed, data);
      frame_end(1'b1);
      repeat (4) @(negedge clk);
      // the completed write buffer 0 became the newest, the reader takes it
      dut_pmem.flip_bit(16'h1202, 4'd8);
      parity_bad[16'h1202] = 1'b1;
      pdi_read(16'h1200, 4'b1111, r);
      check_eq("parity_redirected_lane", {r.refused, r.perr}, {4'b1000, 4'b0100});
      check_eq("parity_redirected_data", r.rdata & 32'h00FF_FF00, 32'h0032_3100);
    end
    quiet();
    check_eq("parity_monitor_errors", errors_now() - errors, 0);
  endtask

  // Port A against a client access to one word at every cycle offset
  task automatic test_collision();
    int errors, kinds;
    errors = errors_now();
    clear_sms();
    kinds = 0;
    for (int kind = 0; kind < 6; kind++)
      for (int offset = -3; offset < 16; offset++) begin
        reply_t r;
        fork
          begin
            if (offset < 0) repeat (-offset) @(negedge clk);
            case (kind)
              0, 3, 4, 5: client_access(kind == 4 ? 0 : 1, 1'b1, 16'h2400, kind == 3 ? 4'b0010 : 4'b1111, pattern(offset, kind), r);
              default: client_access(1, 1'b0, 16'h2400, 4'b1111, 32'h0, r);
            endcase
          end
          begin
            if (offset > 0) repeat (offset) @(negedge clk);
            case (kind)
              0: porta_issue(1'b0, 16'h2401, 8'h00);
              1: porta_issue(1'b1, 16'h2402, 8'(offset));
              2: porta_rmw(16'h2403, 8'(offset) ^ 8'h5A, 8'h0F, offset & 7);
              3: porta_issue(1'b1, 16'h2400, 8'(offset) ^ 8'hC3);
              5: porta_issue(1'b1, 16'h2401, 8'(offset) ^ 8'h3C);
              default: porta_rmw(16'h2401, 8'(offset), 8'hF0, (offset + 3) & 7);
            endcase
          end
        join
        quiet();
        kinds++;
      end
    check("collision_wait_seen", seen_collision_wait > 0, "port B never waited for port A");
    check("lock_wait_seen", seen_lock_wait > 0, "port B never waited for a lock");
    check_eq("collision_monitor_errors", errors_now() - errors, 0);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  bit random_running;

  function automatic logic [15:0] random_client_addr();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 15) return 16'($urandom_range(0, 16'h0FFC));
    if (pick < 25) return 16'h0900 + 16'($urandom_range(0, 63) * 4);
    if (pick < 70) return 16'h1000 + 16'($urandom_range(0, 31) * 4);
    return 16'h2000 + 16'($urandom_range(0, 7) * 4);
  endfunction

  function automatic logic [3:0] random_be();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 5) return 4'b1111;
    if (pick == 5) return 4'b0000;
    return 4'($urandom);
  endfunction

  task automatic random_client(int c, int accesses);
    reply_t r;
    for (int k = 0; k < accesses; k++) begin
      client_access(c, $urandom_range(0, 1), random_client_addr(), random_be(), $urandom, r);
      if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 6)) @(negedge clk);
    end
  endtask

  // SyncManager sets over 0x1000 to 0x107F, mixed modes and lengths
  task automatic random_config();
    clear_sms();
    for (int n = 0; n < 6; n++) begin
      int length;
      length = $urandom_range(0, 3) == 0 ? $urandom_range(9, 24) : $urandom_range(1, 8);
      set_sm(n, 16'h1000 + 16'($urandom_range(0, 96)), 16'(length),
             $urandom_range(0, 1) ? SM_MODE_MAILBOX : SM_MODE_BUFFERED, $urandom_range(0, 1) ? SM_DIR_WRITE : SM_DIR_READ);
    end
    settle();
  endtask

  task automatic random_frame_side();
    int since_end;
    since_end = 0;
    while (random_running) begin
      int pick;
      logic [7:0] data;
      bit allowed;
      pick = $urandom_range(0, 99);
      if (pick < 35) begin
        int n;
        n = $urandom_range(0, 5);
        frame_access($urandom_range(0, 1), cfg[n].phys_start + 16'($urandom_range(0, cfg[n].length)), $urandom, allowed, data);
        since_end++;
      end else if (pick < 55) porta_issue($urandom_range(0, 1), 16'h2000 + 16'($urandom_range(0, 31)), $urandom);
      else if (pick < 65) porta_rmw(16'h2000 + 16'($urandom_range(0, 31)), $urandom, $urandom, $urandom_range(0, RMW_LOCKS - 1));
      else if (pick < 72) porta_issue($urandom_range(0, 1), 16'h1000 + 16'($urandom_range(0, 127)), $urandom);
      else if (pick < 80 && since_end > 0) begin
        frame_end($urandom_range(0, 3) != 0);
        since_end = 0;
      end else repeat ($urandom_range(1, 4)) @(negedge clk);
    end
    if (since_end > 0) frame_end(1'b1);
  endtask

  task automatic test_random(int accesses, string name);
    int errors, rounds;
    errors = errors_now();
    rounds = (accesses + 399) / 400;
    for (int k = 0; k < rounds; k++) begin
      random_config();
      random_running = 1'b1;
      fork
        random_frame_side();
        begin
          fork
            random_client(0, 80);
            random_client(1, 320);
          join
          random_running = 1'b0;
        end
      join
      quiet();
    end
    $display("  %0d client accesses so far, %0d in the window, %0d with several rounds, %0d straddles, %0d with refused bytes",
             seen_accesses, seen_window, seen_multi_round, seen_straddle, seen_refused_byte);
    $display("  port B waits: %0d for port A, %0d for a lock; %0d decisions with both clients requesting",
             seen_collision_wait, seen_lock_wait, seen_priority_both);
    $display("  same cycle: %0d pb_gnt with a frame check, %0d frame and port B checks, %0d port B checks with a frame end",
             seen_gnt_with_fs_check, seen_fs_with_pb_check, seen_pb_check_with_end);
    check_eq({name, "_monitor_errors"}, errors_now() - errors, 0);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  task automatic test_reset();
    reply_t r;
    int errors;
    errors = errors_now();
    clear_sms();
    pdi_write(16'h2500, 4'b1111, 32'hFEED_0001, r);
    // reset with a request held, nothing is granted until it ends
    drive1 = '{req: 1'b1, we: 1'b0, addr: 16'h2500, be: 4'b1111, wdata: 32'h0};
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    drive1.req = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    // access in the first cycle after the reset ends
    pdi_read(16'h2500, 4'b1111, r);
    check_eq("reset_first_access", r.rdata, 32'hFEED_0001);
    quiet();
    check_eq("reset_monitor_errors", errors_now() - errors, 0);
  endtask

  // ==========================================================================
  // Case replay
  // ==========================================================================
  // Lines of a case file:
  //   sm N start=A length=B mode=mailbox|buffered direction=master-writes|master-reads
  //   pdi C wr ADDR BE DATA refused=R
  //   pdi C rd ADDR BE rdata=D refused=R
  //   frame wr ADDR DATA ok|refused
  //   frame rd ADDR data=D|refused
  //   end good|bad
  task automatic replay(string path);
    int fd, line_number;
    string line, name, fields [$];
    fd = $fopen(path, "r");
    name = scenario_name(path);
    if (fd == 0) begin
      check({name, "_opened"}, 1'b0, path);
      return;
    end
    clear_sms();
    line_number = 0;
    while ($fgets(line, fd)) begin
      string where;
      line_number++;
      split_fields(line, fields);
      if (fields.size() == 0) continue;
      where = $sformatf("%s_line%0d", name, line_number);
      if (fields[0] == "sm" && fields.size() == 6) begin
        int n;
        string start_text, length, mode, direction;
        n = int'(parse_number(fields[1]));
        start_text = key_value(fields[2], "start");
        length = key_value(fields[3], "length");
        mode = key_value(fields[4], "mode");
        direction = key_value(fields[5], "direction");
        if (!is_number(start_text) || !is_number(length) || !(mode inside {"mailbox", "buffered"})
            || !(direction inside {"master-writes", "master-reads"})) begin
          check(where, 1'b0, "unparsed line");
          continue;
        end
        set_sm(n, 16'(parse_number(start_text)), 16'(parse_number(length)), mode == "mailbox" ? SM_MODE_MAILBOX : SM_MODE_BUFFERED,
               direction == "master-writes" ? SM_DIR_WRITE : SM_DIR_READ);
        settle();
      end else if (fields[0] == "pdi" && fields.size() == 7 && fields[2] == "wr") begin
        reply_t r;
        string refused;
        refused = key_value(fields[6], "refused");
        if (!is_number(refused) || !is_number(fields[3]) || !is_number(fields[4]) || !is_number(fields[5])) begin
          check(where, 1'b0, "unparsed line");
          continue;
        end
        client_access(int'(parse_number(fields[1])), 1'b1, 16'(parse_number(fields[3])), 4'(parse_number(fields[4])),
                      32'(parse_number(fields[5])), r);
        check_eq(where, r.refused, parse_number(refused) & 64'hF);
      end else if (fields[0] == "pdi" && fields.size() == 7 && fields[2] == "rd") begin
        reply_t r;
        string rdata, refused;
        rdata = key_value(fields[5], "rdata");
        refused = key_value(fields[6], "refused");
        if (!is_number(rdata) || !is_number(refused) || !is_number(fields[3]) || !is_number(fields[4])) begin
          check(where, 1'b0, "unparsed line");
          continue;
        end
        client_access(int'(parse_number(fields[1])), 1'b0, 16'(parse_number(fields[3])), 4'(parse_number(fields[4])),
                      32'h0, r);
        check_eq(where, {r.refused, r.rdata}, {4'(parse_number(refused)), 32'(parse_number(rdata))});
      end else if (fields[0] == "frame" && fields.size() == 4 && fields[1] == "wr"
                   && (fields[3] == "ok" || fields[3] == "refused") && is_number(fields[2])) begin
        logic [7:0] data;
        bit allowed;
        frame_access(1'b1, 16'(parse_number(fields[2])), 8'h00, allowed, data);
        check_eq(where, allowed, fields[3] == "ok");
      end else if (fields[0] == "frame" && fields.size() == 4 && fields[1] == "rd" && is_number(fields[2])
                   && (fields[3] == "refused" || is_number(key_value(fields[3], "data")))) begin
        logic [7:0] data;
        bit allowed;
        frame_access(1'b0, 16'(parse_number(fields[2])), 8'h00, allowed, data);
        if (fields[3] == "refused") check_eq(where, allowed, 1'b0);
        else check_eq(where, {allowed, data}, {1'b1, 8'(parse_number(key_value(fields[3], "data")))});
      end else if (fields[0] == "end" && fields.size() == 2 && (fields[1] == "good" || fields[1] == "bad")) begin
        frame_end(fields[1] == "good");
      end else check(where, 1'b0, "unparsed line");
    end
    $fclose(fd);
    quiet();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string scenario;
    int    long_accesses, seed;
    start("pb_mux");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    test_latency();
    test_window();
    test_priority();
    test_refusal();
    test_three_buffer();
    test_parity();
    test_collision();
    for (int k = 0; $value$plusargs($sformatf("scenario%0d=%%s", k), scenario); k++) replay(scenario);
    test_random(4000, "random");
    if ($value$plusargs("long=%d", long_accesses)) test_random(long_accesses, "random_long");
    test_reset();

    // monitor rules over the whole run
    check_eq("rule_pb_result", err_result, 0);
    check_eq("rule_fs_result", err_fs_result, 0);
    check_eq("rule_status", err_status, 0);
    check_eq("rule_b_gnt_not_first_cycle", err_grant_first, 0);
    check_eq("rule_b_req_held_until_gnt", err_grant_hold, 0);
    check_eq("rule_no_grant_on_collision", err_collision, 0);
    check_eq("rule_no_grant_on_lock", err_lock, 0);
    check_eq("rule_nothing_in_reset", err_reset, 0);
    check_eq("rule_pb_gnt_once_per_round", err_pb_gnt, 0);
    check_eq("rule_no_stray_activity", err_stray, 0);
    check_eq("rule_client0_priority", err_priority, 0);
    check_eq("rule_client0_waits_one_access", err_wait, 0);
    check_eq("rule_ack", err_ack, 0);
    check_eq("rule_each_byte_decided_once", err_rounds, 0);
    check_eq("rule_bytes_written", err_writes, 0);
    check_eq("rule_bytes_read", err_reads, 0);
    check_eq("rule_rdata", err_rdata, 0);
    check_eq("rule_refused", err_refused, 0);
    check_eq("rule_perr", err_perr, 0);
    check_eq("rule_window_requests", err_window, 0);
    check_eq("rule_port_a_reads", err_porta, 0);
    check_eq("rule_empty_access", err_empty, 0);
    check_eq("rule_no_timeout", err_timeout, 0);
    check_eq("rule_wait_has_reason", err_unexplained_wait, 0);
    check("coverage_window", seen_window > 0, "");
    check("coverage_multi_round", seen_multi_round > 0, "");
    check("coverage_parity", seen_parity > 0, "");
    check("coverage_same_cycle_events", seen_gnt_with_fs_check > 0 && seen_fs_with_pb_check > 0 && seen_pb_check_with_end > 0,
          $sformatf("%0d %0d %0d", seen_gnt_with_fs_check, seen_fs_with_pb_check, seen_pb_check_with_end));
    $display("  %0d client accesses checked", seen_accesses);
    finish();
  end

endmodule
