// ============================================================================
// tb_pmem.sv
// Unit testbench of the process memory
// ============================================================================

`timescale 1ns/1ps

module tb_pmem;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;
  import fmmu_ref_pkg::*;
  import scn_parse_pkg::*;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic              a_req = 0, a_we = 0;
  logic [15:0]       a_addr = 0;
  logic [7:0]        a_wdata = 0;
  logic              a_rvalid, a_perr;
  logic [7:0]        a_rdata;
  logic              b_req = 0, b_we = 0;
  logic [13:0]       b_word = 0;
  logic [3:0]        b_be = 0;
  logic [31:0]       b_wdata = 0;
  logic              b_gnt, b_rvalid;
  logic [31:0]       b_rdata;
  logic [3:0]        b_perr;
  logic [3:0]        lock_valid = 0;
  logic [3:0][13:0]  lock_word = '0;

  // Inputs reach the DUT 1 ns after the edge, so drivers in initial blocks
  // cannot race the DUT flip-flops. The monitor samples the delayed copies.
  logic              a_req_d, a_we_d, b_req_d, b_we_d, rst_n_d, rmw_now_d;
  logic [15:0]       a_addr_d;
  logic [7:0]        a_wdata_d, keep_now_d;
  logic [13:0]       b_word_d;
  logic [3:0]        b_be_d, lock_valid_d;
  logic [31:0]       b_wdata_d;
  logic [3:0][13:0]  lock_word_d;
  logic              rmw_now = 0;
  logic [7:0]        keep_now = 8'hFF;

  assign #1 a_req_d      = a_req;
  assign #1 a_we_d       = a_we;
  assign #1 a_addr_d     = a_addr;
  assign #1 a_wdata_d    = a_wdata;
  assign #1 b_req_d      = b_req;
  assign #1 b_we_d       = b_we;
  assign #1 b_word_d     = b_word;
  assign #1 b_be_d       = b_be;
  assign #1 b_wdata_d    = b_wdata;
  assign #1 lock_valid_d = lock_valid;
  assign #1 lock_word_d  = lock_word;
  assign #1 rst_n_d      = rst_n;
  assign #1 rmw_now_d    = rmw_now;
  assign #1 keep_now_d   = keep_now;

  pmem dut (
    .clk_core(clk), .rst_core_n(rst_n_d),
    .a_req(a_req_d), .a_we(a_we_d), .a_addr(a_addr_d), .a_wdata(a_wdata_d),
    .a_rvalid, .a_rdata, .a_perr,
    .b_req(b_req_d), .b_we(b_we_d), .b_word(b_word_d), .b_be(b_be_d), .b_wdata(b_wdata_d),
    .b_gnt, .b_rvalid, .b_rdata, .b_perr,
    .rmw_lock_valid(lock_valid_d), .rmw_lock_word(lock_word_d)
  );

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Behavioural memory
  // ==========================================================================
  // Port A accesses are timed at their request cycle and port B accesses at
  // their grant. The order of a port A and a port B access to one byte less
  // than ORDER_SLACK cycles apart is free, so either order is accepted.
  localparam int ORDER_SLACK = 4;

  // Port A reaches the blocks two cycles after its request. Port B reaches
  // them PORTB_BLOCK_DELAY cycles after its grant, which test_block_timing
  // measures from the ports. A long port B wait is legal but is reported.
  localparam int PORTB_BLOCK_DELAY = 1;

  // A port B request is granted at the earliest PORTB_GRANT_DELAY cycles
  // after it is first presented, because pmem registers its collision and
  // lock compares (microarchitecture 3.5).
  localparam int PORTB_GRANT_DELAY = 1;
  localparam int PORTB_WAIT_LIMIT  = 100;

  typedef struct {
    bit          port_b;
    longint      time_;
    logic [7:0]  value;
    bit          maybe;   // write cut by a reset, may or may not have landed
  } write_t;

  write_t     history [int][$];
  logic [7:0] base    [int];

  function automatic logic [7:0] base_of(int addr);
    return base.exists(addr) ? base[addr] : 8'h00;
  endfunction

  function automatic bit ordered_before(write_t w, bit port_b, longint at);
    if (w.maybe) return 1'b0;
    if (w.port_b == port_b) return w.time_ < at;
    return w.time_ < at - ORDER_SLACK;
  endfunction

  function automatic bit possibly_before(write_t w, bit port_b, longint at);
    if (w.port_b == port_b) return w.time_ < at;
    return w.time_ <= at + ORDER_SLACK;
  endfunction

  function automatic bit ordered_after(write_t newer, write_t older);
    if (newer.maybe) return 1'b0;
    if (newer.port_b == older.port_b) return newer.time_ > older.time_;
    return newer.time_ > older.time_ + ORDER_SLACK;
  endfunction

  // Value v agrees under mask with some order of the writes seen so far
  function automatic bit allowed(int addr, bit port_b, longint at, logic [7:0] v, logic [7:0] mask);
    bit covered = 1'b0;
    if (!history.exists(addr)) return ((base_of(addr) ^ v) & mask) == 0;
    foreach (history[addr][i]) if (ordered_before(history[addr][i], port_b, at)) covered = 1'b1;
    if (!covered && ((base_of(addr) ^ v) & mask) == 0) return 1'b1;
    foreach (history[addr][i]) begin
      bit hidden = 1'b0;
      if (!possibly_before(history[addr][i], port_b, at)) continue;
      foreach (history[addr][k])
        if (ordered_before(history[addr][k], port_b, at) && ordered_after(history[addr][k], history[addr][i])) hidden = 1'b1;
      if (!hidden && ((history[addr][i].value ^ v) & mask) == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_write(int addr, bit port_b, longint at, logic [7:0] value, bit maybe = 0);
    write_t entry;
    if (history.exists(addr)) begin
      // fold writes that no later access can see
      while (history[addr].size() >= 2) begin
        bit gone = 1'b0;
        foreach (history[addr][k])
          if (k > 0 && ordered_after(history[addr][k], history[addr][0]) && history[addr][k].time_ < at - 64) gone = 1'b1;
        if (!gone) break;
        base[addr] = history[addr][0].value;
        void'(history[addr].pop_front());
      end
    end
    entry.port_b = port_b;
    entry.time_  = at;
    entry.value  = value;
    entry.maybe  = maybe;
    history[addr].push_back(entry);
  endfunction

  function automatic logic [7:0] latest_of(int addr);
    if (history.exists(addr) && history[addr].size() > 0) return history[addr][$].value;
    return base_of(addr);
  endfunction

  // Direct model update while both ports are idle
  function automatic void model_set(int addr, logic [7:0] value);
    history.delete(addr);
    base[addr] = value;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  typedef struct {
    bit          req;
    bit          we;
    logic [15:0] addr;
    logic [7:0]  wdata;
    bit          rmw;          // read of a read-modify-write, data checked again at its write
    logic [7:0]  keep_mask;
  } a_issue_t;

  typedef struct {
    logic [13:0] word;
    longint      time_;
  } b_read_t;

  a_issue_t a_log [longint];
  int       read_latency = PORTA_LATENCY;
  b_read_t  b_reads [$];

  int a_data_errors, a_valid_errors, a_perr_seen, a_reads_checked;
  int b_data_errors, b_perr_seen, b_reads_checked, b_valid_errors;
  int collision_errors, lock_errors, reset_grant_errors, reset_valid_errors;
  int b_latency_min = 1000, b_latency_max = 0;
  longint last_b_grant = -1;
  logic [7:0] last_a_rdata;
  bit         last_a_perr;
  logic [31:0] last_b_rdata;
  logic [3:0]  last_b_perr;
  longint reset_cycle = -100;
  bit     perr_expected [int];
  string  a_error_text, b_error_text;
  longint b_wait_start = -1;
  int     b_wait_max = 0;

  function automatic bit touches_lane(logic we, logic [3:0] be, int lane);
    return !we || be[lane];
  endfunction

  always @(posedge clk) begin
    a_issue_t issue, old;
    longint t;
    t = cycle;

    // reset: no grant, no read data, and in-flight accesses are forgotten
    if (!rst_n_d) begin
      if (b_gnt)    reset_grant_errors++;
      if (a_rvalid) reset_valid_errors++;
      reset_cycle = t;
      b_wait_start = -1;
      a_log.delete();
      b_reads.delete();
    end else begin

      // port A request of cycle t
      issue.req       = a_req_d;
      issue.we        = a_we_d;
      issue.addr      = a_addr_d;
      issue.wdata     = a_wdata_d;
      issue.rmw       = rmw_now_d;
      issue.keep_mask = keep_now_d;
      a_log[t] = issue;
      if (a_log.exists(t - 40)) a_log.delete(t - 40);
      if (a_req_d && a_we_d) begin
        if (rmw_now_d && a_log.exists(t - 12)) begin
          // lost update: kept bits must still hold what the read returned
          if (!allowed(int'(a_addr_d), 1'b0, t, rmw_data[a_addr_d], keep_now_d)) begin
            a_data_errors++;
            a_error_text = $sformatf("lost update at 0x%04h cycle %0d", a_addr_d, t);
          end
        end
        add_write(int'(a_addr_d), 1'b0, t, a_wdata_d);
        perr_expected.delete(int'(a_addr_d));
      end

      // port A read data exactly PORTA_LATENCY after the request
      if (a_log.exists(t - read_latency) && a_log[t - read_latency].req && !a_log[t - read_latency].we) begin
        old = a_log[t - read_latency];
        a_reads_checked++;
        if (!a_rvalid) a_valid_errors++;
        if (a_perr) a_perr_seen++;
        if (a_perr !== perr_expected.exists(int'(old.addr))) begin
          a_data_errors++;
          a_error_text = $sformatf("a_perr %b at 0x%04h cycle %0d", a_perr, old.addr, t);
        end else if (!allowed(int'(old.addr), 1'b0, t - read_latency, a_rdata, 8'hFF)) begin
          a_data_errors++;
          a_error_text = $sformatf("a_rdata 0x%02h at 0x%04h cycle %0d", a_rdata, old.addr, t);
        end
        if (old.rmw) rmw_data[old.addr] = a_rdata;
        last_a_rdata = a_rdata;
        last_a_perr  = a_perr;
      end else if (a_rvalid && t - reset_cycle > PORTA_LATENCY) begin
        a_valid_errors++;
      end

      // port B grant rules
      if (!b_req_d) b_wait_start = -1;
      else if (!b_gnt && b_wait_start < 0) b_wait_start = t;
      if (b_gnt) begin
        if (!b_req_d) b_valid_errors++;
        if (b_wait_start >= 0 && t - b_wait_start > b_wait_max) b_wait_max = int'(t - b_wait_start);
        b_wait_start = -1;
        for (int i = 0; i < 4; i++)
          if (lock_valid_prev[i] && lock_word_prev[i] == b_word_d) lock_errors++;
        if (a_log.exists(t + PORTB_BLOCK_DELAY - 2)) begin
          old = a_log[t + PORTB_BLOCK_DELAY - 2];
          if (old.req && old.addr[15:2] == b_word_d && touches_lane(b_we_d, b_be_d, int'(old.addr[1:0]))
              && (old.we || b_we_d))
            collision_errors++;
        end
        if (b_we_d) begin
          for (int lane = 0; lane < 4; lane++)
            if (b_be_d[lane]) begin
              add_write(int'({b_word_d, 2'(lane)}), 1'b1, t, b_wdata_d[8*lane +: 8]);
              perr_expected.delete(int'({b_word_d, 2'(lane)}));
            end
        end else begin
          b_reads.push_back('{word: b_word_d, time_: t});
        end
        last_b_grant = t;
      end

      // port B read data in grant order
      if (b_rvalid) begin
        if (b_reads.size() == 0) b_valid_errors++;
        else begin
          b_read_t rd;
          rd = b_reads.pop_front();
          b_reads_checked++;
          if (t - rd.time_ < b_latency_min) b_latency_min = int'(t - rd.time_);
          if (t - rd.time_ > b_latency_max) b_latency_max = int'(t - rd.time_);
          for (int lane = 0; lane < 4; lane++) begin
            int addr;
            addr = int'({rd.word, 2'(lane)});
            if (b_perr[lane]) b_perr_seen++;
            if (b_perr[lane] !== perr_expected.exists(addr)) begin
              b_data_errors++;
              b_error_text = $sformatf("b_perr[%0d] %b at 0x%04h cycle %0d", lane, b_perr[lane], addr, t);
            end else if (!allowed(addr, 1'b1, rd.time_, b_rdata[8*lane +: 8], 8'hFF)) begin
              b_data_errors++;
              b_error_text = $sformatf("b_rdata byte 0x%02h at 0x%04h cycle %0d", b_rdata[8*lane +: 8], addr, t);
            end
          end
          last_b_rdata = b_rdata;
          last_b_perr  = b_perr;
        end
      end
    end
  end

  logic [7:0] rmw_data [int];

  // Lock entries as they stood in the previous cycle, which is when pmem
  // compares them for a grant in this cycle
  logic [3:0]       lock_valid_prev = '0;
  logic [3:0][13:0] lock_word_prev  = '0;
  always @(posedge clk) begin
    lock_valid_prev <= lock_valid_d;
    lock_word_prev  <= lock_word_d;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic a_access(bit we, logic [15:0] addr, logic [7:0] data = 8'h00);
    a_req <= 1'b1;
    a_we <= we;
    a_addr <= addr;
    a_wdata <= data;
    @(posedge clk);
    a_req <= 1'b0;
    a_we <= 1'b0;
  endtask

  // Request held until granted, returns the grant cycle
  task automatic b_access(bit we, logic [13:0] word, logic [3:0] be, logic [31:0] data, output longint granted);
    b_req <= 1'b1;
    b_we <= we;
    b_word <= word;
    b_be <= be;
    b_wdata <= data;
    do @(posedge clk); while (!b_gnt);
    granted = cycle;
    b_req <= 1'b0;
    b_we <= 1'b0;
  endtask

  task automatic drain();
    idle_cycles(24);
  endtask

  function automatic logic [7:0] pattern(int addr, int seed);
    return 8'((addr * 37) ^ (addr >> 8) ^ seed);
  endfunction

  function automatic void reset_counts();
    a_data_errors = 0; a_valid_errors = 0; a_perr_seen = 0; a_reads_checked = 0;
    b_data_errors = 0; b_perr_seen = 0; b_reads_checked = 0; b_valid_errors = 0;
    collision_errors = 0; lock_errors = 0; reset_grant_errors = 0; reset_valid_errors = 0;
    b_wait_max = 0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Every address through port A, then every word through port B
  // --------------------------------------------------------------------------
  task automatic test_sweep();
    longint granted;
    reset_counts();
    for (int addr = 0; addr < PMEM_BYTES; addr++) begin
      a_req <= 1'b1; a_we <= 1'b1; a_addr <= 16'(addr); a_wdata <= pattern(addr, 0);
      @(posedge clk);
    end
    if (perturbed("sweep_pattern")) model_set(16'h5A5A, pattern(16'h5A5A, 0) ^ 8'h01);
    for (int addr = 0; addr < PMEM_BYTES; addr++) begin
      a_req <= 1'b1; a_we <= 1'b0; a_addr <= 16'(addr);
      @(posedge clk);
    end
    a_req <= 1'b0; a_we <= 1'b0;
    drain();
    check_eq("porta_latency5_every_address_reads", a_reads_checked, PMEM_BYTES);
    check_eq("porta_latency5_every_address_data", a_data_errors, 0);
    check_eq("porta_rvalid_only_after_read", a_valid_errors, 0);
    if (a_data_errors) $display("  %s", a_error_text);

    for (int word = 0; word < PMEM_BYTES / 4; word++) begin
      b_access(1'b0, 14'(word), 4'h0, 32'h0, granted);
    end
    drain();
    check_eq("portb_every_word_reads", b_reads_checked, PMEM_BYTES / 4);
    check_eq("portb_every_word_data", b_data_errors, 0);
    check_eq("portb_rvalid_only_after_read", b_valid_errors, 0);
    if (b_data_errors) $display("  %s", b_error_text);
    $display("  port B read latency %0d to %0d cycles", b_latency_min, b_latency_max);
    check("portb_read_latency_fixed", b_latency_min == b_latency_max,
          $sformatf("%0d to %0d", b_latency_min, b_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Port A write order
  // --------------------------------------------------------------------------
  task automatic test_order();
    logic [7:0] seen [$];
    reset_counts();
    a_access(1, 16'h1234, 8'h11);
    a_access(1, 16'h1234, 8'h22);
    a_access(0, 16'h1234);
    a_access(1, 16'h1234, 8'h33);
    a_access(0, 16'h1234);
    a_access(1, 16'h1235, 8'h44);
    a_access(1, 16'h1234, 8'h55);
    a_access(0, 16'h1234);
    a_access(0, 16'h1235);
    drain();
    check_eq("porta_issue_order_reads", a_reads_checked, 4);
    check_eq("porta_issue_order_data", a_data_errors, 0);
    if (a_data_errors) $display("  %s", a_error_text);

    // back to back on one word from every lane
    for (int lane = 0; lane < 4; lane++) a_access(1, 16'h8000 + 16'(lane), 8'hA0 + 8'(lane));
    for (int lane = 0; lane < 4; lane++) a_access(0, 16'h8000 + 16'(lane));
    drain();
    check_eq("porta_lane_order_data", a_data_errors, 0);
  endtask

  // --------------------------------------------------------------------------
  // Parity generation and checking
  // --------------------------------------------------------------------------
  task automatic flip(logic [15:0] addr, int bit_index);
    dut.flip_bit(addr, 4'(bit_index));
    model_set(int'(addr), latest_of(int'(addr)) ^ (bit_index < 8 ? 8'h01 << bit_index : 8'h00));
    perr_expected[int'(addr)] = 1'b1;
  endtask

  task automatic test_parity();
    longint granted;
    reset_counts();
    a_access(1, 16'h2345, 8'h5A);
    a_access(1, 16'h2346, 8'h0F);
    drain();

    // data bit
    flip(16'h2345, 3);
    a_access(0, 16'h2345);
    drain();
    check_eq("parity_data_bit_a_perr", last_a_perr, 1);
    check_eq("parity_data_bit_a_rdata_stored", last_a_rdata, 8'h52);
    b_access(0, 14'(16'h2345 >> 2), 4'h0, 0, granted);
    drain();
    check_eq("parity_data_bit_b_perr", last_b_perr, 4'b0010);
    check_eq("parity_data_bit_b_rdata_stored", last_b_rdata[15:8], 8'h52);

    // parity bit
    flip(16'h2346, 8);
    a_access(0, 16'h2346);
    drain();
    check_eq("parity_bit9_a_perr", last_a_perr, 1);
    b_access(0, 14'(16'h2346 >> 2), 4'h0, 0, granted);
    drain();
    check_eq("parity_bit9_b_perr", last_b_perr, 4'b0110);

    // a port B write of another lane keeps the bad byte
    b_access(1, 14'(16'h2344 >> 2), 4'b0001, 32'h0000_00C3, granted);
    b_access(0, 14'(16'h2344 >> 2), 4'h0, 0, granted);
    drain();
    check_eq("parity_kept_past_other_lane_write", last_b_perr, 4'b0110);

    // rewriting clears it, from either port
    a_access(1, 16'h2345, 8'h77);
    b_access(1, 14'(16'h2346 >> 2), 4'b0100, 32'h0099_0000, granted);
    a_access(0, 16'h2345);
    a_access(0, 16'h2346);
    b_access(0, 14'(16'h2344 >> 2), 4'h0, 0, granted);
    drain();
    check_eq("parity_cleared_by_write_b_perr", last_b_perr, 4'b0000);
    check_eq("parity_cleared_by_write_a_perr", last_a_perr, 0);
    check_eq("parity_monitor_data", a_data_errors + b_data_errors, 0);
    if (a_data_errors) $display("  %s", a_error_text);
    if (b_data_errors) $display("  %s", b_error_text);

    // every lane and bank reports its own byte
    for (int bank = 0; bank < 8; bank++)
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] addr;
        addr = {3'(bank), 11'(bank * 5 + 1), 2'(lane)};
        flip(addr, (bank + lane) % 9);
        a_access(0, addr);
        b_access(0, addr[15:2], 4'h0, 0, granted);
        drain();
        if (!last_a_perr || last_b_perr != (4'b0001 << lane)) a_data_errors++;
        a_access(1, addr, 8'h00);
        drain();
      end
    check_eq("parity_every_bank_and_lane", a_data_errors + b_data_errors, 0);
  endtask

  // --------------------------------------------------------------------------
  // Block timing of port B seen from the ports
  // --------------------------------------------------------------------------
  // A port B write granted in the cycle of a port A read of the same byte
  // must be seen by that read, and a port B read granted two cycles after a
  // port A write must see the write. Together they place the port B block
  // access exactly one cycle after its grant.
  task automatic test_block_timing();
    bit granted_at_once;
    drain();
    b_req <= 1'b1; b_we <= 1'b1; b_word <= 14'(16'h3A01 >> 2); b_be <= 4'b0010; b_wdata <= 32'h0000_6600;
    repeat (PORTB_GRANT_DELAY) @(posedge clk);
    a_req <= 1'b1; a_we <= 1'b0; a_addr <= 16'h3A01;
    @(posedge clk);
    granted_at_once = b_gnt;
    a_req <= 1'b0;
    while (!b_gnt) @(posedge clk);
    b_req <= 1'b0; b_we <= 1'b0;
    drain();
    check_eq("block_timing_grant_without_wait", granted_at_once, 1);
    check_eq("block_timing_b_write_before_a_read", last_a_rdata, 8'h66);

    a_req <= 1'b1; a_we <= 1'b1; a_addr <= 16'h3A06; a_wdata <= 8'h77;
    @(posedge clk);
    a_req <= 1'b0; a_we <= 1'b0;
    repeat (1 - PORTB_GRANT_DELAY) @(posedge clk);
    b_req <= 1'b1; b_we <= 1'b0; b_word <= 14'(16'h3A06 >> 2);
    repeat (PORTB_GRANT_DELAY + 1) @(posedge clk);
    granted_at_once = b_gnt;
    while (!b_gnt) @(posedge clk);
    b_req <= 1'b0;
    drain();
    check_eq("block_timing_b_read_grant_without_wait", granted_at_once, 1);
    check_eq("block_timing_a_write_before_b_read", last_b_rdata[23:16], 8'h77);
  endtask

  // --------------------------------------------------------------------------
  // Port B waits on collisions and locks
  // --------------------------------------------------------------------------
  task automatic test_collision_and_lock();
    longint granted, free_at, first;
    string  kind_name;
    reset_counts();

    // port A writes the word in every cycle for 12 cycles, so a port B
    // read asked for from the third cycle waits until the last write landed
    fork
      begin
        first = cycle + 1;
        for (int i = 0; i < 12; i++) a_access(1, {14'h0123, 2'(i)}, 8'(i));
      end
      begin
        repeat (2) @(posedge clk);
        b_access(0, 14'h0123, 4'h0, 0, granted);
      end
    join
    drain();
    check("collision_write_stream_holds_b_read", granted >= first + 13 - PORTB_BLOCK_DELAY + 1 && granted <= first + 16,
          $sformatf("granted %0d cycles after the first write", granted - first));

    // port A reads alone do not hold a port B read
    fork
      begin
        first = cycle + 1;
        for (int i = 0; i < 12; i++) a_access(0, {14'h0123, 2'(i)});
      end
      begin
        repeat (2) @(posedge clk);
        b_access(0, 14'h0123, 4'h0, 0, granted);
      end
    join
    drain();
    check("collision_reads_do_not_hold_b_read", granted <= first + 5,
          $sformatf("granted %0d cycles after the first read", granted - first));

    // port A reads hold a port B write
    fork
      begin
        first = cycle + 1;
        for (int i = 0; i < 12; i++) a_access(0, {14'h0124, 2'(i % 4)});
      end
      begin
        repeat (2) @(posedge clk);
        b_access(1, 14'h0124, 4'hF, 32'hDEAD_BEEF, granted);
      end
    join
    drain();
    check("collision_reads_hold_b_write", granted >= first + 13 - PORTB_BLOCK_DELAY + 1 && granted <= first + 16,
          $sformatf("granted %0d cycles after the first read", granted - first));
    check_eq("collision_monitor", collision_errors + a_data_errors + b_data_errors, 0);

    // every lock entry holds port B
    for (int entry = 0; entry < 4; entry++) begin
      for (int kind = 0; kind < 2; kind++) begin
        lock_word <= '0;
        lock_word[entry] <= 14'h0456;
        lock_valid <= 4'b0001 << entry;
        @(posedge clk);
        free_at = cycle + 21;
        fork
          begin
            repeat (20) @(posedge clk);
            lock_valid <= '0;
          end
          b_access(kind[0], 14'h0456, 4'hF, 32'h0102_0304 + entry, granted);
        join
        kind_name = kind ? "write" : "read";
        check($sformatf("lock_entry%0d_%s_held", entry, kind_name),
              granted >= free_at && lock_errors == 0,
              $sformatf("granted at %0d, lock released at %0d", granted, free_at));
        check($sformatf("lock_entry%0d_%s_granted_after_release", entry, kind_name),
              granted <= free_at + 3, $sformatf("granted at %0d", granted));
      end
    end

    // a lock on another word does not hold port B
    lock_word <= {14'h0001, 14'h0002, 14'h0003, 14'h0004};
    lock_valid <= 4'hF;
    @(posedge clk);
    free_at = cycle + 1;
    b_access(1, 14'h0456, 4'hF, 32'h5555_AAAA, granted);
    lock_valid <= '0;
    check("lock_other_word_not_held", granted <= free_at + 3, $sformatf("waited %0d", granted - free_at));
    drain();
    check_eq("lock_monitor", lock_errors + a_data_errors + b_data_errors, 0);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic on both ports with read-modify-writes under lock
  // --------------------------------------------------------------------------
  // Port A follows the port A schedule. Each byte of eight cycles reads in
  // slots 0 to 3 and writes the previous byte in slots 4 to 7. Slots 0 and 1
  // may be read-modify-writes, which lock their word from the read to the
  // cycle in which the write reaches the block.
  typedef struct {
    bit          used;
    bit          read;
    bit          write;
    bit          rmw;
    logic [15:0] addr;
    logic [7:0]  data;
    logic [7:0]  mask;
    longint      read_at;
  } slot_t;

  bit    random_on = 0;
  slot_t plan_now [4], plan_prev [4];
  int    random_writes, random_rmws, random_b_writes, random_b_reads;

  function automatic logic [15:0] random_addr();
    // most traffic on a few words of two banks, so both ports meet often
    if ($urandom_range(0, 9) < 8)
      return {($urandom_range(0, 1) ? 3'd2 : 3'd5), 9'h000, 2'($urandom_range(0, 3)), 2'($urandom_range(0, 3))};
    return 16'($urandom);
  endfunction

  function automatic bit addr_taken(logic [15:0] addr, int upto);
    for (int j = 0; j < 4; j++) begin
      if (j < upto && plan_now[j].used && plan_now[j].addr == addr) return 1'b1;
      if (plan_prev[j].used && plan_prev[j].addr == addr) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lock entry 2p+j belongs to slot j of the bytes with index parity p. The
  // lock of slot j of byte n is dropped in cycle 7+j of byte n+1, the first
  // cycle after its write reached the block.
  always @(posedge clk) begin
    longint next_cycle;
    int     phase, parity, j;
    if (random_on) begin
      next_cycle = cycle + 1;
      phase      = int'(next_cycle % 8);
      parity     = int'((next_cycle / 8) % 2);
      a_req    <= 1'b0;
      a_we     <= 1'b0;
      rmw_now  <= 1'b0;
      keep_now <= 8'hFF;

      // plan of a new byte
      if (phase == 0) begin
        plan_prev = plan_now;
        for (int k = 0; k < 4; k++) begin
          slot_t s;
          s.used  = $urandom_range(0, 3) != 0;
          do s.addr = random_addr(); while (addr_taken(s.addr, k));
          s.read  = 1'b0;
          s.write = 1'b0;
          s.rmw   = 1'b0;
          s.data  = 8'($urandom);
          s.mask  = 8'hFF;
          s.read_at = 0;
          case ($urandom_range(0, 2))
            0:       s.read = 1'b1;
            1:       s.write = 1'b1;
            default: begin
              s.write = 1'b1;
              if (k < 2) begin
                s.read = 1'b1;
                s.rmw  = 1'b1;
                s.mask = $urandom_range(0, 1) ? 8'hF0 : 8'h0F;
              end
            end
          endcase
          plan_now[k] = s;
        end
      end

      // reads of this byte in slots 0 to 3
      if (phase < 4) begin
        j = phase;
        if (plan_now[j].used && plan_now[j].read) begin
          a_req    <= 1'b1;
          a_addr   <= plan_now[j].addr;
          rmw_now  <= plan_now[j].rmw;
          keep_now <= ~plan_now[j].mask;
          if (plan_now[j].rmw) begin
            lock_word[parity * 2 + j]  <= plan_now[j].addr[15:2];
            lock_valid[parity * 2 + j] <= 1'b1;
          end
        end
      end

      // writes of the previous byte in slots 4 to 7
      if (phase >= 4) begin
        j = phase - 4;
        if (plan_prev[j].used && plan_prev[j].write) begin
          a_req    <= 1'b1;
          a_we     <= 1'b1;
          a_addr   <= plan_prev[j].addr;
          rmw_now  <= plan_prev[j].rmw;
          keep_now <= ~plan_prev[j].mask;
          if (plan_prev[j].rmw) begin
            a_wdata <= (rmw_data[plan_prev[j].addr] & ~plan_prev[j].mask) | (plan_prev[j].data & plan_prev[j].mask);
            random_rmws++;
          end else begin
            a_wdata <= plan_prev[j].data;
          end
          random_writes++;
        end
      end

      // lock release
      if (phase == 7) lock_valid[(1 - parity) * 2 + 0] <= 1'b0;
      if (phase == 0) lock_valid[parity * 2 + 1] <= 1'b0;
    end
  end

  // Port B requester
  always @(posedge clk) begin
    if (random_on) begin
      if (b_req && b_gnt) begin
        b_req <= 1'b0;
        if (b_we) random_b_writes++;
        else      random_b_reads++;
      end else if (!b_req && $urandom_range(0, 2) == 0) begin
        logic [15:0] addr;
        addr = random_addr();
        b_req   <= 1'b1;
        b_we    <= 1'($urandom_range(0, 1));
        b_word  <= addr[15:2];
        b_be    <= 4'($urandom_range(1, 15));
        b_wdata <= $urandom;
      end
    end
  end

  task automatic test_random(int bytes_count, bit with_reset);
    reset_counts();
    random_writes = 0; random_rmws = 0; random_b_writes = 0; random_b_reads = 0;
    foreach (plan_now[j]) begin plan_now[j].used = 0; plan_prev[j].used = 0; end
    random_on = 1;
    repeat (bytes_count * 8 / 2) @(posedge clk);
    if (with_reset) begin
      // writes around the reset may be lost, so the model keeps both values
      rst_n <= 1'b0;
      @(posedge clk);
      for (int addr = 0; addr < PMEM_BYTES; addr++)
        if (history.exists(addr))
          foreach (history[addr][i])
            if (history[addr][i].time_ > cycle - 8) history[addr][i].maybe = 1'b1;
      random_on = 0;
      a_req <= 1'b0; a_we <= 1'b0; lock_valid <= '0;
      b_req <= 1'b1;
      repeat (10) @(posedge clk);
      rst_n <= 1'b1;
      // traffic again in the first cycle after the reset ends
      foreach (plan_now[j]) begin plan_now[j].used = 0; plan_prev[j].used = 0; end
      random_on = 1;
    end
    repeat (bytes_count * 8 / 2) @(posedge clk);
    random_on = 0;
    a_req <= 1'b0; a_we <= 1'b0; b_req <= 1'b0; lock_valid <= '0;
    rmw_now <= 1'b0;
    drain();

    // read back every byte the traffic can have reached
    for (int bank = 0; bank < 8; bank++)
      for (int offset = 0; offset < 16; offset++)
        a_access(0, {3'(bank), 9'h000, 4'(offset)});
    drain();
    $display("  port A %0d writes (%0d read-modify-write), port B %0d writes and %0d reads, longest port B wait %0d",
             random_writes, random_rmws, random_b_writes, random_b_reads, b_wait_max);
  endtask

  task automatic report_random(string name);
    check_eq({name, "_porta_data"}, a_data_errors, 0);
    if (a_data_errors) $display("  %s", a_error_text);
    check_eq({name, "_portb_data"}, b_data_errors, 0);
    if (b_data_errors) $display("  %s", b_error_text);
    check_eq({name, "_collision"}, collision_errors, 0);
    check_eq({name, "_lock"}, lock_errors, 0);
    check_eq({name, "_rvalid"}, a_valid_errors + b_valid_errors, 0);
    check({name, "_portb_progress"}, b_wait_max < PORTB_WAIT_LIMIT, $sformatf("longest wait %0d", b_wait_max));
  endtask

  // --------------------------------------------------------------------------
  // Reset of clk_core alone
  // --------------------------------------------------------------------------
  task automatic test_reset();
    longint granted;
    reset_counts();
    a_access(1, 16'h4321, 8'h9C);
    b_access(1, 14'(16'h6000 >> 2), 4'hF, 32'h7654_3210, granted);
    drain();
    rst_n <= 1'b0;
    b_req <= 1'b1; b_we <= 1'b1; b_word <= 14'h1FFF; b_be <= 4'hF; b_wdata <= 32'hBAD0_BAD0;
    repeat (8) @(posedge clk);
    b_req <= 1'b0; b_we <= 1'b0;
    rst_n <= 1'b1;

    // first cycle after release: one access on each port
    a_req <= 1'b1; a_we <= 1'b0; a_addr <= 16'h4321;
    b_req <= 1'b1; b_we <= 1'b0; b_word <= 14'(16'h6000 >> 2);
    @(posedge clk);
    a_req <= 1'b0;
    while (!b_gnt) @(posedge clk);
    b_req <= 1'b0;
    drain();
    check_eq("reset_no_grant_in_reset", reset_grant_errors, 0);
    check_eq("reset_no_rvalid_in_reset", reset_valid_errors, 0);
    check_eq("reset_first_cycle_porta_read", last_a_rdata, 8'h9C);
    check_eq("reset_first_cycle_portb_read", last_b_rdata, 32'h7654_3210);
    check_eq("reset_memory_kept", a_data_errors + b_data_errors, 0);
  endtask

  // ==========================================================================
  // Pipeline counterexample replay
  // ==========================================================================
  // The replay plays the part of the processing unit. It plans the accesses
  // of every data byte with the FMMU mapping, issues them on the port A
  // schedule and holds rmw_lock from the read until the write has reached the
  // block. Only lines that concern pmem are accepted.
  typedef struct { int at; bit we; logic [15:0] addr; logic [7:0] value; } pdi_t;
  typedef struct { logic [15:0] addr; logic [7:0] v1, v2; } mem_expect_t;

  task automatic replay(string path);
    string name;
    int fd, line_number, count;
    string line, word0, word1, rest;
    fmmu_cfg_t cfg [NUM_FMMU];
    logic [31:0] log_addr;
    logic [7:0]  data [$];
    string       cmd;
    pdi_t        pdi_ops [$];
    mem_expect_t mem_expects [$];
    int          grant_after [$];
    int          bad;
    longint      t0, grant_cycle;
    access_t     plan [$];
    access_t     plans [int][$];

    name = scenario_name(path);
    foreach (cfg[n]) cfg[n] = '0;
    bad = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check({"replay_", name}, 0, {"cannot open ", path});
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      string fields [$];
      line = "";
      void'($fgets(line, fd));
      line_number++;
      split_fields(line, fields);
      if (fields.size() == 0) continue;

      if (fields[0] == "fmmu" && fields.size() == 6) begin
        int n, log_bit, bits, phys_bit;
        longint log_byte, phys_byte;
        string type_text;
        n = fields[1].atoi();
        if (!parse_dot(key_value(fields[2], "log"), log_byte, log_bit) || !parse_dot(key_value(fields[4], "phys"), phys_byte, phys_bit)
            || !is_number(key_value(fields[3], "bits"))) bad++;
        bits = int'(parse_number(key_value(fields[3], "bits")));
        type_text = key_value(fields[5], "type");
        if (type_text != "r" && type_text != "w" && type_text != "rw") bad++;
        cfg[n].log_start      = 32'(log_byte);
        cfg[n].log_start_bit  = 3'(log_bit);
        cfg[n].length         = 16'((log_bit + bits + 7) / 8);
        cfg[n].log_stop_bit   = 3'((log_bit + bits - 1) % 8);
        cfg[n].phys_start     = 16'(phys_byte);
        cfg[n].phys_start_bit = 3'(phys_bit);
        cfg[n].type_read      = type_text == "r" || type_text == "rw";
        cfg[n].type_write     = type_text == "w" || type_text == "rw";
        cfg[n].active         = 1'b1;
      end else if (fields[0] == "mem" && fields.size() == 3) begin
        longint granted;
        logic [15:0] addr;
        addr = 16'(parse_number(fields[1]));
        b_access(1, addr[15:2], 4'b0001 << addr[1:0], {4{8'(parse_number(fields[2]))}}, granted);
      end else if (fields[0] == "datagram" && fields.size() == 4) begin
        string list, token;
        cmd = fields[1];
        log_addr = 32'(parse_number(key_value(fields[2], "log")));
        list = key_value(fields[3], "data");
        if (!is_number(key_value(fields[2], "log")) || list == "") bad++;
        token = "";
        for (int i = 0; i <= list.len(); i++) begin
          if (i == list.len() || list[i] == ",") begin
            if (!is_number(token)) bad++;
            data.push_back(8'(parse_number(token)));
            token = "";
          end else token = {token, list.substr(i, i)};
        end
        if (cmd != "LRD" && cmd != "LWR" && cmd != "LRW") bad++;
      end else if (fields[0][0] == "@" && fields.size() == 4 && fields[1] == "pdi" && fields[2] == "rd") begin
        pdi_t op;
        longint byte_index;
        int slot;
        if (!parse_dot(fields[0].substr(1, fields[0].len() - 1), byte_index, slot)) bad++;
        op.at    = int'(byte_index) * 8 + slot;
        op.we    = 1'b0;
        op.addr  = 16'(parse_number(fields[3]));
        op.value = 8'h00;
        pdi_ops.push_back(op);
      end else if (fields[0][0] == "@" && fields.size() == 5 && fields[1] == "pdi" && fields[2] == "wr") begin
        pdi_t op;
        longint byte_index;
        int slot;
        if (!parse_dot(fields[0].substr(1, fields[0].len() - 1), byte_index, slot)) bad++;
        op.at    = int'(byte_index) * 8 + slot;
        op.we    = 1'b1;
        op.addr  = 16'(parse_number(fields[3]));
        op.value = 8'(parse_number(fields[4]));
        pdi_ops.push_back(op);
      end else if (fields[0] == "expect" && fields.size() == 4 && fields[1] == "mem") begin
        mem_expect_t e;
        int bar;
        e.addr = 16'(parse_number(fields[2]));
        bar = -1;
        for (int i = 0; i < fields[3].len(); i++) if (fields[3][i] == "|") bar = i;
        if (bar < 0) begin
          e.v1 = 8'(parse_number(fields[3]));
          e.v2 = e.v1;
        end else begin
          e.v1 = 8'(parse_number(fields[3].substr(0, bar - 1)));
          e.v2 = 8'(parse_number(fields[3].substr(bar + 1, fields[3].len() - 1)));
        end
        mem_expects.push_back(e);
      end else if (fields[0] == "expect" && fields.size() == 4 && fields[1] == "grant" && fields[2] == "after") begin
        longint byte_index;
        int slot;
        if (!parse_dot(fields[3].substr(1, fields[3].len() - 1), byte_index, slot)) bad++;
        grant_after.push_back(int'(byte_index) * 8 + slot);
      end else begin
        $display("  %s:%0d: line not handled by the pmem replay: %s", path, line_number, line);
        bad++;
      end
    end
    $fclose(fd);
    check({"replay_", name, "_parse"}, bad == 0 && data.size() > 0, $sformatf("%0d bad lines", bad));
    if (bad != 0 || data.size() == 0) return;

    // plan every byte
    foreach (data[i]) begin
      map_byte(cfg, log_addr, i, cmd != "LWR", cmd != "LRD", plan);
      plans[i] = plan;
    end

    // run the byte grid, port B operations at their cycles
    drain();
    reset_counts();
    while (cycle % 8 != 7) @(posedge clk);
    t0 = cycle + 1;
    grant_cycle = -1;
    fork
      begin
        int          lock_until [4];
        logic [15:0] read_addr [int];
        foreach (lock_until[e]) lock_until[e] = -1;
        for (int rel = 0; rel < 8 * (data.size() + 2); rel++) begin
          int byte_index, slot;
          byte_index = rel / 8;
          slot = rel % 8;
          a_req <= 1'b0;
          a_we <= 1'b0;
          foreach (lock_until[e])
            if (lock_until[e] >= 0 && rel > lock_until[e]) begin
              lock_valid[e] <= 1'b0;
              lock_until[e] = -1;
            end

          if (slot < 4 && byte_index < data.size() && slot < plans[byte_index].size()) begin
            access_t e;
            bit partial;
            e = plans[byte_index][slot];
            partial = e.write && e.write_en != 8'hFF;
            if (e.read || partial) begin
              a_req <= 1'b1;
              a_addr <= e.addr;
              read_addr[rel] = e.addr;
            end
            // locked from the read to the cycle in which the write lands
            if (partial) begin
              int free;
              free = -1;
              foreach (lock_until[k]) if (lock_until[k] < 0 && free < 0) free = k;
              if (free < 0) begin
                check({"replay_", name, "_lock_entries"}, 0, "more than four locked words");
              end else begin
                lock_word[free] <= e.addr[15:2];
                lock_valid[free] <= 1'b1;
                lock_until[free] = rel + 8 + 4 + 2;
              end
            end
          end

          if (slot >= 4 && byte_index >= 1 && byte_index <= data.size() && slot - 4 < plans[byte_index - 1].size()) begin
            access_t e;
            e = plans[byte_index - 1][slot - 4];
            if (e.write) begin
              a_req <= 1'b1;
              a_we <= 1'b1;
              a_addr <= e.addr;
              a_wdata <= write_value(e, rmw_data.exists(e.addr) ? rmw_data[e.addr] : 8'h00, data[byte_index - 1]);
            end
          end

          @(posedge clk);
          if (read_addr.exists(rel - PORTA_LATENCY)) rmw_data[read_addr[rel - PORTA_LATENCY]] = a_rdata;
        end
        a_req <= 1'b0;
        a_we <= 1'b0;
        lock_valid <= '0;
      end
      begin
        foreach (pdi_ops[k]) begin
          while (cycle + 1 < t0 + pdi_ops[k].at) @(posedge clk);
          b_req <= 1'b1;
          b_we <= pdi_ops[k].we;
          b_word <= pdi_ops[k].addr[15:2];
          b_be <= 4'b0001 << pdi_ops[k].addr[1:0];
          b_wdata <= {4{pdi_ops[k].value}};
          do @(posedge clk); while (!b_gnt);
          grant_cycle = cycle - t0;
          b_req <= 1'b0;
          b_we <= 1'b0;
        end
      end
    join
    drain();

    foreach (grant_after[k])
      check_eq($sformatf("replay_%s_grant_after_%0d.%0d", name, grant_after[k] / 8, grant_after[k] % 8),
               grant_cycle > grant_after[k], 1);
    foreach (mem_expects[k]) begin
      a_access(0, mem_expects[k].addr);
      drain();
      check($sformatf("replay_%s_mem_0x%04h", name, mem_expects[k].addr),
            last_a_rdata == mem_expects[k].v1 || last_a_rdata == mem_expects[k].v2,
            $sformatf("holds 0x%02h", last_a_rdata));
    end
    check_eq({"replay_", name, "_lock_and_collision"}, lock_errors + collision_errors, 0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string scenario;
    int    long_bytes;
    start("pmem");
    if (perturbed("porta_latency")) read_latency = PORTA_LATENCY - 1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    test_sweep();
    test_order();
    test_parity();
    test_block_timing();
    test_collision_and_lock();
    test_reset();

    test_random(4000, 1'b0);
    report_random("random");
    test_random(2000, 1'b1);
    report_random("random_with_reset");
    check_eq("random_reset_no_grant_in_reset", reset_grant_errors, 0);

    if ($value$plusargs("long=%d", long_bytes)) begin
      test_random(long_bytes, 1'b0);
      report_random("random_long");
    end

    for (int k = 0; $value$plusargs($sformatf("scenario%0d=%%s", k), scenario); k++)
      replay(scenario);

    finish();
  end

endmodule
