// ============================================================================
// tb_sm_bank.sv
// Unit testbench of the SyncManager bank
// ============================================================================

`timescale 1ns/1ps

module tb_sm_bank;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;
  import scn_parse_pkg::*;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================
  // Inputs change at the falling edge and are sampled at the rising edge.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  sm_cfg_t     cfg [NUM_SM];
  logic        fs_chk_valid = 0, fs_chk_write = 0, frame_end_good = 0, frame_end_bad = 0;
  logic [15:0] fs_chk_addr = 0;
  logic        fs_res_hit, fs_res_allow;
  logic [15:0] fs_res_addr;
  logic        pb_chk_valid = 0, pb_chk_write = 0, pb_gnt = 0;
  logic [15:0] pb_chk_addr = 0;
  logic [3:0]  pb_chk_be = 0;
  logic        pb_res_hit;
  logic [3:0]  pb_res_lanes, pb_res_allow;
  logic [15:0] pb_res_addr;
  logic [7:0]  sm_status [NUM_SM];
  logic [NUM_SM-1:0] sm_pdi_events, sm_ecat_events;

  sm_bank dut (
    .clk_core(clk), .rst_core_n(rst_n), .sm_cfg(cfg),
    .fs_chk_valid, .fs_chk_addr, .fs_chk_write, .fs_res_hit, .fs_res_allow, .fs_res_addr,
    .frame_end_good, .frame_end_bad,
    .pb_chk_valid, .pb_chk_addr, .pb_chk_be, .pb_chk_write, .pb_res_hit, .pb_res_lanes, .pb_res_allow, .pb_res_addr,
    .pb_gnt, .sm_status, .sm_pdi_events, .sm_ecat_events
  );

  initial foreach (cfg[n]) cfg[n] = '0;

  // Configuration changes reach the buffer state after a few cycles, and the
  // port timing does not fix how many, so every change is followed by a wait.
  localparam int CONFIG_CYCLES = 24;

  // ==========================================================================
  // Process memory stand-in
  // ==========================================================================
  logic [7:0] memory [int];

  function automatic logic [7:0] mem_read(int addr);
    return memory.exists(addr) ? memory[addr] : 8'h00;
  endfunction

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // A check is presented for one cycle and its result is taken in the next.
  // A granted port B access gets pb_gnt in the result cycle, after
  // grant_delay further cycles.
  typedef struct {
    bit          hit;
    bit          allow;
    logic [15:0] addr;
  } result_t;

  // The frame-side check answers RESULT_CYCLES after the check, the port B
  // check PB_RESULT_CYCLES after it, and the status bytes follow an event
  // after STATUS_CYCLES (microarchitecture 3.4). test_result_latency
  // measures the result latency, and the later tests use the measured value
  // so that they still run when it differs.
  localparam int RESULT_CYCLES    = 2;
  localparam int PB_RESULT_CYCLES = 3;
  localparam int STATUS_CYCLES    = 2;
  int fs_latency = RESULT_CYCLES;
  int pb_latency = PB_RESULT_CYCLES;

  // Called at the falling edge of the cycle after the event
  task automatic status_settle();
    repeat (STATUS_CYCLES - 1) @(negedge clk);
  endtask

  task automatic ecat_access(logic [15:0] addr, bit write, logic [7:0] value, output result_t r);
    @(negedge clk);
    fs_chk_valid = 1'b1;
    fs_chk_addr  = addr;
    fs_chk_write = write;
    @(negedge clk);
    fs_chk_valid = 1'b0;
    fs_chk_write = 1'b0;
    repeat (fs_latency - 1) @(negedge clk);
    r.hit   = fs_res_hit;
    r.allow = fs_res_allow;
    r.addr  = fs_res_addr;
    if (write && (r.allow || !r.hit)) memory[int'(r.hit ? r.addr : addr)] = value;
  endtask

  int grant_delay = 0;
  task automatic pdi_access(logic [15:0] addr, logic [3:0] be, bit write, logic [31:0] value, output result_t r);
    @(negedge clk);
    pb_chk_valid = 1'b1;
    pb_chk_addr  = {addr[15:2], 2'b00};
    pb_chk_be    = be;
    pb_chk_write = write;
    @(negedge clk);
    pb_chk_valid = 1'b0;
    pb_chk_write = 1'b0;
    repeat (pb_latency - 1) @(negedge clk);
    // allowed when every enabled byte is allowed, each byte is decided alone
    r.hit   = pb_res_hit;
    r.allow = (pb_res_allow & be) == be;
    r.addr  = pb_res_addr;
    if (r.allow || !r.hit) begin
      repeat (grant_delay) @(negedge clk);
      pb_gnt = 1'b1;
      if (write)
        for (int lane = 0; lane < 4; lane++)
          if (be[lane]) memory[int'(r.hit ? r.addr : {addr[15:2], 2'b00}) + lane] = value[8 * lane +: 8];
      @(negedge clk);
      pb_gnt = 1'b0;
    end
  endtask

  task automatic frame_end(bit good);
    @(negedge clk);
    frame_end_good = good;
    frame_end_bad  = !good;
    @(negedge clk);
    frame_end_good = 1'b0;
    frame_end_bad  = 1'b0;
    @(negedge clk);
  endtask

  function automatic void set_sm(int n, logic [15:0] start, logic [15:0] length, logic [1:0] mode, logic [1:0] direction);
    cfg[n] = '0;
    cfg[n].phys_start = start;
    cfg[n].length     = length;
    cfg[n].mode       = mode;
    cfg[n].direction  = direction;
    cfg[n].enable     = 1'b1;
  endfunction

  // ==========================================================================
  // Scenario replay
  // ==========================================================================
  task automatic replay(string path);
    int fd, line_number, bad, wrong;
    string line, why, name;
    name = scenario_name(path);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check({"replay_", name}, 1'b0, {"cannot open ", path});
      return;
    end
    rst_n = 1'b0;
    foreach (cfg[n]) cfg[n] = '0;
    memory.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    bad = 0;
    wrong = 0;
    why = "";
    line_number = 0;
    while (!$feof(fd)) begin
      string fields [$];
      string text;
      result_t r;
      line = "";
      void'($fgets(line, fd));
      line_number++;
      split_fields(line, fields);
      if (fields.size() == 0) continue;
      text = $sformatf("%s:%0d", path, line_number);

      if (fields[0] == "sm" && fields.size() == 5) begin
        string mode, direction;
        mode = key_value(fields[3], "mode");
        direction = key_value(fields[4], "direction");
        if (!is_number(key_value(fields[1], "start")) || !is_number(key_value(fields[2], "length"))
            || (mode != "mailbox" && mode != "buffered") || (direction != "master-writes" && direction != "master-reads")) begin
          bad++;
          $display("  %s: bad sm line", text);
        end
        set_sm(0, 16'(parse_number(key_value(fields[1], "start"))), 16'(parse_number(key_value(fields[2], "length"))),
               mode == "mailbox" ? SM_MODE_MAILBOX : SM_MODE_BUFFERED,
               direction == "master-writes" ? SM_DIR_WRITE : SM_DIR_READ);
        repeat (CONFIG_CYCLES) @(negedge clk);
      end else if (fields[0] == "frame" && fields.size() == 2 && fields[1] == "start") begin
        // nothing to do at this level
      end else if (fields[0] == "frame" && fields.size() == 3 && fields[1] == "end"
                   && (fields[2] == "good" || fields[2] == "bad")) begin
        frame_end(fields[2] == "good");
      end else if ((fields[0] == "ecat" || fields[0] == "pdi") && (fields.size() == 4 || fields.size() == 5)
                   && (fields[1] == "wr" || fields[1] == "rd")) begin
        bit write, want_ok, have_value;
        logic [15:0] addr;
        logic [7:0]  value;
        string result;
        write = fields[1] == "wr";
        addr = 16'(parse_number(fields[2]));
        if (write) begin
          if (fields.size() != 5 || !is_number(fields[3])) bad++;
          value = 8'(parse_number(fields[3]));
          result = fields[4];
          have_value = 1'b0;
        end else begin
          result = fields[3];
          have_value = fields.size() == 5;
          if (have_value && !is_number(fields[4])) bad++;
          value = have_value ? 8'(parse_number(fields[4])) : 8'h00;
        end
        if (result != "ok" && result != "refused") bad++;
        want_ok = result == "ok";
        if (fields[0] == "ecat") ecat_access(addr, write, value, r);
        else pdi_access(addr, 4'b0001 << addr[1:0], write, {4{value}}, r);
        if (r.allow !== want_ok) begin
          wrong++;
          if (why == "") why = $sformatf("%s: %s, expected %s", text, r.allow ? "ok" : "refused", result);
        end else if (want_ok && have_value) begin
          logic [7:0] seen;
          int redirected;
          redirected = fields[0] == "ecat" ? int'(r.addr) : int'(r.addr) + int'(addr[1:0]);
          seen = mem_read(redirected);
          if (perturbed("replay_read_value")) seen = seen ^ 8'h01;
          if (seen !== value) begin
            wrong++;
            if (why == "") why = $sformatf("%s: read 0x%02h at 0x%04h, expected 0x%02h", text, seen, redirected, value);
          end
        end
      end else if (fields[0] == "pdi" && fields.size() == 2 && (fields[1] == "deactivate" || fields[1] == "activate")) begin
        @(negedge clk);
        cfg[0].pdi_deactivate = fields[1] == "deactivate";
        repeat (CONFIG_CYCLES) @(negedge clk);
      end else if (fields[0] == "status" && fields.size() == 2 && is_number(key_value(fields[1], "full"))) begin
        status_settle();
        if (sm_status[0][3] !== 1'(parse_number(key_value(fields[1], "full")))) begin
          wrong++;
          if (why == "") why = $sformatf("%s: full %b", text, sm_status[0][3]);
        end
      end else begin
        bad++;
        $display("  %s: line not recognised: %s", text, line);
      end
    end
    $fclose(fd);
    check({"replay_", name}, bad == 0 && wrong == 0, bad != 0 ? $sformatf("%0d lines not recognised", bad) : why);
  endtask

  // ==========================================================================
  // Behavioural model of one SyncManager
  // ==========================================================================
  // Written from the rules of the protocol models, section 2.
  class sm_model;
    bit       mailbox, frame_writes;
    int       start, length;
    bit       active, full, new_data, open_fs, open_pb, pending, pb_complete;
    int       write_buf, read_buf, spare_buf, newest;
    bit       write_event, read_event;
    bit       pending_read;     // frame-side three-buffer read to report at frame end

    function void reset_state();
      full = 0; new_data = 0; open_fs = 0; open_pb = 0; pending = 0; pb_complete = 0;
      write_buf = 0; read_buf = 1; spare_buf = 2; newest = 3;
      write_event = 0; read_event = 0; pending_read = 0;
    endfunction

    function void configure(bit is_mailbox, bit master_writes, int first, int size);
      mailbox = is_mailbox;
      frame_writes = master_writes;
      start = first;
      length = size;
      active = 1;
      reset_state();
    endfunction

    function automatic int span();
      return mailbox ? length : 3 * length;
    endfunction

    function automatic bit hits(int addr);
      return addr >= start && addr < start + span();
    endfunction

    // Result of one byte access, with the state change it causes
    function automatic bit access(bit frame_side, int addr, bit write, output int redirected);
      bit writer, is_open;
      int offset;
      redirected = addr;
      offset = addr - start;
      writer = frame_side == frame_writes;
      if (!active || write != writer || offset >= length) return 0;
      if (frame_side && pending) return 0;
      is_open = frame_side ? open_fs : open_pb;

      if (offset == 0) begin
        if (mailbox && !is_open && writer && full) return 0;
        if (mailbox && !is_open && !writer && !full) return 0;
        if (!mailbox && !writer && new_data) begin
          int swap;
          swap = read_buf; read_buf = spare_buf; spare_buf = swap;
          new_data = 0;
        end
        if (frame_side) open_fs = 1; else open_pb = 1;
        if (writer) read_event = 0; else write_event = 0;
        is_open = 1;
      end else if (!is_open) begin
        return 0;
      end

      if (!mailbox) redirected = start + (writer ? write_buf : read_buf) * length + offset;

      if (offset == length - 1) begin
        if (frame_side) open_fs = 0; else open_pb = 0;
        if (mailbox || writer) begin
          if (frame_side) pending = 1; else pb_complete = 1;
        end else if (frame_side) begin
          pending_read = 1;
        end else begin
          read_event = 1;
        end
      end
      return 1;
    endfunction

    function void complete(bit frame_side_writer);
      if (mailbox) begin
        full = frame_side_writer;
        if (frame_side_writer) write_event = 1; else read_event = 1;
      end else begin
        int swap;
        newest = write_buf;
        swap = write_buf; write_buf = spare_buf; spare_buf = swap;
        new_data = 1;
        write_event = 1;
      end
    endfunction

    function void grant();
      if (pb_complete) begin
        // the PDI side completes as writer when the frame side reads
        if (mailbox) begin
          full = !frame_writes;
          if (!frame_writes) write_event = 1; else read_event = 1;
        end else complete(1);
        pb_complete = 0;
      end
    endfunction

    function void frame_end(bit good);
      if (good && pending) begin
        if (mailbox) begin
          full = frame_writes;
          if (frame_writes) write_event = 1; else read_event = 1;
        end else complete(1);
      end
      if (good && pending_read) read_event = 1;
      pending = 0;
      pending_read = 0;
      if (!good) open_fs = 0;
    endfunction

    function void deactivate(bit off);
      if (off) begin
        active = 0;
        reset_state();
      end else active = 1;
    endfunction

    function automatic logic [7:0] status();
      logic [7:0] value;
      bit reader_open, writer_open;
      writer_open = frame_writes ? open_fs : open_pb;
      reader_open = frame_writes ? open_pb : open_fs;
      value = '0;
      value[0]   = write_event;
      value[1]   = read_event;
      value[3]   = full;
      value[5:4] = mailbox ? 2'd3 : 2'(newest);
      value[6]   = reader_open;
      value[7]   = writer_open;
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Directed tests
  // ==========================================================================
  task automatic expect_access(string name, bit frame_side, logic [15:0] addr, bit write, logic [7:0] value,
                               bit want_allow, int want_addr = -1);
    result_t r;
    if (frame_side) ecat_access(addr, write, value, r);
    else            pdi_access(addr, 4'b0001 << addr[1:0], write, {4{value}}, r);
    check(name, r.allow === want_allow && (want_addr < 0 || !want_allow ||
          (frame_side ? int'(r.addr) : int'(r.addr) + int'(addr[1:0])) == want_addr),
          $sformatf("allow %b at 0x%04h", r.allow, frame_side ? r.addr : r.addr + addr[1:0]));
  endtask

  task automatic restart_bank();
    rst_n = 1'b0;
    foreach (cfg[n]) cfg[n] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic test_mailbox();
    result_t r;
    restart_bank();
    set_sm(2, 16'h1100, 16'd4, SM_MODE_MAILBOX, SM_DIR_WRITE);
    repeat (CONFIG_CYCLES) @(negedge clk);

    // master writes, PDI reads
    expect_access("mailbox_pdi_read_refused_while_empty", 0, 16'h1100, 0, 0, 0);
    for (int i = 0; i < 4; i++) expect_access($sformatf("mailbox_frame_write_byte%0d", i), 1, 16'h1100 + 16'(i), 1, 8'(i), 1, 16'h1100 + i);
    status_settle();
    check_eq("mailbox_not_full_before_frame_end", sm_status[2][3], 0);
    frame_end(1);
    status_settle();
    check_eq("mailbox_full_after_good_frame", sm_status[2][3], 1);
    expect_access("mailbox_frame_write_refused_while_full", 1, 16'h1100, 1, 8'h55, 0);
    expect_access("mailbox_pdi_read_first", 0, 16'h1100, 0, 0, 1, 16'h1100);
    expect_access("mailbox_pdi_read_last", 0, 16'h1103, 0, 0, 1, 16'h1103);
    status_settle();
    check_eq("mailbox_empty_after_pdi_read", sm_status[2][3], 0);

    // a bad frame drops the write
    for (int i = 0; i < 4; i++) ecat_access(16'h1100 + 16'(i), 1, 8'hA0, r);
    frame_end(0);
    status_settle();
    check_eq("mailbox_bad_frame_leaves_empty", sm_status[2][3], 0);

    // master reads, PDI writes with one 32-bit access
    set_sm(2, 16'h1100, 16'd4, SM_MODE_MAILBOX, SM_DIR_READ);
    repeat (CONFIG_CYCLES) @(negedge clk);
    expect_access("mailbox_frame_read_refused_while_empty", 1, 16'h1100, 0, 0, 0);
    pdi_access(16'h1100, 4'hF, 1, 32'h4433_2211, r);
    check("mailbox_pdi_word_write_first_to_last", r.allow && r.hit, $sformatf("allow %b", r.allow));
    status_settle();
    check_eq("mailbox_full_after_pdi_word", sm_status[2][3], 1);
    pdi_access(16'h1100, 4'hF, 1, 32'h0, r);
    check_eq("mailbox_pdi_write_refused_while_full", r.allow, 0);
    for (int i = 0; i < 4; i++) expect_access($sformatf("mailbox_frame_read_byte%0d", i), 1, 16'h1100 + 16'(i), 0, 0, 1);
    frame_end(0);
    status_settle();
    check_eq("mailbox_bad_frame_read_stays_full", sm_status[2][3], 1);
    for (int i = 0; i < 4; i++) ecat_access(16'h1100 + 16'(i), 0, 0, r);
    frame_end(1);
    status_settle();
    check_eq("mailbox_good_frame_read_empties", sm_status[2][3], 0);
    expect_access("mailbox_wrong_direction_refused", 1, 16'h1100, 1, 0, 0);
  endtask

  task automatic test_buffered();
    result_t r;
    restart_bank();
    set_sm(4, 16'h1200, 16'd3, SM_MODE_BUFFERED, SM_DIR_WRITE);
    repeat (CONFIG_CYCLES) @(negedge clk);
    status_settle();
    check_eq("buffered_status_no_buffer_yet", sm_status[4][5:4], 3);

    // frame writes buffer 0, commit at frame end
    for (int i = 0; i < 3; i++) expect_access($sformatf("buffered_frame_write_byte%0d_to_buffer0", i), 1, 16'h1200 + 16'(i), 1, 8'(8'h10 + i), 1, 16'h1200 + i);
    status_settle();
    check_eq("buffered_writer_open_bit", sm_status[4][7], 0);
    frame_end(1);
    status_settle();
    check_eq("buffered_newest_is_buffer0", sm_status[4][5:4], 0);
    status_settle();
    check_eq("buffered_write_event", sm_status[4][0], 1);

    // next write goes to the spare buffer 2
    expect_access("buffered_second_write_to_buffer2", 1, 16'h1200, 1, 8'h20, 1, 16'h1206);
    status_settle();
    check_eq("buffered_writer_open_while_writing", sm_status[4][7], 1);
    expect_access("buffered_second_write_middle", 1, 16'h1201, 1, 8'h21, 1, 16'h1207);

    // the PDI reader takes buffer 0
    expect_access("buffered_pdi_reads_newest", 0, 16'h1200, 0, 0, 1, 16'h1200);
    status_settle();
    check_eq("buffered_reader_open_bit", sm_status[4][6], 1);
    expect_access("buffered_pdi_read_last", 0, 16'h1202, 0, 0, 1, 16'h1202);
    expect_access("buffered_hidden_range_refused", 0, 16'h1204, 0, 0, 0);

    expect_access("buffered_second_write_last", 1, 16'h1202, 1, 8'h22, 1, 16'h1208);
    frame_end(0);
    expect_access("buffered_bad_frame_discards", 0, 16'h1200, 0, 0, 1, 16'h1200);

    // master reads, PDI writes, redirection both ways
    set_sm(4, 16'h1200, 16'd3, SM_MODE_BUFFERED, SM_DIR_READ);
    repeat (CONFIG_CYCLES) @(negedge clk);
    pdi_access(16'h1200, 4'b0111, 1, 32'h0033_2211, r);
    check("buffered_pdi_word_write_first_to_last", r.allow && int'(r.addr) == 16'h1200, $sformatf("allow %b addr 0x%04h", r.allow, r.addr));
    expect_access("buffered_frame_reads_completed_buffer", 1, 16'h1200, 0, 0, 1, 16'h1200);
    pdi_access(16'h1200, 4'b0111, 1, 32'h0066_5544, r);
    check("buffered_pdi_writes_spare", r.allow && int'(r.addr) == 16'h1206, $sformatf("allow %b addr 0x%04h", r.allow, r.addr));
    expect_access("buffered_frame_restart_takes_newest", 1, 16'h1200, 0, 0, 1, 16'h1206);
    expect_access("buffered_frame_read_last", 1, 16'h1202, 0, 0, 1, 16'h1208);
    frame_end(1);
    status_settle();
    check_eq("buffered_frame_read_event_at_good_end", sm_status[4][1], 1);
  endtask

  task automatic test_pb_commit_at_grant();
    result_t r, fr;
    longint granted;
    restart_bank();
    set_sm(0, 16'h1000, 16'd1, SM_MODE_MAILBOX, SM_DIR_READ);
    repeat (CONFIG_CYCLES) @(negedge clk);

    // port B waits three cycles for its grant, a frame check falls between
    @(negedge clk);
    pb_chk_valid = 1'b1; pb_chk_addr = 16'h1000; pb_chk_be = 4'b0001; pb_chk_write = 1'b1;
    @(negedge clk);
    pb_chk_valid = 1'b0; pb_chk_write = 1'b0;
    repeat (pb_latency - 1) @(negedge clk);
    check_eq("pb_commit_at_grant_allowed", pb_res_allow[0], 1);
    fs_chk_valid = 1'b1; fs_chk_addr = 16'h1000; fs_chk_write = 1'b0;
    @(negedge clk);
    fs_chk_valid = 1'b0;
    repeat (fs_latency - 1) @(negedge clk);
    check_eq("pb_commit_at_grant_ecat_check_refused_before_grant", fs_res_allow, 0);
    status_settle();
    check_eq("pb_commit_at_grant_not_full_before_grant", sm_status[0][3], 0);
    @(negedge clk);
    pb_gnt = 1'b1;
    @(negedge clk);
    pb_gnt = 1'b0;
    status_settle();
    check_eq("pb_commit_at_grant_full_after_grant", sm_status[0][3], 1);
  endtask

  // --------------------------------------------------------------------------
  // Result latency of the check ports
  // --------------------------------------------------------------------------
  task automatic test_result_latency();
    int fs_seen, pb_seen;
    restart_bank();
    set_sm(0, 16'h1000, 16'd2, SM_MODE_MAILBOX, SM_DIR_WRITE);
    repeat (CONFIG_CYCLES) @(negedge clk);
    fs_seen = -1;
    pb_seen = -1;
    @(negedge clk);
    fs_chk_valid = 1'b1; fs_chk_addr = 16'h1000; fs_chk_write = 1'b1;
    @(negedge clk);
    fs_chk_valid = 1'b0; fs_chk_write = 1'b0;
    for (int d = 1; d <= 4; d++) begin
      if (fs_res_hit && fs_seen < 0) fs_seen = d;
      @(negedge clk);
    end
    pb_chk_valid = 1'b1; pb_chk_addr = 16'h1000; pb_chk_be = 4'b0001; pb_chk_write = 1'b0;
    @(negedge clk);
    pb_chk_valid = 1'b0;
    for (int d = 1; d <= 4; d++) begin
      if (pb_res_hit && pb_seen < 0) pb_seen = d;
      @(negedge clk);
    end
    check_eq("fs_result_latency", fs_seen, RESULT_CYCLES);
    check_eq("pb_result_latency", pb_seen, PB_RESULT_CYCLES);
    if (fs_seen > 0) fs_latency = fs_seen;
    if (pb_seen > 0) pb_latency = pb_seen;
    $display("  result latency %0d cycles on the frame side, %0d on port B, used for the later tests", fs_latency, pb_latency);
  endtask

  // ==========================================================================
  // Random test against the model
  // ==========================================================================
  bit trace = 0;
  task automatic test_random(int events);
    sm_model model;
    int wrong_result, wrong_status, checks, deactivated_checks, deactivated_wrong;
    string first;
    model = new();
    wrong_result = 0; wrong_status = 0; checks = 0; deactivated_checks = 0; deactivated_wrong = 0;
    first = "";
    for (int run = 0; run < 8; run++) begin
      bit is_mailbox, master_writes;
      is_mailbox = run[0];
      master_writes = run[1];
      restart_bank();
      set_sm(0, 16'h1400, 16'd3, is_mailbox ? SM_MODE_MAILBOX : SM_MODE_BUFFERED,
             master_writes ? SM_DIR_WRITE : SM_DIR_READ);
      model.configure(is_mailbox, master_writes, 16'h1400, 3);
      repeat (CONFIG_CYCLES) @(negedge clk);
      for (int e = 0; e < events / 8; e++) begin
        result_t r;
        int kind, offset, redirected;
        bit want, write;
        kind = $urandom_range(0, 19);
        offset = $urandom_range(0, 8) < 7 ? $urandom_range(0, 2) : $urandom_range(3, 9);
        if (kind < 8) begin
          // frame side byte, mostly of its own direction
          write = ($urandom_range(0, 7) != 0) ? master_writes : !master_writes;
          ecat_access(16'h1400 + 16'(offset), write, 8'($urandom), r);
          want = model.hits(16'h1400 + offset) ? model.access(1, 16'h1400 + offset, write, redirected) : 1;
          if (!model.hits(16'h1400 + offset)) redirected = 16'h1400 + offset;
        end else if (kind < 16) begin
          write = ($urandom_range(0, 7) != 0) ? !master_writes : master_writes;
          grant_delay = $urandom_range(0, 1);
          pdi_access(16'h1400 + 16'(offset), 4'b0001 << ((16'h1400 + offset) % 4), write, $urandom, r);
          want = model.hits(16'h1400 + offset) ? model.access(0, 16'h1400 + offset, write, redirected) : 1;
          if (!model.hits(16'h1400 + offset)) redirected = 16'h1400 + offset;
          if (want) model.grant();
          r.addr = r.addr + 16'(offset % 4);
          grant_delay = 0;
        end else if (kind < 19) begin
          bit good;
          good = $urandom_range(0, 3) != 0;
          frame_end(good);
          model.frame_end(good);
        end else begin
          bit off;
          off = !cfg[0].pdi_deactivate;
          @(negedge clk);
          cfg[0].pdi_deactivate = off;
          repeat (CONFIG_CYCLES) @(negedge clk);
          model.deactivate(off);
        end
        if (trace)
          $display("  trace run %0d event %0d kind %0d offset %0d write %b: dut %b 0x%04h model %b 0x%04h status 0x%02h model 0x%02h open %b%b pend %b",
                   run, e, kind, offset, write, r.allow, r.addr, want, redirected, sm_status[0], model.status(),
                   model.open_fs, model.open_pb, model.pending);
        if (kind < 16) begin
          checks++;
          if (!model.active && model.hits(16'h1400 + offset)) begin
            deactivated_checks++;
            if (r.allow !== 1'b0) deactivated_wrong++;
          end else if (r.hit !== model.hits(16'h1400 + offset) || r.allow !== want
              || (want && r.hit && int'(r.addr) != redirected)) begin
            wrong_result++;
            if (first == "") first = $sformatf("run %0d event %0d %s %s offset %0d: hit %b allow %b at 0x%04h, model %b %b at 0x%04h",
                                               run, e, kind < 8 ? "frame" : "pdi", write ? "write" : "read", offset,
                                               r.hit, r.allow, r.addr, model.hits(16'h1400 + offset), want, redirected);
          end
        end
        @(negedge clk);
        if (perturbed("random_status") ) model.full = !model.full;
        if (sm_status[0][7:6] !== model.status()[7:6] || sm_status[0][3] !== model.status()[3]
            || sm_status[0][1:0] !== model.status()[1:0] || (!is_mailbox && sm_status[0][5:4] !== model.status()[5:4])) begin
          wrong_status++;
          if (first == "") first = $sformatf("run %0d event %0d: status 0x%02h, model 0x%02h", run, e, sm_status[0], model.status());
        end
      end
    end
    $display("  %0d accesses checked", checks);
    if (first != "") $display("  first difference: %s", first);
    check_eq("random_against_model_results", wrong_result, 0);
    check("random_deactivated_range_refused", deactivated_wrong == 0,
          $sformatf("%0d of %0d accesses in a deactivated range allowed", deactivated_wrong, deactivated_checks));
    check_eq("random_against_model_status", wrong_status, 0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string scenario;
    int    long_events;
    start("sm_bank");
    trace = $test$plusargs("trace");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    test_result_latency();
    for (int k = 0; $value$plusargs($sformatf("scenario%0d=%%s", k), scenario); k++) replay(scenario);
    test_mailbox();
    test_buffered();
    test_pb_commit_at_grant();
    test_random(4000);
    if ($value$plusargs("long=%d", long_events)) test_random(long_events);
    finish();
  end

endmodule
