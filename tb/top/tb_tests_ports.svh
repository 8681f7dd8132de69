// ============================================================================
// tb_tests_ports.svh
// Port state, auto close and preamble cut tests
// ============================================================================

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
localparam int DL_STATUS = 16'h0110;

// A read returns once its reply leaves the processing unit's TX, so the
// ring is left to drain before the next change of a port.
task automatic ports_dl_status(string tag, output int value);
  bytes_t data;
  master_read(DL_STATUS, 2, tag, data);
  wait_quiet();
  value = data.size() == 2 ? master_le(data, 0, 2) : -1;
endtask

// Bits 9+2p of DL status against the port_up set that wait_ports confirmed
function automatic void ports_check_communication(int status, bit [3:0] up, string what);
  for (int p = 0; p < 4; p++)
    check(status >= 0 && status[9 + 2 * p] == up[p],
          $sformatf("%s: DL status 0x%04x, bit %0d (communication at port %0d) must equal port_up %0d (specification 4.5)",
                    what, status, 9 + 2 * p, p, up[p]));
endfunction

// Three frames from port 0, and the number of them that left by TX 3
task automatic ports_count_tx3(string label, output int count);
  int start_count = phy3.tx_frames;
  strict_traffic(label);
  count = phy3.tx_frames - start_count;
endtask

task automatic ports_read_byte(int address, string tag, output int value);
  bytes_t data;
  master_read(address, 1, tag, data);
  wait_quiet();
  value = data.size() == 1 ? int'(data[0]) : -1;
endtask

