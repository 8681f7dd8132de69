// ============================================================================
// tb_tests.svh
// Top-level test scenarios, included in tb_top
// ============================================================================

// ----------------------------------------------------------------------------
// Smoke
// ----------------------------------------------------------------------------
task automatic test_smoke();
  power_up(4'b1111);
  one_read(CMD_APRD, phys(0, 16'h0000), 10, "ESC information");
  one_read(CMD_BRD, phys(0, 16'h0000), 2, "broadcast read");
  one(CMD_BWR, phys(0, 16'h1000), pattern(16, 1), "broadcast write");
  one_read(CMD_APRD, phys(0, 16'h1000), 16, "read back");
  wait_quiet();
  expect_drained("smoke");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// Every command
// ----------------------------------------------------------------------------
task automatic test_commands();
  power_up(4'b1111);
  configure_station();

  // Auto-increment, addressed at ADP 0 and not at 0xFFFF
  one(CMD_APWR, phys(0, 16'h1000), pattern(8, 3), "APWR");
  one(CMD_APWR, phys(16'hFFFF, 16'h1008), pattern(8, 4), "APWR not addressed");
  one_read(CMD_APRD, phys(0, 16'h1000), 16, "APRD");
  one_read(CMD_APRD, phys(16'hFFFE, 16'h1000), 16, "APRD not addressed");
  one(CMD_APRW, phys(0, 16'h1004), pattern(4, 9), "APRW");

  // Configured address
  one(CMD_FPWR, phys(STATION, 16'h1100), pattern(12, 5), "FPWR");
  one(CMD_FPWR, phys(STATION + 1, 16'h1100), pattern(12, 6), "FPWR other station");
  one_read(CMD_FPRD, phys(STATION, 16'h1100), 12, "FPRD");
  one(CMD_FPRW, phys(STATION, 16'h1102), pattern(3, 7), "FPRW");
  one_read(CMD_FPRD, phys(STATION, 16'h0010), 2, "FPRD station address");

  // Broadcast
  one(CMD_BWR, phys(16'h0005, 16'h1200), pattern(6, 8), "BWR");
  one(CMD_BRD, phys(16'h0000, 16'h1200), pattern(6, 2), "BRD ORs its input");
  one(CMD_BRW, phys(16'h0000, 16'h1203), pattern(3, 11), "BRW");

  // Read-multiple-write
  one_read(CMD_ARMW, phys(0, 16'h1100), 4, "ARMW reader");
  one(CMD_ARMW, phys(16'hFFFF, 16'h1104), pattern(4, 12), "ARMW writer");
  one_read(CMD_FRMW, phys(STATION, 16'h1100), 4, "FRMW reader");
  one(CMD_FRMW, phys(STATION + 7, 16'h1108), pattern(4, 13), "FRMW writer");

  // Register window and the address wrap past 0xFFFF
  one_read(CMD_FPRD, phys(STATION, 16'h0000), 16, "ESC information");
  one(CMD_FPWR, phys(STATION, 16'hFFFC), pattern(8, 14), "FPWR wraps past 0xFFFF");
  one_read(CMD_FPRD, phys(STATION, 16'hFFFC), 8, "FPRD wraps past 0xFFFF");

  // No operation and unknown codes
  one(CMD_NOP, phys(0, 16'h1000), pattern(4, 15), "NOP");
  one(8'h20, phys(0, 16'h1000), pattern(4, 16), "code 0x20");

  // Logical through one byte-aligned FMMU
  one(CMD_FPWR, phys(STATION, 16'h0600), fmmu_image(32'h0001_0000, 16, 0, 7, 16'h1300, 0, 3), "FMMU 0");
  one(CMD_LWR, 32'h0001_0000, pattern(16, 17), "LWR");
  one_read(CMD_LRD, 32'h0001_0004, 16, "LRD past the window end");
  one(CMD_LRW, 32'h0000_FFF8, pattern(16, 18), "LRW before the window");
  one_read(CMD_LRD, 32'h0002_0000, 4, "LRD unmapped");

  // Datagram chain in one frame
  tb_frame_clear();
  dg_zero(CMD_APRD, phys(0, 16'h1000), 4, 1);
  dg(CMD_FPWR, phys(STATION, 16'h1400), pattern(5, 19), -1, 2);
  dg_zero(CMD_FPRD, phys(STATION, 16'h1400), 5, 3);
  dg(CMD_LRW, 32'h0001_0002, pattern(3, 20), -1, 4);
  dg_zero(CMD_BRD, phys(0, 16'h0000), 2, 5);
  send0(frame_now(), "chain of five");

  // VLAN tag
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1400), 5);
  send0(frame_now(1'b0, 1'b1), "VLAN tagged");

  wait_quiet();
  expect_drained("commands");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// Forwarding only, ports 1 and 2
// ----------------------------------------------------------------------------
task automatic test_forward();
  power_up(4'b0110, 4'b0000);
  for (int k = 0; k < 4; k++) begin
    tb_frame_clear();
    dg(CMD_FPWR, phys(16'h2222, 16'h1000 + k), pattern(20 + 30 * k, k));
    send_at(1, frame_now(), $sformatf("EtherCAT %0d", k));
  end
  tb_frame_clear();
  for (int i = 0; i < 46; i++) tb_frame_data(i);
  send_at(1, built(tb_frame_build_raw(16'h0800)), "IPv4 frame");
  tb_frame_clear();
  dg_zero(CMD_BRD, phys(0, 0), 2);
  send_at(1, frame_now(1'b1), "bad FCS");
  for (int k = 0; k < 6; k++) begin
    tb_frame_clear();
    dg_zero(CMD_APRD, phys(k, 16'h0130), 2);
    send_at(1, frame_now(), $sformatf("back-to-back %0d", k), 24);
  end
  wait_quiet();
  expect_drained("forward");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// FMMU configurations
// ----------------------------------------------------------------------------
task automatic test_fmmu();
  bytes_t images;
  power_up(4'b1111);
  configure_station();
  one(CMD_FPWR, phys(STATION, 16'h1000), pattern(64, 40), "physical pattern");
  one(CMD_FPWR, phys(STATION, 16'h1100), pattern(64, 41), "physical pattern 2");

  // Bit offsets: logical bit 3 onwards to physical bit 6 onwards, read and write
  one(CMD_FPWR, phys(STATION, 16'h0600), fmmu_image(32'h0003_0000, 4, 3, 5, 16'h1000, 6, 3), "FMMU 0 bits");
  one(CMD_LRD, 32'h0003_0000, pattern(6, 42), "LRD bit offsets");
  one(CMD_LWR, 32'h0002_FFFF, pattern(6, 43), "LWR bit offsets");
  one(CMD_LRW, 32'h0003_0001, pattern(4, 44), "LRW bit offsets");
  one_read(CMD_FPRD, phys(STATION, 16'h1000), 8, "physical after bit writes");

  // One logical byte needing four physical bytes: two straddling FMMUs
  images = fmmu_image(32'h0004_0000, 1, 0, 3, 16'h1020, 7, 3);
  images = {images, fmmu_image(32'h0004_0000, 1, 4, 7, 16'h1030, 5, 3)};
  one(CMD_FPWR, phys(STATION, 16'h0610), images, "FMMU 1 and 2 straddling");
  one(CMD_LRW, 32'h0004_0000, pattern(1, 45), "LRW four physical bytes");
  one_read(CMD_LRD, 32'h0004_0000, 1, "LRD four physical bytes");
  one_read(CMD_FPRD, phys(STATION, 16'h1020), 24, "physical after four");

  // And one needing five: a third FMMU on the same logical byte
  one(CMD_FPWR, phys(STATION, 16'h0630), fmmu_image(32'h0004_0000, 1, 2, 2, 16'h1040, 0, 3), "FMMU 3");
  one(CMD_LWR, 32'h0004_0000, pattern(1, 46), "LWR five physical bytes");
  one_read(CMD_LRD, 32'h0004_0000, 1, "LRD five physical bytes");
  one_read(CMD_FPRD, phys(STATION, 16'h1020), 40, "physical after five");
  one_read(CMD_FPRD, phys(STATION, 16'h030C), 1, "processing unit error counter");

  // Read-only and write-only FMMUs over one range, and a deactivated one
  images = fmmu_image(32'h0005_0000, 8, 0, 7, 16'h1100, 0, 1);
  images = {images, fmmu_image(32'h0005_0004, 8, 0, 7, 16'h1180, 0, 2)};
  images = {images, fmmu_image(32'h0005_0000, 8, 0, 7, 16'h1200, 0, 3, 1'b0)};
  one(CMD_FPWR, phys(STATION, 16'h0640), images, "FMMU 4 to 6");
  one(CMD_LRW, 32'h0005_0000, pattern(12, 47), "LRW read-only and write-only");
  one_read(CMD_FPRD, phys(STATION, 16'h1180), 16, "physical of write-only");
  wait_quiet();
  expect_drained("fmmu");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// SyncManagers from the frame side
// ----------------------------------------------------------------------------
task automatic test_syncman();
  bytes_t images;
  power_up(4'b1111);
  configure_station();

  // 0 mailbox master writes, 1 mailbox master reads, 2 and 3 three-buffer
  images = sm_image(16'h1800, 8, 8'h26, 1);
  images = {images, sm_image(16'h1900, 8, 8'h22, 1)};
  images = {images, sm_image(16'h1A00, 4, 8'h04, 1)};
  images = {images, sm_image(16'h1B00, 4, 8'h00, 1)};
  one(CMD_FPWR, phys(STATION, 16'h0800), images, "SyncManagers 0 to 3");
  one_read(CMD_FPRD, phys(STATION, 16'h0800), 32, "SyncManager registers");

  // Mailbox write, refused while full, wrong kind refused, bad frame dropped
  one(CMD_FPWR, phys(STATION, 16'h1800), pattern(8, 50), "mailbox write");
  one(CMD_FPWR, phys(STATION, 16'h1800), pattern(8, 51), "mailbox write while full");
  one_read(CMD_FPRD, phys(STATION, 16'h1800), 8, "mailbox read by the writer");
  one_read(CMD_FPRD, phys(STATION, 16'h1805), 1, "status of the mailbox");
  one_read(CMD_FPRD, phys(STATION, 16'h1900), 8, "empty mailbox read");
  tb_frame_clear();
  dg(CMD_FPWR, phys(STATION, 16'h1900), pattern(8, 52));
  send0(frame_now(), "write into the read mailbox");
  one(CMD_FPWR, phys(STATION, 16'h1801), pattern(3, 53), "mailbox middle without first byte");

  // Three-buffer, frame side writes and reads
  one(CMD_FPWR, phys(STATION, 16'h1A00), pattern(4, 54), "three-buffer write 1");
  one(CMD_FPWR, phys(STATION, 16'h1A00), pattern(4, 55), "three-buffer write 2");
  tb_frame_clear();
  dg(CMD_FPWR, phys(STATION, 16'h1A00), pattern(4, 56));
  send0(frame_now(1'b1), "three-buffer write in a bad frame");
  one(CMD_FPWR, phys(STATION, 16'h1A04), pattern(4, 57), "three-buffer hidden buffers");
  one_read(CMD_FPRD, phys(STATION, 16'h1B00), 4, "three-buffer read");
  one_read(CMD_FPRD, phys(STATION, 16'h1B00), 2, "three-buffer read first half");
  one_read(CMD_FPRD, phys(STATION, 16'h1B02), 2, "three-buffer read second half");
  one_read(CMD_FPRD, phys(STATION, 16'h0800), 32, "SyncManager status");

  // Logical access through an FMMU onto the mailbox
  one(CMD_FPWR, phys(STATION, 16'h0600), fmmu_image(32'h0006_0000, 4, 0, 7, 16'h1A00, 0, 3), "FMMU onto three-buffer");
  one(CMD_LWR, 32'h0006_0000, pattern(4, 58), "LWR into three-buffer");
  one_read(CMD_FPRD, phys(STATION, 16'h0808), 16, "SyncManager 1 and 2");
  wait_quiet();
  expect_drained("syncman");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// Frame errors and lengths
// ----------------------------------------------------------------------------
task automatic test_errors();
  bytes_t frame;
  power_up(4'b1111);
  configure_station();

  // Bad FCS: register write dropped
  tb_frame_clear();
  dg(CMD_FPWR, phys(STATION, 16'h0010), le16(16'h2002));
  send0(frame_now(1'b1), "bad FCS station write");
  one_read(CMD_FPRD, phys(STATION, 16'h0010), 2, "station address kept");

  // RX_ER inside the data
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h0000), 32);
  frame = frame_now();
  send_at(0, frame, "RX_ER at nibble 61", 24, 61);
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h0000), 32);
  send_at(0, frame_now(), "RX_ER at nibble 8", 24, 8);

  // Short, long, truncated, odd, giant
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 2);
  send0(built(tb_frame_build(0, 16'h88A4, 1, -1, 0, 0)), "short unpadded");
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 8);
  frame = frame_now();
  for (int i = 0; i < 10; i++) frame.push_back(8'(i));
  send0(frame, "long for its headers");
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 40);
  frame = frame_now();
  send_at(0, frame, "truncated", 24, -1, 2 * (frame.size() - 12));
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 40);
  frame = frame_now();
  send_at(0, frame, "odd nibble count", 24, -1, 2 * frame.size() - 1);
  tb_frame_clear();
  for (int i = 0; i < 1520; i++) tb_frame_data(i);
  send0(built(tb_frame_build_raw(16'h88A4)), "giant");

  // Inconsistent chain and non-EtherCAT frames
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 4);
  send0(built(tb_frame_build(0, 16'h88A4, 1, 40, 1, 0)), "header length too long");
  tb_frame_clear();
  for (int i = 0; i < 46; i++) tb_frame_data(i);
  send0(built(tb_frame_build_raw(16'h0800)), "IPv4 frame");
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 4);
  send0(built(tb_frame_build(0, 16'h88A4, 5, -1, 1, 0)), "header type 5");

  // Back-to-back at the minimum gap
  for (int k = 0; k < 10; k++) begin
    tb_frame_clear();
    dg(CMD_FPRW, phys(STATION, 16'h1300 + 4 * k), pattern(4, k));
    send0(frame_now(), $sformatf("back-to-back %0d", k), 24);
  end
  one_read(CMD_FPRD, phys(STATION, 16'h0300), 16, "error counters");
  wait_quiet();
  expect_drained("errors");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// Delay after repeated link-ups (R10)
// ----------------------------------------------------------------------------
task automatic delay_batch(string label);
  delay_clear();
  for (int k = 0; k < 8; k++) begin
    tb_frame_clear();
    dg_zero(CMD_BRD, phys(0, 16'h1000), 8 + 8 * k);
    send0(frame_now(), $sformatf("%s frame %0d", label, k), 24 + k);
  end
  wait_quiet();
  expect_drained(label);
  delay_report(label);
  for (int kind = 0; kind < 2; kind++) begin
    check(delay_count[kind] > 0, $sformatf("%s: %s delay measured", label,
                                           kind ? "processing" : "forwarding"));
    if (delay_count[kind] > 0)
      $display("DELAYMEAN %s %s %s %0.3f", test_name, label, kind ? "processing" : "forwarding",
               delay_sum[kind] / delay_count[kind] / 1000.0);
  end
endtask

task automatic test_delay();
  int linkups = 2;
  void'($value$plusargs("linkups=%d", linkups));
  power_up(4'b1111);
  delay_batch("power-up");
  for (int k = 1; k < linkups; k++) begin
    relink(4'b1111, 4'b1111);
    delay_batch($sformatf("link-up %0d", k));
  end
endtask

// ----------------------------------------------------------------------------
// Clock drift with long LRW datagrams (R8)
// ----------------------------------------------------------------------------
task automatic test_drift(real local_value, real remote_value);
  bytes_t images;
  fixed_ppm = 1'b1;
  local_ppm = local_value;
  for (int p = 0; p < 4; p++) remote_ppm[p] = remote_value;
  power_up(4'b1111);
  configure_station();
  images = fmmu_image(32'h0010_0000, 1486, 0, 7, 16'h2000, 3, 3);
  images = {images, fmmu_image(32'h0010_0000, 1486, 0, 7, 16'h8000, 5, 3)};
  one(CMD_FPWR, phys(STATION, 16'h0600), images, "two straddling FMMUs");
  for (int k = 0; k < 3; k++) begin
    one(CMD_LRW, 32'h0010_0000, pattern(1486, 60 + k), $sformatf("long LRW %0d", k));
  end
  one_read(CMD_LRD, 32'h0010_0000, 1486, "long LRD");
  for (int base = 16'h2000; base < 16'h2600; base += 16'h300)
    one_read(CMD_FPRD, phys(STATION, base), 16'h300, $sformatf("FPRD 0x%04x", base));
  for (int base = 16'h8000; base < 16'h8600; base += 16'h300)
    one_read(CMD_FPRD, phys(STATION, base), 16'h300, $sformatf("FPRD 0x%04x", base));
  wait_quiet();
  expect_drained("drift");
  delay_report("all");
endtask

// ----------------------------------------------------------------------------
// RX_CLK stopped inside a frame (R11)
// ----------------------------------------------------------------------------
task automatic test_rx_stop();
  int points [6] = '{1, 9, 27, 28, 60, 101};
  power_up(4'b1111);
  foreach (points[k]) begin
    loose_mode = 1'b1;
    tb_frame_clear();
    dg_zero(CMD_FPRD, phys(0, 16'h0000), 48);
    send_at(0, frame_now(), $sformatf("RX_CLK stop at nibble %0d", points[k]), 24, -1, -1,
            1, points[k], 2_000_000, 16, 1'b0, 1'b1);
    wait_ports(4'b1110, 20_000_000, $sformatf("port 0 closes, stop at %0d", points[k]));
    wait_ports(4'b1111, 150_000_000, $sformatf("port 0 reopens, stop at %0d", points[k]));
    wait_quiet();
    expect_drained($sformatf("stop at %0d", points[k]));
    loose_mode = 1'b0;
    one_read(CMD_APRD, phys(0, 16'h1000), 8, $sformatf("traffic after stop at %0d", points[k]));
    wait_quiet();
    expect_drained($sformatf("after stop at %0d", points[k]));
  end
endtask

// ----------------------------------------------------------------------------
// Link loss and stopped clocks (R4)
// ----------------------------------------------------------------------------
task automatic background(int count, string label);
  for (int k = 0; k < count; k++) begin
    tb_frame_clear();
    dg_zero(CMD_APRD, phys(0, 16'h0F80), 40);
    send0(frame_now(), $sformatf("%s %0d", label, k));
  end
endtask

task automatic strict_traffic(string label);
  loose_mode = 1'b0;
  background(3, label);
  wait_quiet();
  expect_drained(label);
endtask

task automatic test_link_loss();
  power_up(4'b1111);

  // Link loss at port 1 in mid-traffic, then back
  loose_mode = 1'b1;
  background(6, "before port 1 loss");
  #(rng_range(3_000, 20_000) * 1000);
  set_link(1, 1'b0);
  wait_ports(4'b1101, 20_000_000, "port 1 closes on link loss");
  wait_quiet();
  expect_drained("port 1 loss");
  strict_traffic("port 1 closed");
  loose_mode = 1'b1;
  set_link(1, 1'b1);
  wait_ports(4'b1111, 150_000_000, "port 1 reopens");
  wait_quiet();
  strict_traffic("port 1 reopened");

  // Link loss at port 0 inside a frame
  loose_mode = 1'b1;
  tb_frame_clear();
  dg_zero(CMD_APRD, phys(0, 16'h0F80), 40);
  send_at(0, frame_now(), "port 0 link lost at nibble 70", 24, -1, -1, 2, 70, 0, 16, 1'b0, 1'b1);
  wait_ports(4'b1110, 20_000_000, "port 0 closes on link loss");
  wait_quiet();
  expect_drained("port 0 loss");
  set_link(0, 1'b1);
  wait_ports(4'b1111, 150_000_000, "port 0 reopens");
  strict_traffic("port 0 reopened");

  // TX_CLK of port 3 stopped in mid-traffic
  loose_mode = 1'b1;
  background(6, "before TX_CLK stop");
  #(rng_range(3_000, 20_000) * 1000);
  stop_tx_clock(3);
  wait_ports(4'b0111, 20_000_000, "port 3 closes on a stopped TX_CLK");
  wait_quiet();
  expect_drained("TX_CLK stop");
  strict_traffic("port 3 closed");
  loose_mode = 1'b1;
  run_tx_clock(3);
  wait_ports(4'b1111, 150_000_000, "port 3 reopens after TX_CLK returns");
  wait_quiet();
  strict_traffic("port 3 reopened");

  // RX_CLK of port 2 stopped in mid-traffic
  loose_mode = 1'b1;
  background(6, "before RX_CLK stop");
  #(rng_range(3_000, 20_000) * 1000);
  hold_rx_clock(2, 1'b1);
  wait_ports(4'b1011, 20_000_000, "port 2 closes on a stopped RX_CLK");
  #(2_000_000);
  hold_rx_clock(2, 1'b0);
  wait_ports(4'b1111, 150_000_000, "port 2 reopens after RX_CLK returns");
  wait_quiet();
  expect_drained("RX_CLK stop");
  strict_traffic("port 2 reopened");
endtask

// ----------------------------------------------------------------------------
// Late links at power-up (R4)
// ----------------------------------------------------------------------------
task automatic test_late_links();
  power_up(4'b0000, 4'b1110, 400_000, 1'b0);
  #(40_000_000);
  wait_ports(4'b0000, 1_000, "no port open without a link");
  set_link(0, 1'b1);
  wait_ports(4'b0001, 150_000_000, "port 0 opens late");
  strict_traffic("port 0 alone");
  set_link(3, 1'b1);
  wait_ports(4'b1001, 150_000_000, "port 3 opens late");
  strict_traffic("ports 0 and 3");
  set_link(2, 1'b1);
  wait_ports(4'b1101, 150_000_000, "port 2 opens late");
  strict_traffic("ports 0, 2 and 3");
  set_link(1, 1'b1);
  wait_ports(4'b1111, 150_000_000, "port 1 opens late");
  strict_traffic("every port");
endtask

// ----------------------------------------------------------------------------
// Loop control through DL control (0x0101)
// ----------------------------------------------------------------------------
// Frames around the write are in flight while the change settles, so each
// may take its old route or its new one, whole. Traffic after that is strict.
task automatic loop_setting(int value, string label);
  start_reroute();
  background(2, {label, ", before"});
  one(CMD_FPWR, phys(STATION, 16'h0101), '{8'(value)}, label);
  background(2, {label, ", after"});
  wait_quiet();
  #(20_000_000);
  expect_drained(label);
  reroute_mode = 1'b0;
  strict_traffic(label);
endtask

task automatic test_loop_ctrl();
  power_up(4'b1111);
  configure_station();
  wait_quiet();
  expect_drained("station address");
  loop_setting(8'hC0, "port 3 always closed");
  loop_setting(8'h00, "port 3 auto again");
  loop_setting(8'h0C, "port 1 always closed");
  loop_setting(8'h30, "port 2 always closed");
  loop_setting(8'h3C, "ports 1 and 2 always closed");
  loop_setting(8'h00, "every port auto");
  one_read(CMD_FPRD, phys(STATION, 16'h0110), 2, "DL status");
  wait_quiet();
  expect_drained("loop control");
endtask

// ----------------------------------------------------------------------------
// Circulating frame with port 0 closed
// ----------------------------------------------------------------------------
task automatic circulate(string label);
  int     start_count [4];
  longint last;
  start_count = '{phy0.tx_frames, phy1.tx_frames, phy2.tx_frames, phy3.tx_frames};
  tb_frame_clear();
  dg_zero(CMD_BRD, phys(0, 16'h1000), 8);
  send_at(1, frame_now(), label);
  #(300_000_000);
  last = last_tx_time();
  check($time - last > 200_000_000,
        $sformatf("%s: line quiet, last nibble sent %0.1f us ago", label, real'($time - last) / 1.0e6));

  // Whole frame at TX2, processed at TX3, around again, then the fragment
  // once more at TX3, TX1 and TX2 before it is discarded
  check(phy3.tx_frames - start_count[3] == 2 && phy1.tx_frames - start_count[1] == 2 &&
        phy2.tx_frames - start_count[2] == 3 && phy0.tx_frames == start_count[0],
        $sformatf("%s: frames sent at ports 0 to 3: %0d %0d %0d %0d, expected 0 2 3 2", label,
                  phy0.tx_frames - start_count[0], phy1.tx_frames - start_count[1],
                  phy2.tx_frames - start_count[2], phy3.tx_frames - start_count[3]));
  wait_quiet();
  expect_drained(label);
endtask

task automatic test_circulating();
  int quiet_us = 40;
  void'($value$plusargs("quiet_us=%d", quiet_us));
  power_up(4'b1110);
  circulate("circulating BRD");

  // A short quiet time, so the run goes on well past its end
  set_link(0, 1'b1);
  wait_ports(4'b1111, 150_000_000, "port 0 opens");
  one(CMD_APWR, phys(0, 16'h0E00), le16(quiet_us), $sformatf("quiet time %0d us", quiet_us));
  wait_quiet();
  expect_drained("quiet time");
  set_link(0, 1'b0);
  wait_ports(4'b1110, 20_000_000, "port 0 closes");
  circulate($sformatf("circulating BRD, %0d us quiet time", quiet_us));
endtask

// ----------------------------------------------------------------------------
// Resets of single domains
// ----------------------------------------------------------------------------
longint cpu_reset_start = 0;
longint cpu_reset_end   = 0;

task automatic test_resets();
  int reset_count;
  power_up(4'b1111);
  configure_station();
  one(CMD_FPWR, phys(STATION, 16'h1000), pattern(16, 70), "memory before reset");
  wait_quiet();
  expect_drained("before reset_n");

  // reset_n pin in mid-traffic. The model closes every port at once, so
  // it drops what arrives during the reset, as the design does.
  loose_mode = 1'b1;
  background(4, "before reset_n");
  #(rng_range(3_000, 15_000) * 1000);
  reset_n = 1'b0;
  for (int p = 0; p < 4; p++) model_port(p, 1'b0);
  while (phy0.busy()) #(100_000);

  // A frame is on the port 0 wire in the first core cycle after reset_n.
  // Every port is down, so it and the frame behind it must leave no port.
  tb_frame_clear();
  dg_zero(CMD_APRD, phys(0, 16'h1000), 200);
  send_at(0, frame_now(), "frame across the end of reset_n", 24, -1, -1, 0, -1, 0, 16, 1'b1);
  #(4_000_000);
  reset_n = 1'b1;
  @(posedge dut.rst_core_n);
  check(phy0.rx_source == 1, "a frame is on the port 0 wire as the core leaves reset");
  loose_mode = 1'b0;
  model_core_reset();
  for (int p = 0; p < 4; p++) model_port(p, 1'b0);
  tb_frame_clear();
  dg_zero(CMD_APRD, phys(0, 16'h1000), 8);
  send_at(0, frame_now(), "frame behind it", 24, -1, -1, 0, -1, 0, 16, 1'b1);
  wait_ports(4'b1111, 150_000_000, "ports reopen after reset_n");
  wait_quiet();
  expect_drained("reset_n");
  configure_station();
  one_read(CMD_FPRD, phys(STATION, 16'h1000), 16, "process memory kept over reset_n");
  one_read(CMD_FPRD, phys(STATION, 16'h0000), 16, "registers after reset_n");
  wait_quiet();
  expect_drained("after reset_n");

  // CPU domain through 0x0041, with a frame sent as the reset ends
  reset_count = esc_model_pdi_resets(model);
  background(2, "before CPU reset");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h52}, "reset step R");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h45}, "reset step E");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h53}, "reset step S");
  fork
    begin
      @(negedge dut.rst_cpu_n);
      cpu_reset_start = $time;
      @(posedge dut.rst_cpu_n);
      cpu_reset_end = $time;
      one_read(CMD_FPRD, phys(STATION, 16'h0130), 6, "AL status at the end of the CPU reset");
      background(2, "after CPU reset");
    end
    begin
      #(60_000_000);
    end
  join_any
  wait_quiet();
  check(esc_model_pdi_resets(model) == reset_count + 1, "model counted the CPU reset");
  check(cpu_reset_start > 0 && cpu_reset_end > cpu_reset_start, "CPU domain entered and left reset");
  check(cpu_reset_end - cpu_reset_start >= 1_000_000 && cpu_reset_end - cpu_reset_start <= 1_100_000,
        $sformatf("CPU reset held for %0.1f ns, 100 core cycles expected",
                  real'(cpu_reset_end - cpu_reset_start) / 1000.0));
  expect_drained("CPU reset");

  // RX and TX domains of port 0 through link loss, a frame at the first
  // RX_CLK cycle after the RX path leaves reset and one when the port opens
  loose_mode = 1'b1;
  set_link(0, 1'b0);
  wait_ports(4'b1110, 20_000_000, "port 0 closed for the RX reset");
  check(dut.ports[0].port.rx.rx_rst_n === 1'b0 && dut.ports[0].port.tx.tx_rst_n === 1'b0,
        "RX and TX paths of port 0 in reset while it is down");
  wait_quiet();
  expect_drained("RX reset");
  loose_mode = 1'b0;
  set_link(0, 1'b1);
  @(posedge dut.ports[0].port.rx.rx_rst_n);
  tb_frame_clear();
  dg_zero(CMD_APRD, phys(0, 16'h1000), 8);
  send_at(0, frame_now(), "frame as the RX path leaves reset", 24, -1, -1, 0, -1, 0, 16, 1'b1);
  @(posedge dut.port_up[0]);
  check(dut.ports[0].port.tx.tx_rst_n === 1'b1, "TX path of port 0 out of reset when the port opens");
  for (int p = 0; p < 4; p++) model_port(p, dut.port_up[p]);
  one_read(CMD_APRD, phys(0, 16'h1000), 8, "frame as port 0 opens");
  wait_quiet();
  expect_drained("RX and TX reset");

  // RX and TX domains of port 3 with traffic running as it opens again.
  // Frames in flight when port_up rises may take the old route or the new.
  loose_mode = 1'b1;
  background(3, "before port 3 loss");
  set_link(3, 1'b0);
  wait_ports(4'b0111, 20_000_000, "port 3 closed");
  wait_quiet();
  expect_drained("port 3 loss");
  loose_mode = 1'b0;
  set_link(3, 1'b1);
  @(posedge dut.ports[3].port.tx.tx_rst_n);
  #(92_000_000);
  start_reroute();
  background(8, "port 3 opening");
  wait_ports(4'b1111, 150_000_000, "port 3 reopens");
  wait_quiet();
  expect_drained("port 3 opening");
  reroute_mode = 1'b0;
  strict_traffic("port 3 open");
  note("the CPU domain holds no logic yet, and PDI accesses need the CPU, so the PDI side of the CPU reset is not reached");
  note("clk_osc (power-on counter) is reset only by configuration, and clk_core cannot be reset without clk_cpu");
endtask

// ----------------------------------------------------------------------------
// Protocol model scenarios
// ----------------------------------------------------------------------------
`include "tb_scenarios.svh"

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
// Every test starts from its own initial block. Verilator inlines the tasks
// of a timed process into one coroutine, and a single dispatcher holding
// every test gave a function too large for gcc to optimise in CI time.
`define TB_TEST(label, call) \
  initial begin \
    wait (started); \
    if (selected == label) begin \
      claimed = 1'b1; \
      call; \
      finish_run(); \
    end \
  end

`TB_TEST("smoke",       test_smoke())
`TB_TEST("commands",    test_commands())
`TB_TEST("forward",     test_forward())
`TB_TEST("fmmu",        test_fmmu())
`TB_TEST("syncman",     test_syncman())
`TB_TEST("errors",      test_errors())
`TB_TEST("delay",       test_delay())
`TB_TEST("drift_fast",  test_drift(-100.0, 100.0))
`TB_TEST("drift_slow",  test_drift(100.0, -100.0))
`TB_TEST("rx_stop",     test_rx_stop())
`TB_TEST("link_loss",   test_link_loss())
`TB_TEST("late_links",  test_late_links())
`TB_TEST("loop_ctrl",   test_loop_ctrl())
`TB_TEST("circulating", test_circulating())
`TB_TEST("resets",      test_resets())
`TB_TEST("scn",         test_scenarios())

// Unit groups at the top level
`include "tb_tests_delay.svh"
`include "tb_tests_dc.svh"
`include "tb_tests_io.svh"
`include "tb_tests_cpu.svh"
`include "tb_tests_ports.svh"
`include "tb_tests_regs.svh"

`undef TB_TEST
