// ============================================================================
// tb_line.sv
// Distributed clocks over three terminals in a line
// ============================================================================

`timescale 1ps / 1ps

module tb_line #(
  parameter string FW_HEX         = "",
  parameter int    FW_PROTECT_END = 0,
  parameter string SII_HEX        = ""
);
  import tb_pkg::*;
  import floe_esc_pkg::*;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic       reset_n = 1'b0;
  logic [3:0] a_rx_clk, a_rx_dv, a_rx_er, a_tx_clk, a_tx_en, a_link;
  logic [3:0] b_rx_clk, b_rx_dv, b_rx_er, b_tx_clk, b_tx_en, b_link;
  logic [3:0] c_rx_clk, c_rx_dv, c_rx_er, c_tx_clk, c_tx_en, c_link;
  logic [3:0] a_rxd [4], a_txd [4];
  logic [3:0] b_rxd [4], b_txd [4];
  logic [3:0] c_rxd [4], c_txd [4];
  logic       link_ab, link_bc;

  // Closed ports have no link and no PHY clocks
  for (genvar p = 2; p < 4; p++) begin : g_closed_ab
    assign a_rx_clk[p] = 1'b0;
    assign a_rx_dv[p]  = 1'b0;
    assign a_rx_er[p]  = 1'b0;
    assign a_rxd[p]    = 4'h0;
    assign a_tx_clk[p] = 1'b0;
    assign a_link[p]   = 1'b0;
    assign b_rx_clk[p] = 1'b0;
    assign b_rx_dv[p]  = 1'b0;
    assign b_rx_er[p]  = 1'b0;
    assign b_rxd[p]    = 4'h0;
    assign b_tx_clk[p] = 1'b0;
    assign b_link[p]   = 1'b0;
  end

  for (genvar p = 1; p < 4; p++) begin : g_closed_c
    assign c_rx_clk[p] = 1'b0;
    assign c_rx_dv[p]  = 1'b0;
    assign c_rx_er[p]  = 1'b0;
    assign c_rxd[p]    = 4'h0;
    assign c_tx_clk[p] = 1'b0;
    assign c_link[p]   = 1'b0;
  end

  assign a_link[1] = link_ab;
  assign b_link[0] = link_ab;
  assign b_link[1] = link_bc;
  assign c_link[0] = link_bc;

  // --------------------------------------------------------------------------
  // Master PHY, links and terminals
  // --------------------------------------------------------------------------
  tb_mii_phy #(.PORT(0)) master_phy (
    .rx_clk (a_rx_clk[0]), .rx_dv (a_rx_dv[0]), .rx_er (a_rx_er[0]), .rxd (a_rxd[0]),
    .tx_clk (a_tx_clk[0]), .tx_en (a_tx_en[0]), .txd   (a_txd[0]),  .link (a_link[0])
  );

  tb_line_link link_a_b (
    .up_rx_clk   (a_rx_clk[1]), .up_rx_dv   (a_rx_dv[1]), .up_rx_er   (a_rx_er[1]), .up_rxd   (a_rxd[1]),
    .up_tx_clk   (a_tx_clk[1]), .up_tx_en   (a_tx_en[1]), .up_txd     (a_txd[1]),
    .down_rx_clk (b_rx_clk[0]), .down_rx_dv (b_rx_dv[0]), .down_rx_er (b_rx_er[0]), .down_rxd (b_rxd[0]),
    .down_tx_clk (b_tx_clk[0]), .down_tx_en (b_tx_en[0]), .down_txd   (b_txd[0]),
    .link        (link_ab)
  );

  tb_line_link link_b_c (
    .up_rx_clk   (b_rx_clk[1]), .up_rx_dv   (b_rx_dv[1]), .up_rx_er   (b_rx_er[1]), .up_rxd   (b_rxd[1]),
    .up_tx_clk   (b_tx_clk[1]), .up_tx_en   (b_tx_en[1]), .up_txd     (b_txd[1]),
    .down_rx_clk (c_rx_clk[0]), .down_rx_dv (c_rx_dv[0]), .down_rx_er (c_rx_er[0]), .down_rxd (c_rxd[0]),
    .down_tx_clk (c_tx_clk[0]), .down_tx_en (c_tx_en[0]), .down_txd   (c_txd[0]),
    .link        (link_bc)
  );

  tb_line_terminal #(.FW_HEX(FW_HEX), .FW_PROTECT_END(FW_PROTECT_END), .SII_HEX(SII_HEX)) term_a (
    .reset_n (reset_n), .rx_clk (a_rx_clk), .rx_dv (a_rx_dv), .rx_er (a_rx_er), .rxd (a_rxd),
    .tx_clk  (a_tx_clk), .tx_en (a_tx_en), .txd (a_txd), .link (a_link)
  );

  tb_line_terminal #(.FW_HEX(FW_HEX), .FW_PROTECT_END(FW_PROTECT_END), .SII_HEX(SII_HEX)) term_b (
    .reset_n (reset_n), .rx_clk (b_rx_clk), .rx_dv (b_rx_dv), .rx_er (b_rx_er), .rxd (b_rxd),
    .tx_clk  (b_tx_clk), .tx_en (b_tx_en), .txd (b_txd), .link (b_link)
  );

  tb_line_terminal #(.FW_HEX(FW_HEX), .FW_PROTECT_END(FW_PROTECT_END), .SII_HEX(SII_HEX)) term_c (
    .reset_n (reset_n), .rx_clk (c_rx_clk), .rx_dv (c_rx_dv), .rx_er (c_rx_er), .rxd (c_rxd),
    .tx_clk  (c_tx_clk), .tx_en (c_tx_en), .txd (c_txd), .link (c_link)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic real rng_real(real low, real high);
    return low + (high - low) * real'(rng_next() % 1000001) / 1.0e6;
  endfunction

  function automatic longint rng_range(longint low, longint high);
    return low + longint'(rng_next() % longint'(high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int  STATION_A   = 16'h1001;
  localparam int  STATION_B   = 16'h1002;
  localparam int  STATION_C   = 16'h1003;
  localparam int  LIMIT_NS    = 20;
  int             stations [3] = '{STATION_A, STATION_B, STATION_C};
  // Processing less forwarding delay, the processing unit pipeline of
  // specification 10.2
  localparam real EXTRA_NS    = real'(10 * EPU_LATENCY);

  string  case_name    = "static";
  real    ppm_a        = 0.0;
  real    ppm_b        = 0.0;
  real    ppm_c        = 0.0;
  real    ppm_master   = 15.0;
  int     telegrams    = 16;
  int     startup_ms   = 20;
  int     startup_us   = 100;
  int     settle_ms    = 5;
  int     check_ms     = 40;
  longint skew_ns      = 0;
  longint limit_ms     = 0;

  // --------------------------------------------------------------------------
  // Frames at the port 0 TX pins of A
  // --------------------------------------------------------------------------
  typedef struct {
    longint at_ps;
    bytes_t data;
  } reply_t;

  reply_t     replies [$];
  reply_t     reply_now;
  bit         reply_active = 1'b0;
  bit         reply_sfd;
  int         reply_nibbles;
  logic [3:0] reply_low;

  always @(posedge a_tx_clk[0]) begin
    if (a_tx_en[0]) begin
      if (!reply_active) begin
        reply_now.at_ps = $time;
        reply_now.data.delete();
        reply_active  = 1'b1;
        reply_sfd     = 1'b0;
        reply_nibbles = 0;
      end
      if (!reply_sfd) begin
        reply_sfd = a_txd[0] == 4'hD;
      end else begin
        if (reply_nibbles % 2 == 0) reply_low = a_txd[0];
        else reply_now.data.push_back({a_txd[0], reply_low});
        reply_nibbles++;
      end
    end else if (reply_active) begin
      reply_active = 1'b0;
      replies.push_back(reply_now);
    end
  end

  // --------------------------------------------------------------------------
  // Master frames
  // --------------------------------------------------------------------------
  int     frame_index = 0;
  bytes_t parsed_data [$];
  int     parsed_wkc  [$];

  function automatic bytes_t le_bytes(longint value, int count);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'(value >> (8 * i)));
    return data;
  endfunction

  function automatic longint le_value(bytes_t data, int at, int count);
    longint value = 0;
    for (int i = count - 1; i >= 0; i--) value = (value << 8) | longint'(data[at + i]);
    return value;
  endfunction

  function automatic void datagram(int cmd, int adp, int ado, bytes_t data);
    tb_frame_datagram(cmd, frame_index, (ado << 16) | (adp & 16'hFFFF), data.size(), 0, 0, 0);
    foreach (data[i]) tb_frame_data(int'(data[i]));
  endfunction

  function automatic void datagram_zero(int cmd, int adp, int ado, int length);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(0);
    datagram(cmd, adp, ado, data);
  endfunction

  function automatic void frame_begin();
    frame_index = frame_index == 255 ? 1 : frame_index + 1;
    tb_frame_clear();
  endfunction

  task automatic frame_send(string tag);
    bytes_t frame;
    int     length = tb_frame_build(0, 16'h88A4, 1, -1, 1, 0);
    for (int i = 0; i < length; i++) frame.push_back(8'(tb_frame_byte(i)));
    master_phy.send(frame, tag, 24, -1, -1, 0, -1, 0, 16, 1'b1);
  endtask

  // Datagram data and working counters of a returned frame
  function automatic bit parse_reply(bytes_t frame);
    int at = 16;
    parsed_data.delete();
    parsed_wkc.delete();
    if (frame.size() < 30 || frame[12] != 8'h88 || frame[13] != 8'hA4 || !fcs_good(frame)) return 1'b0;
    forever begin
      int     length;
      bit     more;
      bytes_t data;
      if (at + 12 > frame.size()) return 1'b0;
      length = int'(frame[at + 6]) | (int'(frame[at + 7] & 8'h07) << 8);
      more   = frame[at + 7][7];
      if (at + 12 + length > frame.size()) return 1'b0;
      for (int i = 0; i < length; i++) data.push_back(frame[at + 10 + i]);
      parsed_data.push_back(data);
      parsed_wkc.push_back(int'(le_value(frame, at + 10 + length, 2)));
      at += 12 + length;
      if (!more) return 1'b1;
    end
  endfunction

  // Sends the frame built so far and waits for it to return at A
  task automatic exchange(string tag, int datagrams, output bit ok);
    int     seen  = replies.size();
    int     index = frame_index;
    longint limit;
    frame_send(tag);
    limit = $time + 500_000_000;
    ok = 1'b0;
    while ($time < limit && !ok) begin
      #(1_000_000);
      while (seen < replies.size() && !ok) begin
        if (replies[seen].data.size() > 17 && replies[seen].data[17] == 8'(index))
          ok = parse_reply(replies[seen].data) && parsed_data.size() == datagrams;
        seen++;
      end
    end
    if (!ok) fail($sformatf("%s: frame did not return whole", tag));
  endtask

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------
  task automatic power_up();
    real    origin_a, origin_b, origin_c;
    longint delay_ab = 90_000 + rng_range(20_000, 120_000) + 220_000;
    longint delay_bc = 90_000 + rng_range(20_000, 120_000) + 220_000;

    origin_a = rng_real(1000.0, 41000.0);
    origin_b = rng_real(1000.0, 41000.0);
    origin_c = rng_real(1000.0, 41000.0);
    term_a.osc.start(ppm_a, origin_a);
    term_b.osc.start(ppm_b, origin_b);
    term_c.osc.start(ppm_c, origin_c);
    #(100_000);

    master_phy.rx_osc.start(ppm_master, $realtime + 1000.0 + rng_real(0.0, 39999.0));
    master_phy.tx_osc.start_locked(term_a.osc.period_ps, term_a.osc.origin_ps, rng_real(0.0, 39999.0));
    master_phy.rx_skew_ps = rng_range(2000, 8000);
    link_a_b.start(ppm_a, term_a.osc.period_ps, term_a.osc.origin_ps, rng_real(0.0, 39999.0),
                   ppm_b, term_b.osc.period_ps, term_b.osc.origin_ps, rng_real(0.0, 39999.0),
                   delay_ab, rng_range(2000, 8000), rng_range(2000, 8000));
    link_b_c.start(ppm_b, term_b.osc.period_ps, term_b.osc.origin_ps, rng_real(0.0, 39999.0),
                   ppm_c, term_c.osc.period_ps, term_c.osc.origin_ps, rng_real(0.0, 39999.0),
                   delay_bc, rng_range(2000, 8000), rng_range(2000, 8000));
    $display("LINECLOCKS %s A=%0.1f B=%0.1f C=%0.1f master=%0.1f ppm, link delays %0.1f and %0.1f ns",
             case_name, ppm_a, ppm_b, ppm_c, ppm_master, real'(delay_ab) / 1000.0, real'(delay_bc) / 1000.0);
    $fflush();

    #(2_000_000);
    reset_n = 1'b1;
    master_phy.link = 1'b1;
    link_a_b.link   = 1'b1;
    link_b_c.link   = 1'b1;

    begin
      longint limit = $time + 400_000_000;
      while ($time < limit && !(term_a.dut.port_up == 4'b0011 && term_b.dut.port_up == 4'b0011 &&
                                term_c.dut.port_up == 4'b0001))
        #(1_000_000);
    end
    check(term_a.dut.port_up == 4'b0011 && term_b.dut.port_up == 4'b0011 && term_c.dut.port_up == 4'b0001,
          $sformatf("ports open: A %04b, B %04b, C %04b", term_a.dut.port_up, term_b.dut.port_up,
                    term_c.dut.port_up));
  endtask

  // --------------------------------------------------------------------------
  // Master set-up, doc/interface.rst 6.1
  // --------------------------------------------------------------------------
  longint offset_b, offset_c;
  longint written_b, written_c;

  function automatic int diff32(longint later, longint earlier);
    return int'(32'(later - earlier));
  endfunction

  task automatic master_setup();
    bit     ok;
    longint receive [3][4];
    longint epu [3];
    int     waits [3][4];
    int     phases [3][4];
    real    sum_ab = 0.0, sum_bc = 0.0, sum_wait_b = 0.0, sum_wait_c = 0.0;
    real    mean_ab, mean_bc, mean_wait_b, mean_wait_c;
    int     good = 0;

    // Station addresses by position
    frame_begin();
    for (int k = 0; k < 3; k++) datagram(CMD_APWR, -k, 16'h0010, le_bytes(stations[k], 2));
    exchange("station addresses", 3, ok);
    check(ok && parsed_wkc[0] == 1 && parsed_wkc[1] == 1 && parsed_wkc[2] == 1,
          "station addresses 0x1001 to 0x1003 written by position");
    if (!ok) return;

    for (int n = 0; n < telegrams; n++) begin
      int  loop_a, loop_b;
      real link_ab, link_bc;

      frame_begin();
      datagram(CMD_BWR, 0, 16'h0900, le_bytes(0, 4));
      exchange($sformatf("latch %0d", n), 1, ok);
      if (!ok || parsed_wkc[0] != 3) begin
        fail($sformatf("latch %0d: working counter %0d, expected 3", n, ok ? parsed_wkc[0] : -1));
        continue;
      end

      frame_begin();
      for (int k = 0; k < 3; k++) datagram_zero(CMD_FPRD, stations[k], 16'h0900, 64);
      exchange($sformatf("receive times %0d", n), 3, ok);
      if (!ok) continue;
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < 4; p++) begin
          receive[k][p] = le_value(parsed_data[k], 4 * p, 4);
          waits[k][p]   = int'(parsed_data[k][16'h38 + p]);
          phases[k][p]  = int'(parsed_data[k][16'h3C + p]);
        end
        epu[k] = le_value(parsed_data[k], 16'h18, 8);
      end

      // Each loop is measured by the terminal in front of it. B forwards the
      // returning frame without its processing unit, so the link A to B gets
      // the difference of the two delays back, and the link B to C, whose
      // far end processes and returns the frame, does not.
      loop_a  = diff32(receive[0][1], receive[0][0]);
      loop_b  = diff32(receive[1][1], receive[1][0]);
      link_ab = (real'(loop_a - loop_b) + EXTRA_NS) / 2.0 -
                real'((waits[0][1] + phases[0][1]) - (waits[1][0] + phases[1][0])) / 2.0;
      link_bc = real'(loop_b) / 2.0 - real'((waits[1][1] + phases[1][1]) - (waits[2][0] + phases[2][0])) / 2.0;
      sum_ab     += link_ab;
      sum_bc     += link_bc;
      sum_wait_b += real'(waits[1][0]);
      sum_wait_c += real'(waits[2][0]);
      good++;
      $display("LINELATCH %s %0d loops %0d %0d ns, links %0.1f %0.1f ns, waits A1 %0d B0 %0d B1 %0d C0 %0d, TX phases A1 %0d B0 %0d B1 %0d C0 %0d",
               case_name, n, loop_a, loop_b, link_ab, link_bc, waits[0][1], waits[1][0], waits[1][1],
               waits[2][0], phases[0][1], phases[1][0], phases[1][1], phases[2][0]);
      $fflush();
    end
    check(good == telegrams, $sformatf("%0d of %0d latch telegrams read back", good, telegrams));
    if (good == 0) return;

    mean_ab     = sum_ab / real'(good);
    mean_bc     = sum_bc / real'(good);
    mean_wait_b = sum_wait_b / real'(good);
    mean_wait_c = sum_wait_c / real'(good);

    // Offsets from the last telegram, its own waits in place of the means
    offset_b  = epu[0] + longint'(mean_ab + real'(waits[1][0]) - mean_wait_b) - epu[1];
    offset_c  = epu[0] + longint'(mean_ab + mean_bc + real'(waits[1][0]) - mean_wait_b +
                                  real'(waits[2][0]) - mean_wait_c) - epu[2];
    written_b = longint'(mean_ab - mean_wait_b);
    written_c = longint'(mean_ab + mean_bc - mean_wait_c);
    $display("LINESETUP %s links %0.2f %0.2f ns, mean waits B0 %0.2f C0 %0.2f ns, delays B %0d C %0d ns, offsets B %0d C %0d ns",
             case_name, mean_ab, mean_bc, mean_wait_b, mean_wait_c, written_b, written_c, offset_b, offset_c);
    $fflush();

    frame_begin();
    datagram(CMD_FPWR, STATION_B, 16'h0928, le_bytes(written_b, 4));
    datagram(CMD_FPWR, STATION_C, 16'h0928, le_bytes(written_c, 4));
    datagram(CMD_FPWR, STATION_B, 16'h0920, le_bytes(offset_b, 8));
    datagram(CMD_FPWR, STATION_C, 16'h0920, le_bytes(offset_c, 8));
    exchange("delays and offsets", 4, ok);
    check(ok && parsed_wkc[0] == 1 && parsed_wkc[1] == 1 && parsed_wkc[2] == 1 && parsed_wkc[3] == 1,
          "system time delays and offsets written to B and C");
  endtask

  // SYNC0 every 1 ms on whole milliseconds of system time, at all three
  task automatic start_sync0();
    bit     ok;
    longint start = (longint'(term_a.dut.system_time) / 1_000_000 + 2) * 1_000_000;
    frame_begin();
    foreach (stations[k]) begin
      datagram(CMD_FPWR, stations[k], 16'h0990, le_bytes(start, 8));
      datagram(CMD_FPWR, stations[k], 16'h09A0, le_bytes(1_000_000, 8));
      datagram(CMD_FPWR, stations[k], 16'h0981, le_bytes(3, 1));
    end
    exchange("SYNC0 set-up", 9, ok);
    check(ok, "SYNC0 every 1 ms started at A, B and C");
  endtask

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------
  // ARMW of the 8-byte system time: A reads it and every later terminal
  // compares the value the frame carries.
  int compares_sent = 0;
  int compare_first_reply = 0;

  task automatic compare(string tag);
    frame_begin();
    datagram_zero(CMD_ARMW, 0, 16'h0910, 8);
    frame_send(tag);
    compares_sent++;
  endtask

  function automatic int compares_good();
    int count = 0;
    for (int k = compare_first_reply; k < replies.size(); k++)
      if (parse_reply(replies[k].data) && parsed_data.size() == 1 && parsed_wkc[0] == 3 &&
          replies[k].data[16] == CMD_ARMW)
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Check at every SYNC0 of B and C
  // --------------------------------------------------------------------------
  // At the start cycle of SYNC0 of a follower its system time is set against
  // the system time of A at the same instant.
  typedef struct {
    longint at_ps;
    real    error;
  } sample_t;

  sample_t samples [2][$];
  longint  setup_end_ps = -1;
  bit      sampling     = 1'b0;
  real     window_worst [2] = '{0.0, 0.0};

  function automatic real ms_since_setup(longint at_ps);
    return real'(at_ps - setup_end_ps) / 1.0e9;
  endfunction

  task automatic take_sample(int which);
    real     error;
    sample_t sample;
    #1;
    while (term_a.edge_now()) #1;
    error = (which == 0 ? term_b.time_at($time) : term_c.time_at($time)) - term_a.time_at($time) -
            real'(skew_ns);
    sample.at_ps = $time;
    sample.error = error;
    samples[which].push_back(sample);
    if (ms_since_setup($time) >= real'(startup_ms + settle_ms) && (error < 0.0 ? -error : error) > window_worst[which])
      window_worst[which] = error < 0.0 ? -error : error;
    $display("LINETRACK %s %s t=%0.3f ms error=%0.2f ns worst=%0.2f ns", case_name, which == 0 ? "B" : "C",
             ms_since_setup($time), error, window_worst[which]);
    $fflush();
  endtask

  always @(posedge term_b.dut.distributed_clocks.sync0_pulse) if (sampling) take_sample(0);
  always @(posedge term_c.dut.distributed_clocks.sync0_pulse) if (sampling) take_sample(1);

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  task automatic judge(int which, int links, int budget);
    string  name = which == 0 ? "B" : "C";
    real    worst = 0.0, settled = -1.0;
    int     over = 0, checked = 0;
    string  verdict;
    foreach (samples[which][k]) begin
      real t    = ms_since_setup(samples[which][k].at_ps);
      real size = samples[which][k].error < 0.0 ? -samples[which][k].error : samples[which][k].error;
      if (size > real'(LIMIT_NS)) settled = -1.0;
      else if (settled < 0.0) settled = t;
      if (t >= real'(startup_ms + settle_ms)) begin
        checked++;
        if (size > worst) worst = size;
        if (size > real'(LIMIT_NS)) over++;
      end
    end
    if (worst <= real'(budget)) verdict = "within";
    else verdict = "exceeded";
    $display("LINERESULT %s %s k=%0d settled=%0.3f ms worst=%0.2f ns over=%0d of %0d budget=%0d ns %s limit=%0d ns",
             case_name, name, links, settled, worst, over, checked, budget, verdict, LIMIT_NS);
    $fflush();
    check(checked >= check_ms - 1, $sformatf("%s: %0d SYNC0 samples checked from %0d ms", name, checked,
                                             startup_ms + settle_ms));
    check(over == 0, $sformatf("%s (k = %0d): system time within %0d ns of A at every SYNC0 from %0d ms (worst %0.2f ns)",
                               name, links, LIMIT_NS, startup_ms + settle_ms, worst));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic run_case();
    power_up();
    master_setup();
    if (fail_count != 0) finish_run();
    setup_end_ps = $time;
    start_sync0();
    compare_first_reply = replies.size();
    sampling = 1'b1;

    // Quick compares while the loops learn the rate, then one every 1 ms
    for (longint n = 0; n < longint'(startup_ms) * 1000 / longint'(startup_us); n++) begin
      longint next = setup_end_ps + n * longint'(startup_us) * 1_000_000;
      if (next > $time) #(next - $time);
      compare($sformatf("startup compare %0d", n));
    end
    for (int n = 0; n < settle_ms + check_ms; n++) begin
      longint next = setup_end_ps + longint'(startup_ms + n) * 1_000_000_000;
      if (next > $time) #(next - $time);
      compare($sformatf("compare %0d", n));
    end
    #(1_500_000_000);
    sampling = 1'b0;

    check(compares_good() >= compares_sent - 1,
          $sformatf("%0d of %0d compare frames returned with working counter 3", compares_good(), compares_sent));
    judge(0, 1, case_name == "static" ? 19 : 16);
    judge(1, 2, case_name == "static" ? 24 : 26);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int  seed = 1;
    real moving_ppm = 40.0;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("telegrams=%d", telegrams));
    void'($value$plusargs("startup_ms=%d", startup_ms));
    void'($value$plusargs("startup_us=%d", startup_us));
    void'($value$plusargs("settle_ms=%d", settle_ms));
    void'($value$plusargs("check_ms=%d", check_ms));
    void'($value$plusargs("line_skew_ns=%d", skew_ns));
    void'($value$plusargs("limit_ms=%d", limit_ms));
    void'($value$plusargs("moving_ppm=%f", moving_ppm));
    rng_state = rng_state ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(rng_next());
    test_name = {"line_", case_name};
    $display("TEST %s seed=%0d", test_name, seed);
    $fflush();

    // A stays the reference at 0 ppm, so simulation time is its time base
    if (case_name == "moving") begin
      ppm_b = moving_ppm;
      ppm_c = -moving_ppm;
    end else if (case_name != "static") begin
      fail($sformatf("unknown case '%s'", case_name));
      finish_run();
    end
    if (telegrams < 1 || startup_us < 10 || check_ms < 1) begin
      fail("telegrams, startup_us or check_ms out of range");
      finish_run();
    end

    if (limit_ms > 0) begin
      fork
        begin
          #(limit_ms * 1_000_000_000);
          fail($sformatf("simulation time limit of %0d ms reached", limit_ms));
          finish_run();
        end
      join_none
    end

    run_case();
    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", pass_count, fail_count);
    if (fail_count != 0 || pass_count == 0) $fatal(1, "test %s failed", test_name);
    $finish;
  endtask

endmodule