// ----------------------------------------------------------------------------
// Communication bits follow port_up
// ----------------------------------------------------------------------------
// Port 1 keeps LINK high throughout, and only its clocks decide port_up.
task automatic test_dl_status_port_up();
  int status;

  hold_rx_clock(1, 1'b1);
  stop_tx_clock(1);
  power_up(4'b1111, 4'b1110, 400_000, 1'b0);
  wait_ports(4'b1101, 200_000_000, "port 1 without clocks stays down");
  configure_station();

  // Clocks stopped from power-up
  ports_dl_status("DL status, port 1 clocks never started", status);
  check(status >= 0 && status[5] == 1'b1, $sformatf("DL status 0x%04x shows LINK of port 1 high", status));
  check(status >= 0 && status[10] == 1'b1, $sformatf("DL status 0x%04x shows port 1 closed", status));
  ports_check_communication(status, 4'b1101, "port 1 clocks never started");

  // Clocks running
  hold_rx_clock(1, 1'b0);
  run_tx_clock(1);
  wait_ports(4'b1111, 200_000_000, "port 1 up once its clocks run");
  ports_dl_status("DL status, port 1 up", status);
  ports_check_communication(status, 4'b1111, "port 1 up");

  // Clocks stopped again while LINK stays high
  hold_rx_clock(1, 1'b1);
  stop_tx_clock(1);
  wait_ports(4'b1101, 20_000_000, "port 1 down on stopped clocks");
  ports_dl_status("DL status, port 1 clocks stopped", status);
  check(status >= 0 && status[5] == 1'b1, $sformatf("DL status 0x%04x shows LINK of port 1 high", status));
  ports_check_communication(status, 4'b1101, "port 1 clocks stopped");

  wait_quiet();
  expect_drained("DL status");
endtask

// ----------------------------------------------------------------------------
// Auto close
// ----------------------------------------------------------------------------
// Port 3 in auto close, open, then closed by a link flap. It must stay
// closed after port_up rises again.
task automatic ports_auto_close_flap();
  int status;
  int count;

  power_up(4'b1111);
  configure_station();
  master_write(16'h0101, '{8'h40}, "port 3 auto close");
  ports_dl_status("DL status, auto close before the flap", status);
  check(status >= 0 && status[14] == 1'b0, $sformatf("DL status 0x%04x shows port 3 open before the flap", status));
  ports_count_tx3("port 3 open", count);
  check(count == 3, $sformatf("frames at TX 3 with port 3 open: %0d of 3", count));

  // Link flap
  set_link(3, 1'b0);
  wait_ports(4'b0111, 20_000_000, "port 3 down on link loss");
  set_link(3, 1'b1);
  wait_ports(4'b1111, 200_000_000, "port 3 up again");
  ports_dl_status("DL status, auto close after the flap", status);
  check(status >= 0 && status[14] == 1'b1 && status[15] == 1'b1,
        $sformatf("DL status 0x%04x shows port 3 up and closed after the flap (specification 8.3)", status));
  ports_count_tx3("port 3 closed after the flap", count);
  check(count == 0, $sformatf("frames at TX 3 with port 3 closed after the flap: %0d, expected 0 (specification 8.3)",
                              count));
endtask

// A committed write of 1 to the loop setting opens the port, although the
// setting already is 1.
task automatic test_auto_close_write();
  int status;
  int count;

  ports_auto_close_flap();
  loop_setting(8'h40, "write of 1 to the port 3 loop setting");
  ports_count_tx3("after the write of 1", count);
  check(count == 3,
        $sformatf("auto close: frames at TX 3 after a committed write of 1 to the loop setting of port 3: %0d of 3 (specification 8.3)",
                  count));
  ports_dl_status("DL status after the write of 1", status);
  check(status >= 0 && status[14] == 1'b0,
        $sformatf("auto close: DL status 0x%04x, bit 14 must be 0 after a committed write of 1 (specification 8.3)",
                  status));
  wait_quiet();
  expect_drained("auto close write");
endtask

// A frame with a bad FCS at a closed port in auto close leaves it closed,
// and a good frame after it opens the port.
task automatic test_auto_close_bad_fcs();
  bytes_t frame;
  int     status;
  int     count;
  int     invalid_before;
  int     invalid_after;

  ports_auto_close_flap();
  ports_read_byte(16'h0306, "invalid frame counter of port 3, before", invalid_before);

  // Bad FCS, whole bytes, no RX_ER
  tb_frame_clear();
  dg_zero(CMD_BRD, phys(0, 16'h1000), 2);
  frame = frame_now(1'b1);
  check(frame.size() == 64, $sformatf("frame with a bad FCS holds %0d bytes, 64 wanted", frame.size()));
  send_at(3, frame, "bad FCS at port 3");
  wait_quiet();
  expect_drained("bad FCS at port 3");
  ports_read_byte(16'h0306, "invalid frame counter of port 3, after", invalid_after);
  check(invalid_after == invalid_before + 1,
        $sformatf("closed port 3 counted the bad frame: 0x0306 went from %0d to %0d", invalid_before, invalid_after));

  ports_count_tx3("after the bad frame", count);
  check(count == 0,
        $sformatf("auto close: frames at TX 3 after a frame with a bad FCS at port 3: %0d, expected 0, only a good frame opens the port (specifications 8.3, 1.2)",
                  count));
  ports_dl_status("DL status after the bad frame", status);
  check(status >= 0 && status[14] == 1'b1,
        $sformatf("auto close: DL status 0x%04x, bit 14 must stay 1 after a frame with a bad FCS (specifications 8.3, 1.2)",
                  status));

  // Good frame from the neighbour
  tb_frame_clear();
  dg_zero(CMD_BRD, phys(0, 16'h1000), 2);
  send_at(3, frame_now(), "good frame at port 3");
  wait_quiet();
  expect_drained("good frame at port 3");
  #(2_000_000);
  ports_count_tx3("after the good frame", count);
  check(count == 3, $sformatf("auto close: frames at TX 3 after a good frame at port 3: %0d of 3", count));
  ports_dl_status("DL status after the good frame", status);
  check(status >= 0 && status[14] == 1'b0, $sformatf("DL status 0x%04x shows port 3 open after a good frame", status));
  wait_quiet();
  expect_drained("auto close bad FCS");
endtask

// ----------------------------------------------------------------------------
// Cut on the first preamble nibble
// ----------------------------------------------------------------------------
logic [3:0] ports_nibbles [$];
int         ports_bursts;

// Nibbles sent at TX 3 over a number of TX_CLK cycles. Sampled at the
// falling edge, where the PHY sees what its next rising edge takes.
task automatic ports_capture_tx3(int cycles);
  bit enabled = 1'b0;
  ports_nibbles.delete();
  ports_bursts = 0;
  repeat (cycles) begin
    @(negedge tx_clk[3]);
    if (tx_en[3]) begin
      ports_nibbles.push_back(txd[3]);
      if (!enabled) ports_bursts++;
    end
    enabled = tx_en[3];
  end
endtask

task automatic test_cut_first_nibble();
  bytes_t frame;
  bytes_t line_bytes;
  string  sent = "";
  bit     all_ones = 1'b1;
  int     others [3];
  int     errors;

  power_up(4'b1111, 4'b0000);
  configure_station();
  wait_quiet();
  expect_drained("station address");

  // Preamble and SFD as data, so that RX_ER can sit on the first nibble
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 8);
  frame = frame_now();
  for (int i = 0; i < 7; i++) line_bytes.push_back(8'h55);
  line_bytes.push_back(8'hD5);
  line_bytes = {line_bytes, frame};

  // The model never sees this frame, and what leaves is judged here
  loose_mode = 1'b1;
  others = '{phy0.tx_frames, phy1.tx_frames, phy2.tx_frames};
  send_at(0, line_bytes, "RX_ER on the first preamble nibble", 24, 0, -1, 0, -1, 0, 0, 1'b1);
  esc_model_reg_event(model, 8'h10);
  ports_capture_tx3(250);
  wait_quiet();
  expect_drained("cut on the first nibble");
  loose_mode = 1'b0;

  foreach (ports_nibbles[i]) begin
    sent = {sent, $sformatf("%h", ports_nibbles[i])};
    if (ports_nibbles[i] != 4'hF) all_ones = 1'b0;
  end
  check(ports_bursts == 1 && ports_nibbles.size() == 8 && all_ones,
        $sformatf("cut before the SFD: TX 3 sent %0d bursts, nibbles '%s', expected one burst of eight nibbles 0xF (specification 2.6)",
                  ports_bursts, sent));
  check(phy0.tx_frames == others[0] && phy1.tx_frames == others[1] && phy2.tx_frames == others[2],
        $sformatf("cut before the SFD: nothing sent at TX 0 to 2 (%0d %0d %0d)", phy0.tx_frames - others[0],
                  phy1.tx_frames - others[1], phy2.tx_frames - others[2]));

  // RX error count, then normal traffic
  ports_read_byte(16'h0301, "RX error counter of port 0", errors);
  check(errors == 1, $sformatf("RX error counter of port 0 reads %0d after RX_ER on a preamble nibble, expected 1",
                               errors));
  one_read(CMD_FPRD, phys(STATION, 16'h1000), 8, "frame after the cut");
  wait_quiet();
  expect_drained("frame after the cut");
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
`TB_TEST("dl_status_port_up",  test_dl_status_port_up())
`TB_TEST("auto_close_write",   test_auto_close_write())
`TB_TEST("auto_close_bad_fcs", test_auto_close_bad_fcs())
`TB_TEST("cut_first_nibble",   test_cut_first_nibble())
