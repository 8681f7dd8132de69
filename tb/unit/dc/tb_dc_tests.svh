// ============================================================================
// tb_dc_tests.svh
// Checks of the distributed clock unit bench
// ============================================================================

// ============================================================================
// Helpers
// ============================================================================
typedef struct {
  logic [11:0] addr;
  bytes_t      data;
} reg_write_t;

function automatic reg_write_t rw(logic [11:0] addr, logic [63:0] value, int count);
  reg_write_t item;
  item.addr = addr;
  item.data = le_bytes(value, count);
  return item;
endfunction

// Several register writes in one frame, one byte every 8 cycles
task automatic frame_writes(reg_write_t list [$], bit good, output longint ended);
  longint  at = cycle + 1;
  int      n = 0;
  reg_op_t op;
  foreach (list[k]) begin
    foreach (list[k].data[i]) begin
      op.we   = 1'b1;
      op.addr = list[k].addr + 12'(i);
      op.data = list[k].data[i];
      wr_at[at + 8 * n] = op;
      n++;
    end
  end
  ended = at + 8 * n + 4;
  end_at[ended] = good ? 1 : 2;
  until_cycle(ended + 1);
endtask

task automatic pdi_byte(logic [11:0] addr, output logic [7:0] value);
  logic [31:0] word;
  pdi_read({addr[11:2], 2'b00}, word);
  value = word[8 * addr[1:0] +: 8];
endtask

// Local time of cycle 'at', from the logged system time
function automatic logic [63:0] local_at(longint at);
  return time_at(at) - offset_ref;
endfunction

// Expected receive time of a frame whose first strobe came in cycle 'first'.
// The strobe already lies r cycles after the unrounded slot, so the time of
// the strobe less 90 ns carries the correction of specification 11.3.
function automatic logic [63:0] rx_expected(longint first, int rounding);
  return local_at(first) - 64'(RX_LAG);
endfunction

// One frame at port p, rx_sof two cycles from now
task automatic send_rx(int p, bytes_t frame, int gap, output longint first, output longint last,
                       input bit with_sof = 1'b1, input int cut_nibble = -1, input bit early = 1'b0);
  schedule_frame(p, frame, cycle + 2, gap, first, last, with_sof, cut_nibble, early);
endtask

task automatic wait_frame(longint last);
  until_cycle(last + 4);
endtask

function automatic bytes_t bwr_0900(int length = 4);
  datagram_t list [$];
  list.push_back(dgram(CMD_BWR, 16'h0000, 16'h0900, length));
  return ecat_frame(list);
endfunction

function automatic bytes_t plain_frame(int cmd, logic [15:0] adp, logic [15:0] ado, int length);
  datagram_t list [$];
  list.push_back(dgram(cmd, adp, ado, length));
  return ecat_frame(list);
endfunction

task automatic read_rx_port(int p, output logic [31:0] value, output logic [7:0] rounding);
  pdi_read(12'h900 + 12'(4 * p), value);
  pdi_byte(12'h938 + 12'(p), rounding);
endtask

// One frame through port 0 and the processing unit with register writes
// during its data and a frame end 14 cycles after its end marker.
task automatic epu_frame(bytes_t frame, int rounding, reg_write_t writes [$], bit good,
                         output longint first, output longint last, output longint ended);
  int      n = 0;
  reg_op_t op;
  send_rx(0, frame, GAP0 + rounding, first, last);
  foreach (writes[k]) begin
    foreach (writes[k].data[i]) begin
      op.we   = 1'b1;
      op.addr = writes[k].addr + 12'(i);
      op.data = writes[k].data[i];
      wr_at[first + 300 + 8 * n] = op;
      n++;
    end
  end
  ended = last + 14;
  end_at[ended] = good ? 1 : 2;
  until_cycle(ended + 1);
endtask

// ============================================================================
// Register map and reset values
// ============================================================================
task automatic test_reset_map();
  logic        hit;
  logic [7:0]  data;
  logic [31:0] word;
  logic        word_hit;
  int          wrong_hit = 0, wrong_value = 0, wrong_pdi = 0;
  string       first_wrong = "";

  for (int offset = 0; offset < 256; offset++) begin
    frame_read(12'h900 + 12'(offset), hit, data);
    if (hit !== table_byte(offset)) begin
      wrong_hit++;
      if (first_wrong == "") first_wrong = $sformatf("hit of 0x%03x is %b", 12'h900 + offset, hit);
    end else if (hit && reset_byte(offset) >= 0 && data !== 8'(reset_byte(offset))) begin
      wrong_value++;
      if (first_wrong == "")
        first_wrong = $sformatf("0x%03x reads 0x%02x, reset 0x%02x", 12'h900 + offset, data, reset_byte(offset));
    end
  end
  check("frame_hit_map", wrong_hit == 0, $sformatf("%0d bytes wrong, first %s", wrong_hit, first_wrong));
  check("frame_reset_values", wrong_value == 0, $sformatf("%0d bytes wrong, first %s", wrong_value, first_wrong));

  first_wrong = "";
  for (int offset = 0; offset < 256; offset += 4) begin
    bit want_hit = 1'b0;
    pdi_access(1'b0, 12'h900 + 12'(offset), 4'hF, '0, word, word_hit);
    for (int b = 0; b < 4; b++) want_hit |= table_byte(offset + b);
    if (word_hit !== want_hit) begin
      wrong_pdi++;
      if (first_wrong == "") first_wrong = $sformatf("pdi_hit of 0x%03x is %b", 12'h900 + offset, word_hit);
      continue;
    end
    for (int b = 0; b < 4 && want_hit; b++) begin
      int want = table_byte(offset + b) ? reset_byte(offset + b) : 0;
      if (want >= 0 && word[8*b +: 8] !== 8'(want)) begin
        wrong_pdi++;
        if (first_wrong == "")
          first_wrong = $sformatf("PDI byte 0x%03x reads 0x%02x, expected 0x%02x", 12'h900 + offset + b,
                                  word[8*b +: 8], want);
      end
    end
  end
  check("pdi_hit_map", wrong_pdi == 0, $sformatf("%0d faults, first %s", wrong_pdi, first_wrong));
endtask

// ============================================================================
// Time base
// ============================================================================
task automatic test_time_base();
  longint      window_start = cycle;
  int          off_steps = 0;
  logic [31:0] low, high;
  logic [63:0] want;

  cycles(1000);
  for (longint k = window_start + 1; k < cycle - 1; k++)
    if (time_at(k) - time_at(k - 1) != 10) off_steps++;
  check("time_gains_10", off_steps == 0, $sformatf("%0d cycles without a step of 10", off_steps));
  check("time_from_zero", time_at(window_start) <= 64'(10 * (window_start + 2)),
        $sformatf("system time %0d at cycle %0d after reset", time_at(window_start), window_start));

  // A PDI read of 0x0910 gives the time of its request cycle, 0x0914 holds
  pdi_read(12'h910, low);
  want = time_at(pdi_last_req);
  check_eq("pdi_live_time", 64'(low), 64'(want[31:0]));
  cycles(20);
  pdi_read(12'h914, high);
  check_eq("pdi_time_high_held", 64'(high), 64'(want[63:32]));
endtask

// ============================================================================
// Staging, commit and drop; which side writes
// ============================================================================
task automatic test_commit_and_drop();
  longint      ended;
  logic [63:0] value;
  bit          hit;
  logic [31:0] word;
  logic [7:0]  byte_value;

  frame_write(12'h928, le_bytes(64'h0000_0123, 4), 1'b0, ended);
  frame_read_bytes(12'h928, 4, value, hit);
  check_eq("delay_dropped_on_bad_frame", value, 64'h0);
  frame_write(12'h928, le_bytes(64'h0000_0123, 4), 1'b1, ended);
  frame_read_bytes(12'h928, 4, value, hit);
  check_eq("delay_committed", value, 64'h123);
  pdi_read(12'h928, word);
  check_eq("delay_pdi_read", 64'(word), 64'h123);
  pdi_write(12'h928, 32'h5555_5555);
  pdi_read(12'h928, word);
  check_eq("delay_pdi_write_ignored", 64'(word), 64'h123);
  frame_write(12'h928, le_bytes(64'h0, 4), 1'b1, ended);

  // Read-only bytes for the frame
  frame_write(12'h904, le_bytes(64'h1122_3344, 4), 1'b1, ended);
  pdi_read(12'h904, word);
  check_eq("receive_time_not_writable", 64'(word), 64'h0);
  frame_write(12'h900, le_bytes(64'h5566_7788, 4), 1'b1, ended);
  pdi_read(12'h900, word);
  check_eq("port0_write_data_discarded", 64'(word), 64'h0);
  frame_write(12'h982, le_bytes(64'h0033, 2), 1'b1, ended);
  pdi_read(12'h980, word);
  check_eq("pulse_length_frame_write_ignored", 64'(word[31:16]), 64'h0);
  pdi_write(12'h980, 32'h0007_0000, 4'b1100);
  pdi_read(12'h980, word);
  check_eq("pulse_length_pdi_write", 64'(word[31:16]), 64'h7);

  // Bits that the table does not name
  frame_write(12'h980, le_bytes(64'hFF, 1), 1'b1, ended);
  pdi_byte(12'h980, byte_value);
  check_eq("cyclic_control_bits", 64'(byte_value), 64'h31);
  frame_write(12'h980, le_bytes(64'h00, 1), 1'b1, ended);
  frame_write(12'h981, le_bytes(64'hF8, 1), 1'b1, ended);
  pdi_byte(12'h981, byte_value);
  check_eq("activation_bits", 64'(byte_value), 64'h0);
  frame_write(12'h934, le_bytes(64'hFFFF, 2), 1'b1, ended);
  frame_read_bytes(12'h934, 2, value, hit);
  check_eq("depth_bits", value, 64'h0F0F);

  // Gains read back, then their reset values again
  frame_write(12'h930, le_bytes(64'h1234, 2), 1'b1, ended);
  frame_read_bytes(12'h930, 2, value, hit);
  check_eq("rate_gain_write", value, 64'h1234);
  frame_writes('{rw(12'h930, 64'h29F1, 2), rw(12'h934, 64'h2000_0400, 4)}, 1'b1, ended);
  frame_read_bytes(12'h930, 8, value, hit);
  check_eq("gains_restored", value & 64'hFFFF_FFFF_0000_FFFF, 64'h2000_0400_0000_29F1);
endtask

// ============================================================================
// System time offset
// ============================================================================
task automatic find_jump(longint from, longint to, output longint at, output logic [63:0] step);
  at   = -1;
  step = 0;
  for (longint k = from; k <= to; k++) begin
    if (time_at(k) - time_at(k - 1) != 10) begin
      at   = k;
      step = time_at(k) - time_at(k - 1);
      return;
    end
  end
endtask

task automatic test_offset();
  longint      ended, at;
  logic [63:0] step, value;
  bit          hit;

  // Dropped on a bad frame
  frame_write(12'h920, le_bytes(64'h0000_0100_0000_0000, 8), 1'b0, ended);
  cycles(12);
  find_jump(ended - 2, ended + 10, at, step);
  check("offset_dropped_on_bad_frame", at < 0, $sformatf("time jumped by %0d at cycle %0d", step, at));

  // Eight bytes, effective from commit + 4
  write_offset(64'h0000_0100_0000_0000, ended);
  cycles(12);
  find_jump(ended - 2, ended + 10, at, step);
  check_eq("offset_jump_cycle", 64'(at - ended), 64'(5));
  check_eq("offset_jump_size", step, 64'h0000_0100_0000_000A);
  frame_read_bytes(12'h920, 8, value, hit);
  check_eq("offset_reads_back", value, offset_ref);

  // One byte alone
  frame_write(12'h921, le_bytes(64'h10, 1), 1'b1, ended);
  step_exempt.push_back(ended);
  cycles(12);
  find_jump(ended - 2, ended + 10, at, step);
  check_eq("offset_one_byte", step, 64'h0000_0000_0000_100A);
  offset_ref[15:8] = 8'h10;
endtask

// ============================================================================
// Receive times at the ports
// ============================================================================
task automatic test_receive_times();
  longint      first, last;
  logic [31:0] value;
  logic [7:0]  rounding;
  int          wrong = 0;
  string       detail = "";

  for (int p = 0; p < NUM_PORTS; p++) begin
    for (int r = 0; r < 4; r++) begin
      logic [63:0] want;
      send_rx(p, bwr_0900(), GAP0 + r, first, last);
      wait_frame(last);
      want = rx_expected(first, r);
      read_rx_port(p, value, rounding);
      if (value !== want[31:0] || rounding !== 8'(10 * r)) begin
        wrong++;
        if (detail == "")
          detail = $sformatf("port %0d rounding %0d: 0x%08x and %0d ns, expected 0x%08x and %0d ns", p,
                             10 * r, value, rounding, want[31:0], 10 * r);
      end
    end
  end
  check("receive_time_each_port_rounding", wrong == 0, $sformatf("%0d of 16 wrong, first %s", wrong, detail));

  // rx_sof_early adds 5 ns to the reported wait and leaves the time alone
  wrong  = 0;
  detail = "";
  for (int p = 0; p < NUM_PORTS; p++) begin
    for (int r = 0; r < 4; r += 3) begin
      logic [63:0] want;
      send_rx(p, bwr_0900(), GAP0 + r, first, last, 1'b1, -1, 1'b1);
      wait_frame(last);
      want = rx_expected(first, r);
      read_rx_port(p, value, rounding);
      if (value !== want[31:0] || rounding !== 8'(10 * r + 5)) begin
        wrong++;
        if (detail == "")
          detail = $sformatf("port %0d rounding %0d: 0x%08x and %0d ns, expected 0x%08x and %0d ns", p,
                             10 * r, value, rounding, want[31:0], 10 * r + 5);
      end
    end
  end
  check("receive_wait_half_cycle", wrong == 0, $sformatf("%0d of 8 wrong, first %s", wrong, detail));

  // The value changes after the end marker, not before
  begin
    logic [31:0] earlier;
    logic [63:0] want;
    send_rx(2, bwr_0900(), GAP0 + 1, first, last);
    until_cycle(last - 6);
    pdi_read(12'h908, earlier);
    want = rx_expected(first, 1);
    check("receive_time_waits_for_end", earlier !== want[31:0], "value set before the end marker");
    wait_frame(last);
  end
endtask

// ============================================================================
// Which frames set a receive time
// ============================================================================
task automatic expect_kept(string name, int p, bytes_t frame, int gap = GAP0 + 1, bit with_sof = 1'b1,
                           int cut_nibble = -1, int bad_offset = -1000, bit keep = 1'b1);
  longint      first, last, ref_first, ref_last;
  logic [31:0] earlier, later;
  logic [7:0]  rounding;
  logic [63:0] want;

  // A known value first
  send_rx(p, bwr_0900(), GAP0 + 3, ref_first, ref_last);
  wait_frame(ref_last);
  read_rx_port(p, earlier, rounding);
  want = rx_expected(ref_first, 3);
  if (earlier !== want[31:0] || rounding !== 8'd30) begin
    check(name, 1'b0, $sformatf("reference frame not stamped (0x%08x, expected 0x%08x)", earlier, want[31:0]));
    return;
  end

  send_rx(p, frame, gap, first, last, with_sof, cut_nibble);
  if (bad_offset > -1000) bad_at[p][first + bad_offset] = 1'b1;
  wait_frame(last);
  read_rx_port(p, later, rounding);
  want = rx_expected(first, gap - GAP0);
  if (keep)
    check(name, later === want[31:0] && rounding === 8'(10 * (gap - GAP0)),
          $sformatf("0x%08x and %0d ns, expected 0x%08x and %0d ns", later, rounding, want[31:0], 10 * (gap - GAP0)));
  else
    check(name, later === earlier && rounding === 8'd30,
          $sformatf("0x%08x and %0d ns, expected the old 0x%08x and 30 ns", later, rounding, earlier));
endtask

task automatic test_receive_rules();
  datagram_t list [$];
  bytes_t    frame;

  // Kept
  expect_kept("mark_fpwr_own_station", 1, plain_frame(CMD_FPWR, STATION, 16'h0900, 4));
  list = '{dgram(CMD_FPRD, STATION, 16'h1000, 6), dgram(CMD_BWR, 16'h0003, 16'h0900, 8)};
  expect_kept("mark_second_datagram", 3, ecat_frame(list));
  list = '{dgram(CMD_BWR, 16'h0000, 16'h0900, 2)};
  expect_kept("mark_vlan", 2, ecat_frame(list, 1'b1));
  expect_kept("mark_one_byte", 0, plain_frame(CMD_BWR, 16'h0000, 16'h0900, 1));
  expect_kept("error_before_sof_ignored", 1, bwr_0900(), GAP0 + 2, 1'b1, -1, -9);
  station_addr = 16'h2002;
  expect_kept("mark_new_station", 1, plain_frame(CMD_FPWR, 16'h2002, 16'h0900, 4));
  station_addr = STATION;

  // Not kept
  expect_kept("skip_fpwr_other_station", 1, plain_frame(CMD_FPWR, STATION + 1, 16'h0900, 4), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_apwr", 1, plain_frame(CMD_APWR, 16'h0000, 16'h0900, 4), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_brd", 1, plain_frame(CMD_BRD, 16'h0000, 16'h0900, 4), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_armw", 1, plain_frame(CMD_ARMW, 16'h0000, 16'h0900, 4), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_other_ado", 1, plain_frame(CMD_BWR, 16'h0000, 16'h0910, 4), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_length_zero", 1, plain_frame(CMD_BWR, 16'h0000, 16'h0900, 0), GAP0 + 1, 1, -1, -1000, 0);
  list = '{dgram(CMD_BWR, 16'h0000, 16'h0900, 4)};
  expect_kept("skip_ether_type", 1, ecat_frame(list, 1'b0, 16'h88A5), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_header_type", 1, ecat_frame(list, 1'b0, ETHERTYPE_ECAT, 4), GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_vlan_inner_type", 1, ecat_frame(list, 1'b1, 16'h0800), GAP0 + 1, 1, -1, -1000, 0);
  frame = ecat_frame('{dgram(CMD_FPRD, STATION, 16'h1000, 6), dgram(CMD_BWR, 16'h0000, 16'h0900, 4)});
  frame[23][7] = 1'b0;    // M bit of the first datagram
  expect_kept("skip_after_last_datagram", 1, frame, GAP0 + 1, 1, -1, -1000, 0);
  expect_kept("skip_error_pulse", 1, bwr_0900(), GAP0 + 1, 1, -1, 200, 0);
  expect_kept("skip_cut", 1, bwr_0900(), GAP0 + 1, 1, 90, -1000, 0);
  expect_kept("skip_rounding_below", 1, bwr_0900(), GAP0 - 1, 1, -1, -1000, 0);
  expect_kept("skip_rounding_above", 1, bwr_0900(), GAP0 + 4, 1, -1, -1000, 0);
  expect_kept("skip_without_sof", 1, bwr_0900(), GAP0 + 1, 0, -1, -1000, 0);
endtask

// ============================================================================
// Each port keeps its own marked frame (R1)
// ============================================================================
task automatic test_receive_order();
  longint      first [4], last [4], other_first, other_last, late_first, late_last, bad_first, bad_last;
  logic [31:0] value;
  logic [7:0]  rounding;
  logic [63:0] want;

  // Port 0 takes the marked frame. Port 3 receives it while port 0 is still
  // in it, port 1 long after with unrelated frames on both sides, and port 2
  // gets it followed by a marked frame that ends with an error.
  send_rx(0, bwr_0900(), GAP0 + 2, first[0], last[0]);
  cycles(200);
  send_rx(3, bwr_0900(), GAP0, first[3], last[3]);
  send_rx(1, plain_frame(CMD_FPRD, STATION, 16'h1000, 40), GAP0 + 1, other_first, other_last);
  until_cycle(other_last + 30);
  send_rx(1, bwr_0900(), GAP0 + 3, first[1], last[1]);
  until_cycle(last[1] + 30);
  send_rx(1, plain_frame(CMD_LRW, 16'h0000, 16'h0000, 20), GAP0, late_first, late_last);
  send_rx(2, bwr_0900(), GAP0 + 1, first[2], last[2]);
  until_cycle(last[2] + 30);
  send_rx(2, bwr_0900(), GAP0, bad_first, bad_last);
  bad_at[2][bad_last - 3] = 1'b1;
  wait_frame(late_last > bad_last ? late_last : bad_last);

  for (int p = 0; p < NUM_PORTS; p++) begin
    int r = p == 0 ? 2 : p == 1 ? 3 : p == 2 ? 1 : 0;
    want = rx_expected(first[p], r);
    read_rx_port(p, value, rounding);
    check($sformatf("own_marked_frame_port%0d", p), value === want[31:0] && rounding === 8'(10 * r),
          $sformatf("0x%08x and %0d ns, expected 0x%08x and %0d ns", value, rounding, want[31:0], 10 * r));
  end
endtask

// ============================================================================
// Processing unit receive time and the read of 0x0910
// ============================================================================
task automatic test_epu_time();
  longint      first, last, ended;
  logic [63:0] value, want, earlier;
  logic [31:0] port0;
  bit          hit;
  reg_write_t  none [$];

  epu_frame(bwr_0900(), 2, none, 1'b1, first, last, ended);
  want = rx_expected(first, 2);
  pdi_read64(12'h918, value);
  check_eq("epu_receive_time", value, want);
  pdi_read(12'h900, port0);
  check_eq("epu_equals_port0", 64'(port0), 64'(value[31:0]));

  // Dropped on a bad frame end, not set by an unmarked frame
  earlier = value;
  epu_frame(bwr_0900(), 1, none, 1'b0, first, last, ended);
  pdi_read64(12'h918, value);
  check_eq("epu_time_dropped_bad_end", value, earlier);
  epu_frame(plain_frame(CMD_FPRD, STATION, 16'h0900, 4), 1, none, 1'b1, first, last, ended);
  pdi_read64(12'h918, value);
  check_eq("epu_time_unmarked", value, earlier);

  // A frame-side read of 0x0910 gives S of the frame that reads
  begin
    longint f, l;
    send_rx(0, plain_frame(CMD_FRMW, STATION, 16'h0910, 8), GAP0 + 3, f, l);
    until_cycle(f + 250);
    frame_read_bytes(12'h910, 8, value, hit);
    want = rx_expected(f, 3) + offset_ref;
    check_eq("frame_read_0910_is_s", value, want);
    check("frame_read_0910_hit", hit, "reg_rd_hit low");
    end_at[l + 14] = 1;
    until_cycle(l + 16);
  end
endtask

// ============================================================================
// Compares through 0x0910 (S2)
// ============================================================================
// Sign and magnitude of 0x092C for a difference d
function automatic logic [31:0] difference_word(longint d);
  longint magnitude = d < 0 ? -d : d;
  if (magnitude > 64'h7FFF_FFFF) magnitude = 64'h7FFF_FFFF;
  return {d > 0, 31'(magnitude)};
endfunction

// Compare through the processing unit. low_bytes and high_bytes select the
// bytes written; the value written is S - delay - d_target, so that the
// difference is d_target when the compare covers the bytes that differ.
task automatic compare_frame(longint d_target, int byte_count, bit good, logic [63:0] extra,
                             output longint ended, output logic [63:0] s_value);
  longint      first, last;
  logic [63:0] written;
  reg_write_t  writes [$];
  int          rounding = 1;

  // S is known only once the first strobe is placed, so the write values
  // are patched into the schedule after it.
  send_rx(0, plain_frame(CMD_FPWR, STATION, 16'h0910, byte_count), GAP0 + rounding, first, last);
  until_cycle(first + 2);
  s_value = rx_expected(first, rounding) + offset_ref;
  written = s_value - 64'(10 * rounding) - 64'(delay_ref) - 64'(d_target) + extra;
  for (int i = 0; i < byte_count; i++) begin
    reg_op_t op;
    op.we   = 1'b1;
    op.addr = 12'h910 + 12'(i);
    op.data = written[8*i +: 8];
    wr_at[first + 300 + 8 * i] = op;
  end
  ended = last + 14;
  end_at[ended] = good ? 1 : 2;
  until_cycle(ended + 1);
endtask

task automatic clear_loop();
  longint ended;
  write_offset(offset_ref, ended);
  cycles(12);
endtask

task automatic test_compare_width();
  longint      ended;
  logic [63:0] s_value;
  logic [31:0] word, early;

  frame_write(12'h928, le_bytes(64'd250, 4), 1'b1, ended);
  delay_ref = 250;
  clear_loop();

  // Four bytes, positive, with the timing of 0x092C
  fork
    compare_frame(100, 4, 1'b1, 64'h0, ended, s_value);
  join_none
  wait (end_at.size() != 0);
  begin
    longint e;
    foreach (end_at[k]) e = k;
    until_cycle(e);
    pdi_read(12'h92C, early);       // acts in cycle e + 1 (commit cycle)
    until_cycle(e + 2);
    pdi_read(12'h92C, word);        // acts in cycle e + 3
  end
  check_eq("compare_result_not_before_c3", 64'(early), 64'h0);
  check_eq("compare4_positive", 64'(word), 64'(difference_word(100)));
  clear_loop();
  pdi_read(12'h92C, word);
  check_eq("offset_clears_difference", 64'(word), 64'h0);

  // Four bytes, negative; the upper half of the value written does not count
  compare_frame(-300, 4, 1'b1, 64'h0000_0005_0000_0000, ended, s_value);
  cycles(4);
  pdi_read(12'h92C, word);
  check_eq("compare4_negative", 64'(word), 64'(difference_word(-300)));
  clear_loop();

  // Eight bytes, small difference, and a difference of 2^32 saturating
  compare_frame(100, 8, 1'b1, 64'h0, ended, s_value);
  cycles(4);
  pdi_read(12'h92C, word);
  check_eq("compare8_positive", 64'(word), 64'(difference_word(100)));
  clear_loop();
  compare_frame(0, 8, 1'b1, 64'h0000_0001_0000_0000, ended, s_value);
  cycles(4);
  pdi_read(12'h92C, word);
  check_eq("compare8_saturates", 64'(word), 64'h7FFF_FFFF);
  clear_loop();
  pdi_read(12'h930, word);
  check_eq("offset_clears_rate", 64'(word[31:16]), 64'h0);

  // A bad frame leaves the result
  compare_frame(-40, 4, 1'b0, 64'h0, ended, s_value);
  cycles(4);
  pdi_read(12'h92C, word);
  check_eq("compare_dropped_bad_frame", 64'(word), 64'h0);
  clear_loop();

  frame_write(12'h928, le_bytes(64'd0, 4), 1'b1, ended);
  delay_ref = 0;
endtask

// ============================================================================
// Drift loop steps
// ============================================================================
// D = +-65536 gives P = 8192 ns and F = 43,978,752 (2^-32 ns per cycle) at
// the reset gains, so 0x0932 reads exactly 0x29F1.
task automatic loop_window(string name, longint d, int length);
  longint      ended;
  logic [63:0] s_value;
  logic [31:0] word;
  longint      window_start, total, want, rate_steps;
  int          wrong_steps = 0;

  compare_frame(d, 4, 1'b1, 64'h0, ended, s_value);
  window_start = ended + 10;
  cycles(10);
  pdi_read(12'h92C, word);
  check_eq({name, "_difference"}, 64'(word), 64'(difference_word(d)));
  pdi_read(12'h930, word);
  check_eq({name, "_rate_register"}, 64'(word[31:16]), d > 0 ? 64'h29F1 : 64'hD60F);
  until_cycle(window_start + length + 2);

  for (longint k = window_start + 1; k <= window_start + length; k++) begin
    logic [63:0] step = time_at(k) - time_at(k - 1);
    if (d > 0 ? (step != 9 && step != 10) : (step != 11 && step != 10)) wrong_steps++;
  end
  total      = longint'(time_at(window_start + length) - time_at(window_start));
  rate_steps = (longint'(length) * 43978752) >>> 32;
  want       = 10 * longint'(length) + (d > 0 ? -(8192 + rate_steps) : (8192 + rate_steps));
  check({name, "_step_direction"}, wrong_steps == 0, $sformatf("%0d steps against the sign", wrong_steps));
  check({name, "_total"}, total >= want - 2 && total <= want + 2,
        $sformatf("time gained %0d ns over %0d cycles, expected %0d +- 2", total, length, want));
endtask

task automatic test_loop_steps();
  longint      ended, stop_start;
  logic [63:0] s_value;
  logic [31:0] word;
  int          wrong = 0;

  clear_loop();
  loop_window("loop_ahead", 65536, 30000);
  clear_loop();
  loop_window("loop_behind", -65536, 30000);
  clear_loop();

  // The offset write stops the loop while the phase is still being paid
  compare_frame(65536, 4, 1'b1, 64'h0, ended, s_value);
  cycles(3000);
  write_offset(offset_ref, ended);
  stop_start = ended + 10;
  until_cycle(stop_start + 3002);
  for (longint k = stop_start + 1; k <= stop_start + 3000; k++) if (time_at(k) - time_at(k - 1) != 10) wrong++;
  check("offset_stops_loop", wrong == 0, $sformatf("%0d cycles without a step of 10", wrong));
  pdi_read(12'h930, word);
  check_eq("offset_clears_rate_register", 64'(word[31:16]), 64'h0);
endtask

// ============================================================================
// SYNC
// ============================================================================
// First cycle in [from, to] whose time is at or past 'at', -1 if none
function automatic longint first_at_or_past(logic [63:0] at, longint from, longint to);
  for (longint k = from; k <= to; k++) if (time_at(k) >= at) return k;
  return -1;
endfunction

function automatic int count_pulses(bit which, longint from, longint to);
  int n = 0;
  for (longint k = from; k <= to; k++) n += which ? log_of[k].s1_pulse : log_of[k].s0_pulse;
  return n;
endfunction

// Pulse and pin of one start at cycle k with a pulse length of 'length'
function automatic bit start_ok(bit which, longint k, int length, output string why);
  for (int i = 0; i < length; i++) begin
    if ((which ? log_of[k + i].s1_pin : log_of[k + i].s0_pin) !== 1'b1) begin
      why = $sformatf("pin low %0d cycles after the start at %0d", i, k);
      return 0;
    end
  end
  if ((which ? log_of[k + length].s1_pin : log_of[k + length].s0_pin) !== 1'b0) begin
    why = $sformatf("pin still high %0d cycles after the start at %0d", length, k);
    return 0;
  end
  if ((which ? log_of[k].s1_pulse : log_of[k].s0_pulse) !== 1'b1) begin
    why = $sformatf("no pulse in the start cycle %0d", k);
    return 0;
  end
  why = "";
  return 1;
endfunction

task automatic sync_setup(logic [63:0] start_time, logic [31:0] cycle0, logic [31:0] cycle1,
                          logic [7:0] activation, output longint ended);
  frame_writes('{rw(12'h990, start_time, 8), rw(12'h9A0, 64'(cycle0), 4), rw(12'h9A4, 64'(cycle1), 4),
                 rw(12'h981, 64'(activation), 1)}, 1'b1, ended);
endtask

task automatic sync_stop();
  longint ended;
  frame_write(12'h981, le_bytes(64'h0, 1), 1'b1, ended);
  cycles(4);
endtask

task automatic test_sync_cyclic();
  longint      ended, k0, k1, from;
  logic [63:0] t0, value;
  logic [31:0] word;
  string       why;
  int          wrong0 = 0, wrong1 = 0;
  string       detail0 = "", detail1 = "";

  pdi_write(12'h980, 32'h0005_0000, 4'b1100);
  t0 = time_at(cycle - 1) + 64'd6005;
  from = cycle;
  sync_setup(t0, 2000, 700, 8'h07, ended);
  until_cycle(from + 600 + 5 * 200 + 100);

  for (int n = 0; n < 5; n++) begin
    k0 = first_at_or_past(t0 + 64'(2000 * n), from, cycle - 2);
    k1 = first_at_or_past(t0 + 64'(2000 * n + 700), from, cycle - 2);
    if (k0 < 0 || !start_ok(0, k0, 5, why)) begin
      wrong0++;
      if (detail0 == "") detail0 = k0 < 0 ? "time never reached" : why;
    end
    if (k1 < 0 || !start_ok(1, k1, 5, why)) begin
      wrong1++;
      if (detail1 == "") detail1 = k1 < 0 ? "time never reached" : why;
    end
  end
  check("sync0_cyclic_starts", wrong0 == 0, $sformatf("%0d of 5 wrong, first: %s", wrong0, detail0));
  check("sync1_after_sync0", wrong1 == 0, $sformatf("%0d of 5 wrong, first: %s", wrong1, detail1));
  k0 = first_at_or_past(t0 + 64'(2000 * 4), from, cycle - 2);
  check_eq("sync0_pulse_count", 64'(count_pulses(0, from, k0)), 64'd5);
  check_eq("sync1_pulse_count", 64'(count_pulses(1, from, k0 + 80)), 64'd5);
  check("sync0_active", log_of[cycle - 2].s0_active === 1'b1, "sync0_active low while running");

  // Next start times, read between starts
  k0 = first_at_or_past(t0 + 64'(2000 * 4), from, cycle - 2);
  until_cycle(k0 + 100);
  pdi_read64(12'h990, value);
  begin
    int done = count_pulses(0, from, pdi_last_req - 2);
    check_eq("next_sync0_time", value, t0 + 64'(2000 * done));
    pdi_read64(12'h998, value);
    check_eq("next_sync1_time", value, t0 + 64'(2000 * (done - 1) + 700));
  end

  // Status and its clear by the PDI read of 0x098C
  check("sync_events_set", log_of[cycle - 2].s0_event === 1'b1 && log_of[cycle - 2].s1_event === 1'b1,
        "SYNC0 or SYNC1 event low after starts");
  sync_stop();
  pdi_read(12'h98C, word);
  check_eq("sync_status_bits", 64'(word[31:16]), 64'h0101);
  cycles(3);
  pdi_read(12'h98C, word);
  check_eq("sync_status_cleared", 64'(word[31:16]), 64'h0000);
  check("sync_events_cleared", log_of[cycle - 1].s0_event === 1'b0 && log_of[cycle - 1].s1_event === 1'b0,
        "event still high after the status read");
  check("sync0_inactive", log_of[cycle - 1].s0_active === 1'b0, "sync0_active high after stop");
  from = cycle;
  cycles(600);
  check_eq("sync_stopped", 64'(count_pulses(0, from, cycle - 2) + count_pulses(1, from, cycle - 2)), 64'd0);
endtask

task automatic test_sync_modes();
  longint      ended, k0, from;
  logic [63:0] t0;
  logic [31:0] word;
  string       why;

  // Single shot, then again after a new start time
  t0 = time_at(cycle - 1) + 64'd6003;
  from = cycle;
  sync_setup(t0, 0, 0, 8'h07, ended);
  until_cycle(from + 2000);
  k0 = first_at_or_past(t0, from, cycle - 2);
  check("single_shot_start", k0 > 0 && start_ok(0, k0, 5, why), why);
  check_eq("single_shot_count", 64'(count_pulses(0, from, cycle - 2)), 64'd1);
  check("sync1_cycle_zero_same_cycle", k0 > 0 && log_of[k0].s1_pulse === 1'b1, "SYNC1 not in the SYNC0 start cycle");
  t0 = time_at(cycle - 1) + 64'd3000;
  from = cycle;
  frame_write(12'h990, le_bytes(t0, 8), 1'b1, ended);
  until_cycle(from + 800);
  k0 = first_at_or_past(t0, from, cycle - 2);
  check("single_shot_rearmed", k0 > 0 && start_ok(0, k0, 5, why) && count_pulses(0, from, cycle - 2) == 1, why);
  sync_stop();

  // SYNC1 cycle time at or above the SYNC0 cycle time gives no SYNC1
  t0 = time_at(cycle - 1) + 64'd6000;
  from = cycle;
  sync_setup(t0, 1000, 1000, 8'h07, ended);
  until_cycle(from + 1500);
  check_eq("sync1_replaced", 64'(count_pulses(1, from, cycle - 2)), 64'd0);
  check("sync0_still_runs", count_pulses(0, from, cycle - 2) >= 8, "too few SYNC0 starts");
  sync_stop();
  pdi_read(12'h98C, word);

  // SYNC1 disabled keeps its pin low and its status clear
  t0 = time_at(cycle - 1) + 64'd6000;
  from = cycle;
  sync_setup(t0, 1000, 300, 8'h03, ended);
  until_cycle(from + 1500);
  begin
    int pin_high = 0;
    for (longint k = from; k < cycle - 1; k++) pin_high += log_of[k].s1_pin;
    check_eq("sync1_disabled_pin", 64'(pin_high + count_pulses(1, from, cycle - 2)), 64'd0);
  end
  pdi_read(12'h98C, word);
  check_eq("sync1_disabled_status", 64'(word[31:16]), 64'h0001);
  sync_stop();

  // Acknowledged mode
  pdi_write(12'h980, 32'h0000_0000, 4'b1100);
  t0 = time_at(cycle - 1) + 64'd6000;
  from = cycle;
  sync_setup(t0, 0, 0, 8'h03, ended);
  until_cycle(from + 1500);
  k0 = first_at_or_past(t0, from, cycle - 2);
  check("ack_mode_pin_held", k0 > 0 && log_of[k0].s0_pin === 1'b1 && log_of[cycle - 2].s0_pin === 1'b1,
        "pin not held high");
  pdi_read(12'h98C, word);
  cycles(3);
  check("ack_mode_pin_falls", log_of[pdi_last_req].s0_pin === 1'b1 && log_of[pdi_last_req + 1].s0_pin === 1'b0,
        $sformatf("pin %b in the read cycle and %b after it", log_of[pdi_last_req].s0_pin,
                  log_of[pdi_last_req + 1].s0_pin));
  sync_stop();

  // A start inside the pulse restarts the count
  pdi_write(12'h980, 32'h001E_0000, 4'b1100);
  t0 = time_at(cycle - 1) + 64'd6000;
  from = cycle;
  sync_setup(t0, 200, 0, 8'h03, ended);
  until_cycle(from + 1400);
  k0 = first_at_or_past(t0, from, cycle - 2);
  sync_stop();
  begin
    longint stop_cycle = cycle;
    int     low = 0;
    cycles(60);
    for (longint k = k0; k < stop_cycle - 40; k++) low += !log_of[k].s0_pin;
    check_eq("pulse_retriggered", 64'(low), 64'd0);
  end
  pdi_write(12'h980, 32'h0005_0000, 4'b1100);
  pdi_read(12'h98C, word);
endtask

// Register owner bits of 0x0980
task automatic test_sync_owner();
  longint      ended, k0, from;
  logic [63:0] t0, value;
  logic [7:0]  byte_value;
  string       why;

  frame_write(12'h9A0, le_bytes(64'h0, 4), 1'b1, ended);
  frame_write(12'h980, le_bytes(64'h31, 1), 1'b1, ended);
  frame_write(12'h9A0, le_bytes(64'h1234, 4), 1'b1, ended);
  pdi_read64(12'h9A0, value);
  check_eq("pdi_owner_frame_write_ignored", value[31:0], 64'h0);
  t0 = time_at(cycle - 1) + 64'd3000;
  from = cycle;
  pdi_write(12'h990, t0[31:0]);
  pdi_write(12'h994, t0[63:32]);
  pdi_write(12'h980, 32'h0000_0300, 4'b0010);
  until_cycle(from + 600);
  k0 = first_at_or_past(t0, from, cycle - 2);
  check("pdi_owner_sync_start", k0 > 0 && start_ok(0, k0, 5, why) && count_pulses(0, from, cycle - 2) == 1, why);
  pdi_write(12'h980, 32'h0000_0000, 4'b0010);
  pdi_write(12'h9A8, 32'h0000_0303, 4'b0011);
  pdi_byte(12'h9A8, byte_value);
  check_eq("pdi_owner_latch_control", 64'(byte_value), 64'h03);
  frame_write(12'h9A8, le_bytes(64'h0000, 2), 1'b1, ended);
  pdi_byte(12'h9A9, byte_value);
  check_eq("pdi_owner_latch_frame_ignored", 64'(byte_value), 64'h03);
  pdi_write(12'h9A8, 32'h0000_0000, 4'b0011);
  frame_write(12'h980, le_bytes(64'h00, 1), 1'b1, ended);
  pdi_write(12'h9A8, 32'h0000_0303, 4'b0011);
  pdi_byte(12'h9A8, byte_value);
  check_eq("frame_owner_latch_pdi_ignored", 64'(byte_value), 64'h00);
  pdi_read(12'h98C, value[31:0]);
endtask

// ============================================================================
// LATCH
// ============================================================================
// The pin moves at the falling edge of cycle 'at'
task automatic latch_edge(int which, bit level, output longint at);
  @(negedge clk_core);
  at = cycle;
  if (which == 0) latch0_pin = level;
  else            latch1_pin = level;
  cycles(LATCH_CYCLES + 4);
endtask

task automatic test_latch();
  longint      ended, rise, fall, again, ignored, rearm;
  logic [63:0] value;
  logic [31:0] word;
  logic [7:0]  status;
  logic        hit;
  logic [7:0]  data;

  // Continuous on latch0
  frame_write(12'h9A8, le_bytes(64'h0000, 2), 1'b1, ended);
  latch_edge(0, 1'b1, rise);
  cycles(10);
  latch_edge(0, 1'b0, fall);
  latch_edge(0, 1'b1, again);
  pdi_read64(12'h9B0, value);
  check_eq("latch0_positive_continuous", value, time_at(again));
  pdi_read64(12'h9B8, value);
  check_eq("latch0_negative_continuous", value, time_at(fall));
  pdi_byte(12'h9AE, status);
  check_eq("latch0_status_continuous", 64'(status), 64'h04);
  check("latch_event_continuous", log_of[cycle - 1].l_event === 1'b0, "latch event set in continuous mode");

  // Single event on latch1 for both edges
  frame_write(12'h9A9, le_bytes(64'h03, 1), 1'b1, ended);
  latch_edge(1, 1'b1, rise);
  latch_edge(1, 1'b0, fall);
  latch_edge(1, 1'b1, ignored);
  latch_edge(1, 1'b0, ignored);
  pdi_byte(12'h9AF, status);
  check_eq("latch1_status_single", 64'(status), 64'h03);
  check("latch_event_single", log_of[cycle - 1].l_event === 1'b1, "latch event low with a stored edge");
  pdi_read64(12'h9C0, value);
  check_eq("latch1_positive_single", value, time_at(rise));
  pdi_read64(12'h9C8, value);
  check_eq("latch1_negative_single", value, time_at(fall));

  // The PDI reads of 0x09C0 and 0x09C8 above re-armed both edges
  latch_edge(1, 1'b1, rearm);
  pdi_read64(12'h9C0, value);
  check_eq("latch1_pdi_rearm", value, time_at(rearm));

  // A frame read re-arms at the commit of its frame and never at a bad end.
  // The negative edge is armed here by the PDI read of 0x09C8 above.
  begin
    longint f1, f2, f3, f4;
    logic [63:0] stored;
    bit          all_hit;
    reg_op_t     op;
    latch_edge(1, 1'b0, f1);
    latch_edge(1, 1'b1, ignored);
    op.we   = 1'b0;
    op.addr = 12'h9C8;
    op.data = '0;
    rd_at[cycle + 2] = op;
    cycles(10);
    latch_edge(1, 1'b0, f2);
    end_at[cycle + 2] = 2;
    cycles(4);
    latch_edge(1, 1'b1, ignored);
    latch_edge(1, 1'b0, f3);
    frame_read_bytes(12'h9C8, 8, stored, all_hit);
    check_eq("latch1_frame_read_waits_commit", stored, time_at(f1));
    end_at[cycle + 2] = 1;
    cycles(4);
    latch_edge(1, 1'b1, ignored);
    latch_edge(1, 1'b0, f4);
    frame_read_bytes(12'h9C8, 8, stored, all_hit);
    check_eq("latch1_frame_rearm_at_commit", stored, time_at(f4));
    end_at[cycle + 2] = 2;
    cycles(4);
  end

  // Back to continuous clears the status bits
  frame_write(12'h9A9, le_bytes(64'h00, 1), 1'b1, ended);
  pdi_byte(12'h9AF, status);
  check_eq("latch1_continuous_clears_status", 64'(status & 8'h03), 64'h0);
  check("latch_event_cleared", log_of[cycle - 1].l_event === 1'b0, "latch event still set");
  latch0_pin = 1'b0;
  latch1_pin = 1'b0;
  cycles(6);
endtask

// ============================================================================
// 2^32 ns wrap of system time (R6)
// ============================================================================
// The offset is chosen so that system time passes 0x2_0000_0000 between
// cycle wrap - 1 (low half 0xFFFFFFFB) and cycle wrap (low half 5).
task automatic plan_wrap(output longint wrap);
  longint      commit = cycle + 1 + 8 * 8 + 4;
  logic [63:0] local_now = time_at(cycle - 1) - offset_ref + 64'd10;
  logic [63:0] local_wrap;
  longint      ended;
  wrap       = commit + 800;
  local_wrap = local_now + 64'(10 * (wrap - cycle));
  write_offset(64'h2_0000_0005 - local_wrap, ended);
  if (ended != commit) check("wrap_plan", 1'b0, "offset commit not where planned");
endtask

task automatic test_wrap();
  longint      wrap, ended, at, k0, request;
  logic [63:0] value;
  logic [31:0] low, high;
  int          latch_wrong = 0, sync_wrong = 0, read_wrong = 0, time_wrong = 0;
  string       latch_detail = "", sync_detail = "", read_detail = "";

  frame_write(12'h9A8, le_bytes(64'h0000, 2), 1'b1, ended);
  for (int k = -5; k <= 5; k++) begin
    plan_wrap(wrap);
    latch1_pin = 1'b1;

    // SYNC0 single shot due in cycle wrap + k
    frame_writes('{rw(12'h990, 64'h2_0000_0005 + 64'(10 * k) - 64'd3, 8), rw(12'h9A0, 64'h0, 4),
                   rw(12'h981, 64'h03, 1)}, 1'b1, ended);

    // Latch edges in cycle wrap + k, PDI time read in wrap + k + 1
    until_cycle(wrap + k - 3);
    @(negedge clk_core);
    while (cycle < wrap + k) @(negedge clk_core);
    latch0_pin = 1'b1;
    latch1_pin = 1'b0;
    at = cycle;
    pdi_read(12'h910, low);
    request = pdi_last_req;
    pdi_read(12'h914, high);
    if ({high, low} !== time_at(request)) begin
      read_wrong++;
      if (read_detail == "")
        read_detail = $sformatf("k=%0d: 0x%08x_%08x, expected 0x%0h", k, high, low, time_at(request));
    end
    cycles(10);

    pdi_read64(12'h9B0, value);
    if (value !== time_at(at)) begin
      latch_wrong++;
      if (latch_detail == "")
        latch_detail = $sformatf("k=%0d: LATCH0 0x%0h, expected 0x%0h", k, value, time_at(at));
    end
    pdi_read64(12'h9C8, value);
    if (value !== time_at(at)) begin
      latch_wrong++;
      if (latch_detail == "")
        latch_detail = $sformatf("k=%0d: LATCH1 0x%0h, expected 0x%0h", k, value, time_at(at));
    end
    k0 = first_at_or_past(64'h2_0000_0005 + 64'(10 * k) - 64'd3, wrap - 40, cycle - 2);
    if (k0 != wrap + k || log_of[k0].s0_pulse !== 1'b1 || count_pulses(0, wrap - 40, cycle - 2) != 1) begin
      sync_wrong++;
      if (sync_detail == "")
        sync_detail = $sformatf("k=%0d: start due in cycle %0d, %0d pulses", k, k0,
                                count_pulses(0, wrap - 40, cycle - 2));
    end
    if (time_at(wrap - 1) != 64'h1_FFFF_FFFB || time_at(wrap) != 64'h2_0000_0005) time_wrong++;
    latch0_pin = 1'b0;
    cycles(8);
  end
  check("wrap_time_placed", time_wrong == 0, $sformatf("%0d runs missed the planned wrap", time_wrong));
  check("wrap_latch_every_cycle", latch_wrong == 0, $sformatf("%0d wrong, first %s", latch_wrong, latch_detail));
  check("wrap_sync_every_cycle", sync_wrong == 0, $sformatf("%0d wrong, first %s", sync_wrong, sync_detail));
  check("wrap_pdi_time_read", read_wrong == 0, $sformatf("%0d wrong, first %s", read_wrong, read_detail));
  sync_stop();

  // Compares whose S lies on either side of the wrap, four bytes modulo
  // 2^32 and eight bytes in full
  begin
    logic [63:0] s_value;
    int          wrong = 0;
    string       detail = "";
    for (int k = -2; k <= 2; k++) begin
      for (int width = 4; width <= 8; width += 4) begin
        longint d = width == 4 ? 21 : -37;
        plan_wrap(wrap);
        until_cycle(wrap + k + 1);
        compare_frame(d, width, 1'b1, 64'h0, ended, s_value);
        cycles(4);
        pdi_read(12'h92C, low);
        if (low !== difference_word(d) || s_value < 64'h1_FFFF_FFE0 || s_value > 64'h2_0000_0020) begin
          wrong++;
          if (detail == "")
            detail = $sformatf("k=%0d, %0d bytes, S 0x%0h: 0x%08x, expected 0x%08x", k, width, s_value, low,
                               difference_word(d));
        end
        clear_loop();
      end
    end
    check("wrap_compare", wrong == 0, $sformatf("%0d of 10 wrong, first %s", wrong, detail));
  end
endtask

// ============================================================================
// A pin high through reset is not stamped
// ============================================================================
task automatic test_reset_pin();
  logic [63:0] value;
  latch1_pin = 1'b1;
  cycles(4);
  rst_core_n = 1'b0;
  step_watch = 1'b0;
  offset_ref = '0;
  cycles(4);
  rst_core_n = 1'b1;
  watch_from = cycle + 4;
  pdi_read64(12'h9C0, value);
  check_eq("latch_high_through_reset", value, 64'h0);
  latch1_pin = 1'b0;
endtask
