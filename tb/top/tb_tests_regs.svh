// ============================================================================
// tb_tests_regs.svh
// Register, error counter and parity rule tests
// ============================================================================

import "DPI-C" function void esc_model_set_parity_error(chandle model, int addr, int bad);

// ----------------------------------------------------------------------------
// Frame helpers
// ----------------------------------------------------------------------------
// One datagram in its own frame, with the data and WKC of its reply
task automatic regs_datagram(int cmd, int address, bytes_t data, string tag, output bytes_t reply,
                             output int wkc);
  processed_out.delete(tag);
  one(cmd, address, data, tag);
  master_wait_reply(tag);
  reply = master_data(tag, 0, data.size());
  wkc   = master_wkc(tag, 0);
endtask

task automatic regs_read(int address, int length, string tag, output bytes_t reply);
  bytes_t zeros;
  int     wkc;
  for (int i = 0; i < length; i++) zeros.push_back(8'h00);
  regs_datagram(CMD_FPRD, phys(STATION, address), zeros, tag, reply, wkc);
  check(wkc == 1, $sformatf("%s: WKC %0d, expected 1", tag, wkc));
endtask

function automatic int regs_byte(bytes_t data, int at);
  return data.size() > at ? int'(data[at]) : -1;
endfunction

// ----------------------------------------------------------------------------
// EEPROM read ending with the command error
// ----------------------------------------------------------------------------
// The first address byte is not acknowledged, so busy falls with bit 13 and
// the data bytes must keep what the master wrote after the last good read.
task automatic test_eeprom_read_error();
  bytes_t data;
  bytes_t written = '{8'h5A, 8'hC3};
  bytes_t want;
  int     status;
  int     polls = 0;

  power_up(4'b0001);
  configure_station();
  master_eeprom_read(8, "good read of words 8 to 11", 1'b1);

  // Data bytes 0x0508 and 0x0509 written by the master
  one(CMD_FPWR, phys(STATION, 16'h0508), written, "master writes 0x0508 and 0x0509");
  wait_quiet();
  want = eeprom_bytes(8, 4);
  want[0] = written[0];
  want[1] = written[1];
  read_reg(16'h0502, 14, "EEPROM data after the master write", data);
  check(same_bytes(data[6:13], want),
        $sformatf("EEPROM data after the master write %s, expected %s", hex(data, 6, 8), hex(want, 0, 8)));

  // Read command with the first address byte unacknowledged
  eeprom_nack_at   = 2;
  eeprom_nack_left = 1;
  one(CMD_FPWR, phys(STATION, 16'h0502), {8'h00, 8'h01, 8'h10, 8'h00, 8'h00, 8'h00},
      "EEPROM read, address byte not acknowledged");
  do begin
    wait_us(10);
    read_reg(16'h0502, 14, $sformatf("EEPROM status poll %0d", polls), data);
    status = le(data, 0, 2);
    polls++;
  end while ((status < 0 || status[15]) && polls < 30);
  check(eeprom_nack_left == 0, "EEPROM model refused the first address byte");
  check(status == 16'h20C0,
        $sformatf("EEPROM status 0x%04x after the unacknowledged address byte, expected 0x20C0", status));

  // Specification 4.10: a read that ends with bit 13 leaves the data bytes
  check(same_bytes(data[6:13], want),
        $sformatf("EEPROM data 0x0508 to 0x050F %s after a read that ended with bit 13, expected %s as before it (specification 4.10)",
                  hex(data, 6, 8), hex(want, 0, 8)));
  wait_quiet();
  expect_drained("EEPROM read error");
endtask

// ----------------------------------------------------------------------------
// Refused io_engine words in the PDI error counter
// ----------------------------------------------------------------------------
// SyncManager 1 is a mailbox that the master writes, placed over bytes 16 to
// 31 of the SyncManager 3 range. It is the lower SyncManager, so it decides
// those bytes, and every input job has four refused words there.
localparam int IO_MAILBOX_START = 16'h1210;
localparam int IO_MAILBOX_END   = 16'h121F;

int io_refused_words  = 0;
int io_refused_flags  = 0;
int io_input_jobs     = 0;
int bridge_refused    = 0;
bit io_refused_watch  = 1'b0;

always @(posedge dut.clk_core) begin
  if (io_refused_watch && dut.client_ack[0] && dut.client_we[0]) begin
    if (int'(dut.client_addr[0]) == 16'h1200) io_input_jobs++;
    if (int'(dut.client_addr[0]) >= IO_MAILBOX_START && int'(dut.client_addr[0]) <= IO_MAILBOX_END) begin
      io_refused_words++;
      if (dut.client_refused[0] == 4'hF) io_refused_flags++;
    end
  end
  if (io_refused_watch && dut.client_ack[1] && (|dut.client_refused[1] || |dut.client_perr[1]))
    bridge_refused++;
end

task automatic test_io_refused_count();
  bytes_t images;
  bytes_t data;
  int     frames = 5;

  power_up(4'b0001);
  configure_station();
  read_reg(16'h030D, 1, "PDI error counter before the input jobs", data);
  check(regs_byte(data, 0) == 0, $sformatf("PDI error counter %0d before the input jobs", regs_byte(data, 0)));

  // Mailbox over the input records, then the records as in 12.3. Each
  // frame at port 0 from here on starts one input job.
  io_refused_watch = 1'b1;
  images = sm_image(IO_MAILBOX_START, IO_MAILBOX_END - IO_MAILBOX_START + 1, 8'h06, 1);
  images = {images, sm_image(MASTER_OUTPUTS, MASTER_OUT_LENGTH, 8'h64, 1)};
  images = {images, sm_image(MASTER_INPUTS, MASTER_IN_LENGTH, 8'h20, 1)};
  one(CMD_FPWR, phys(STATION, 16'h0808), images, "SyncManager 1 over SyncManager 3, 2 and 3 for the records");
  wait_quiet();
  wait_us(40);
  for (int k = 0; k < frames; k++) begin
    one_read(CMD_FPRD, phys(STATION, 16'h0F80), 8, $sformatf("frame starting input job %0d", k));
    wait_quiet();
    wait_us(40);
  end

  // SyncManager 3 off, so no later frame starts a job before the counter is read
  one(CMD_FPWR, phys(STATION, 16'h081E), '{8'h00}, "SyncManager 3 disabled");
  wait_quiet();
  wait_us(40);
  io_refused_watch = 1'b0;

  check(io_input_jobs == frames + 1,
        $sformatf("%0d input jobs for %0d frames at port 0", io_input_jobs, frames + 1));
  check(io_refused_words == 4 * io_input_jobs && io_refused_flags == io_refused_words,
        $sformatf("%0d io_engine words to 0x%04x..0x%04x in %0d input jobs, %0d of them refused whole",
                  io_refused_words, IO_MAILBOX_START, IO_MAILBOX_END, io_input_jobs, io_refused_flags));
  check(bridge_refused == 0, $sformatf("%0d PDI bridge accesses with a refused byte or a parity error",
                                       bridge_refused));

  read_reg(16'h0808, 8, "SyncManager 1 after the input jobs", data);
  check(regs_byte(data, 5) >= 0 && data[5][3] == 1'b0 && data[5][7:6] == 2'b00,
        $sformatf("SyncManager 1 status 0x%02x, expected empty and not open", regs_byte(data, 5)));

  // Specification 6.1: one count for every PDI access with a refused byte
  read_reg(16'h030D, 1, "PDI error counter after the input jobs", data);
  check(regs_byte(data, 0) == io_refused_words + bridge_refused,
        $sformatf("PDI error counter 0x030D reads %0d after %0d io_engine accesses with refused bytes, expected %0d (specification 6.1)",
                  regs_byte(data, 0), io_refused_words, io_refused_words + bridge_refused));
  wait_quiet();
  expect_drained("refused io_engine words");
endtask

// ----------------------------------------------------------------------------
// DL status change between the byte reads of one datagram
// ----------------------------------------------------------------------------
// LINK of port 1 changes with its RX_CLK and TX_CLK stopped, so only DL
// status bit 5 moves. The change is placed after the read of byte 0x0110
// took its value and before the read of byte 0x0111 takes its own.
localparam int DL_CHANGE_CYCLE = 6;   // after the 0x0110 request, mid-way to the 0x0111 read

int dl_link_latency = -1;

task automatic dl_link_edge(bit level, output int cycles);
  @(negedge dut.clk_core);
  set_link(1, level);
  esc_model_set_link(model, 1, int'(level));
  cycles = 0;
  while (dut.registers.dl_status[5] != level && cycles < 100) begin
    @(negedge dut.clk_core);
    cycles++;
  end
endtask

task automatic dl_event_cleared(string label);
  bytes_t data;
  regs_read(16'h0110, 2, {label, ": DL status read clears the event"}, data);
  regs_read(16'h0210, 2, {label, ": ECAT event request"}, data);
  check(regs_byte(data, 0) >= 0 && data[0][2] == 1'b0,
        $sformatf("%s: ECAT event request 0x%02x after the clearing read, bit 2 expected 0", label,
                  regs_byte(data, 0)));
endtask

task automatic dl_window_trial(bit level, string label);
  string  tag = {label, ": FPRD of DL status"};
  bytes_t reply;
  bytes_t data;
  int     cycle = 0;
  int     request = -1, second = -1, change = -1;
  bit     moved = 1'b0;
  longint offset_ps = 0;

  dl_event_cleared(label);
  processed_out.delete(tag);
  tb_frame_clear();
  dg_zero(CMD_FPRD, phys(STATION, 16'h0110), 2);
  send0(frame_now(), tag);

  while (cycle < 4000 && (second < 0 || change < 0)) begin
    @(negedge dut.clk_core);
    cycle++;
    if (dut.registers.reg_rd_req && request < 0 && dut.registers.reg_rd_addr == 12'h110) request = cycle;
    if (dut.registers.reg_rd_req && request >= 0 && second < 0 && dut.registers.reg_rd_addr == 12'h111)
      second = cycle;
    if (request >= 0 && !moved && cycle >= request + DL_CHANGE_CYCLE - dl_link_latency) begin
      set_link(1, level);
      esc_model_set_link(model, 1, int'(level));
      offset_ps = $time - phy0.rx_current.start_time;
      moved = 1'b1;
    end
    if (moved && change < 0 && dut.registers.dl_status[5] == level) change = cycle;
  end
  note($sformatf("%s: LINK of port 1 set %0.3f us after the first nibble was sampled", label,
                 real'(offset_ps) / 1.0e6));

  // The read of 0x0110 takes its value two cycles after its request
  check(request >= 0 && second > request && change > request + 2 && change < second + 2,
        $sformatf("%s: DL status bit 5 changed %0d cycles after the read request of 0x0110, that of 0x0111 came after %0d",
                  label, change - request, second - request));

  master_wait_reply(tag);
  reply = master_data(tag, 0, 2);
  check(regs_byte(reply, 0) >= 0 && reply[0][5] == !level,
        $sformatf("%s: DL status read 0x%02x%02x, bit 5 expected from before the change", label,
                  regs_byte(reply, 1), regs_byte(reply, 0)));

  // Specification 4.7 and interface 6.5: never one event fewer than changes
  regs_read(16'h0210, 2, {label, ": ECAT event request after the commit"}, data);
  check(regs_byte(data, 0) >= 0 && data[0][2] == 1'b1,
        $sformatf("%s: ECAT event request 0x0210 reads 0x%02x after a DL status change that the read of 0x0110 did not show, bit 2 expected 1 (specification 4.7)",
                  label, regs_byte(data, 0)));
endtask

task automatic test_dl_event_window();
  int cycles;

  power_up(4'b0001);
  configure_station();

  // Port 1 without clocks, so its LINK never brings port_up
  hold_rx_clock(1, 1'b1);
  stop_tx_clock(1);
  dl_link_edge(1'b1, cycles);
  dl_link_latency = cycles;
  wait_us(20);
  check(dut.port_up[1] === 1'b0, "port 1 stays down with LINK high and its clocks stopped");
  check(cycles < DL_CHANGE_CYCLE,
        $sformatf("LINK reaches DL status bit 5 in %0d cycles, fewer than %0d expected", cycles, DL_CHANGE_CYCLE));
  wait_quiet();

  dl_window_trial(1'b0, "LINK of port 1 falls between the byte reads");
  dl_window_trial(1'b1, "LINK of port 1 rises between the byte reads");
  dl_event_cleared("end");
  wait_quiet();
  expect_drained("DL status event");
endtask

// ----------------------------------------------------------------------------
// Parity error under a read-modify-write
// ----------------------------------------------------------------------------
// The flip_bit hook of pmem is compiled only with SIMULATION, which the
// top-level build does not define, so the stored word is changed directly.
// Bytes 0x1C01 and 0x1C02 are lanes 1 and 2 of bank 0, word 0x700.
localparam int PARITY_WRITE_BYTE = 16'h1C01;
localparam int PARITY_LRW_BYTE   = 16'h1C02;

task automatic parity_corrupt(int address, int flip);
  logic [8:0] stored;
  if (address == PARITY_WRITE_BYTE) begin
    stored = dut.memory.g_bank[0].g_lane[1].u_block.memory[11'h700];
    dut.memory.g_bank[0].g_lane[1].u_block.memory[11'h700] = stored ^ 9'(flip);
  end else begin
    stored = dut.memory.g_bank[0].g_lane[2].u_block.memory[11'h700];
    dut.memory.g_bank[0].g_lane[2].u_block.memory[11'h700] = stored ^ 9'(flip);
  end
  esc_model_set_mem(model, address, int'(stored[7:0] ^ 8'(flip)));
  esc_model_set_parity_error(model, address, 1);
endtask

// One count in 0x030C for the datagram just sent, specification 7.2
task automatic parity_counted(string label, inout int count);
  bytes_t data;
  regs_read(16'h030C, 1, {label, ": processing unit error counter"}, data);
  check(regs_byte(data, 0) == count + 1,
        $sformatf("%s: processing unit error counter 0x030C went from %0d to %0d, one count expected (specification 7.2)",
                  label, count, regs_byte(data, 0)));
  count = regs_byte(data, 0);
endtask

// The read bits of a byte with bad parity replace nothing, so the input 0x5A returns
task automatic parity_still_bad(int address, string label, inout int count);
  bytes_t reply;
  int     wkc;
  regs_datagram(CMD_FPRD, phys(STATION, address), '{8'h5A}, {label, ": FPRD of the byte"}, reply, wkc);
  check(wkc == 0 && regs_byte(reply, 0) == 8'h5A,
        $sformatf("%s: FPRD of 0x%04x gives WKC %0d and 0x%02x, expected WKC 0 and its input 0x5A while the parity error stands",
                  label, address, wkc, regs_byte(reply, 0)));
  parity_counted(label, count);
endtask

// Both bytes made bad from a counter of 0, each FPRD counted once
task automatic parity_faults(output int count);
  bytes_t reply;
  regs_read(16'h030C, 1, "processing unit error counter before the faults", reply);
  count = regs_byte(reply, 0);
  check(count == 0, $sformatf("processing unit error counter %0d before the faults", count));
  parity_corrupt(PARITY_WRITE_BYTE, 9'h020);
  parity_corrupt(PARITY_LRW_BYTE, 9'h020);
  parity_still_bad(PARITY_WRITE_BYTE, "0x1C01 after the fault", count);
  parity_still_bad(PARITY_LRW_BYTE, "0x1C02 after the fault", count);
endtask

// A whole write clears the fault
task automatic parity_whole_writes_clear(string label);
  bytes_t reply;
  int     wkc;
  one(CMD_FPWR, phys(STATION, PARITY_WRITE_BYTE), '{8'h3C, 8'hC3}, "whole writes of both bytes");
  regs_datagram(CMD_FPRD, phys(STATION, PARITY_WRITE_BYTE), '{8'h00, 8'h00}, "FPRD after the whole writes",
                reply, wkc);
  check(wkc == 1 && regs_byte(reply, 0) == 8'h3C && regs_byte(reply, 1) == 8'hC3,
        $sformatf("FPRD after the whole writes: WKC %0d and 0x%02x%02x, expected WKC 1 and 0xC33C", wkc,
                  regs_byte(reply, 1), regs_byte(reply, 0)));
  wait_quiet();
  expect_drained(label);
endtask

task automatic test_parity_partial_write();
  bytes_t reply;
  int     wkc;
  int     count;

  power_up(4'b0001);
  configure_station();
  one(CMD_FPWR, phys(STATION, PARITY_WRITE_BYTE), '{8'hA6, 8'h93}, "bytes with good parity");
  one(CMD_FPWR, phys(STATION, 16'h0600), fmmu_image(32'h0002_0000, 1, 0, 3, PARITY_WRITE_BYTE, 0, 2),
      "FMMU 0 writes bits 3:0 of 0x1C01");
  one(CMD_FPWR, phys(STATION, 16'h0610), fmmu_image(32'h0003_0000, 1, 0, 3, PARITY_LRW_BYTE, 0, 3),
      "FMMU 1 reads and writes bits 3:0 of 0x1C02");

  // Bit 5 of each stored byte flips, so bits 7:4 are corrupt
  parity_faults(count);

  // LWR through the write FMMU
  regs_datagram(CMD_LWR, 32'h0002_0000, '{8'h0F}, "LWR of bits 3:0 of 0x1C01", reply, wkc);
  check(wkc == 0,
        $sformatf("LWR into a byte with bad parity: WKC %0d, expected 0 because the read-modify-write is not written (specification 7.2)",
                  wkc));
  parity_counted("LWR of bits 3:0 of 0x1C01", count);
  parity_still_bad(PARITY_WRITE_BYTE, "0x1C01 after the LWR", count);

  // LRW through the read and write FMMU
  regs_datagram(CMD_LRW, 32'h0003_0000, '{8'h05}, "LRW of bits 3:0 of 0x1C02", reply, wkc);
  check(wkc == 0 && regs_byte(reply, 0) == 8'h05,
        $sformatf("LRW into a byte with bad parity: WKC %0d and 0x%02x, expected WKC 0 and its input 0x05 (specification 7.2)",
                  wkc, regs_byte(reply, 0)));
  parity_counted("LRW of bits 3:0 of 0x1C02", count);
  parity_still_bad(PARITY_LRW_BYTE, "0x1C02 after the LRW", count);

  parity_whole_writes_clear("parity under a read-modify-write");
endtask

// ----------------------------------------------------------------------------
// Parity error through the write bypass
// ----------------------------------------------------------------------------
// Each FMMU maps bits 7:4 of the first logical byte onto bits 3:0 of its
// physical byte and bits 1:0 of the second onto bits 5:4, so both logical
// bytes make a partial write of one bad byte. The second read takes its data
// from the first write, which is not made, and must be treated as bad too.
task automatic test_parity_write_bypass();
  bytes_t reply;
  int     wkc;
  int     count;

  power_up(4'b0001);
  configure_station();
  one(CMD_FPWR, phys(STATION, PARITY_WRITE_BYTE), '{8'hA6, 8'h93}, "bytes with good parity");
  one(CMD_FPWR, phys(STATION, 16'h0600), fmmu_image(32'h0002_0000, 2, 4, 1, PARITY_WRITE_BYTE, 0, 2),
      "FMMU 0 writes bits 5:0 of 0x1C01 from two logical bytes");
  one(CMD_FPWR, phys(STATION, 16'h0610), fmmu_image(32'h0003_0000, 2, 4, 1, PARITY_LRW_BYTE, 0, 3),
      "FMMU 1 reads and writes bits 5:0 of 0x1C02 from two logical bytes");

  // Bit 5 of each stored byte flips
  parity_faults(count);

  // LWR, both logical bytes into 0x1C01
  regs_datagram(CMD_LWR, 32'h0002_0000, '{8'h50, 8'h02}, "LWR of bits 5:0 of 0x1C01", reply, wkc);
  check(wkc == 0,
        $sformatf("two-byte LWR into a byte with bad parity: WKC %0d, expected 0 because neither read-modify-write is written (specification 7.2)",
                  wkc));
  parity_counted("LWR of bits 5:0 of 0x1C01", count);
  parity_still_bad(PARITY_WRITE_BYTE, "0x1C01 after the two-byte LWR", count);

  // LRW, both logical bytes through 0x1C02
  regs_datagram(CMD_LRW, 32'h0003_0000, '{8'hC5, 8'h01}, "LRW of bits 5:0 of 0x1C02", reply, wkc);
  check(wkc == 0 && regs_byte(reply, 0) == 8'hC5 && regs_byte(reply, 1) == 8'h01,
        $sformatf("two-byte LRW through a byte with bad parity: WKC %0d and 0x%02x 0x%02x, expected WKC 0 and its input 0xC5 0x01 (specification 5.3, 7.2)",
                  wkc, regs_byte(reply, 0), regs_byte(reply, 1)));
  parity_counted("LRW of bits 5:0 of 0x1C02", count);
  parity_still_bad(PARITY_LRW_BYTE, "0x1C02 after the two-byte LRW", count);

  parity_whole_writes_clear("parity through the write bypass");
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
`TB_TEST("eeprom_read_error",     test_eeprom_read_error())
`TB_TEST("io_refused_count",      test_io_refused_count())
`TB_TEST("dl_event_window",       test_dl_event_window())
`TB_TEST("parity_partial_write",  test_parity_partial_write())
`TB_TEST("parity_write_bypass",   test_parity_write_bypass())
