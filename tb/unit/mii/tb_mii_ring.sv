// ============================================================================
// tb_mii_ring.sv
// Unit testbench of four MII ports with the port ring
// ============================================================================

`timescale 1ns/1ps

module tb_mii_ring;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // TX_CLK is locked to the core clock with a random phase. Each RX_CLK runs
  // at its own offset, in ppm of the local clock, and can be stopped.
  localparam int SET_TIME_CYCLES = 10000;   // 100 us of the specification

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [1:0] core_phase = 2'd0;
  always @(posedge clk) core_phase <= core_phase + 2'd1;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [3:0] rx_clk = '0, tx_clk = '0;
  bit   [3:0] rx_run = 4'hF, tx_run = 4'hF;
  real        rx_half [4] = '{20.0, 20.0, 20.0, 20.0};
  real        tx_phase [4];

  for (genvar p = 0; p < 4; p++) begin : g_clocks
    initial begin
      #(1.0 + 3.7 * p);
      forever begin
        if (rx_run[p]) begin
          #(rx_half[p]);
          rx_clk[p] = ~rx_clk[p];
        end else #1;
      end
    end
    initial begin
      #(tx_phase[p]);
      forever begin
        #20;
        if (tx_run[p]) tx_clk[p] = ~tx_clk[p];
      end
    end
  end

  // ==========================================================================
  // DUT: four ports, the ring and a processing unit stand-in
  // ==========================================================================
  logic       rst_n = 1'b0;
  logic [3:0] rx_dv = '0, rx_er = '0, link_pin = '0;
  logic [3:0] rxd [4];
  logic [3:0] tx_en;
  logic [3:0] txd [4];

  nibble_t    rx_stream [NUM_PORTS];
  nibble_t    tx_stream [NUM_PORTS];
  logic [1:0] rx_read_phase [NUM_PORTS];
  logic [1:0] tx_load_phase [NUM_PORTS];
  logic [3:0] rx_sof, tx_ready, tx_busy, port_up, link_up, port_open;
  logic [3:0] ev_crc_err, ev_rx_err, ev_lost_link, ev_underrun, rx_fcs_bad;
  logic [7:0] loop_ctrl = 8'h00;
  logic       loop_ctrl_write = 1'b0;
  nibble_t    epu_in, epu_out;
  logic       port0_open;

  initial foreach (rxd[p]) rxd[p] = 4'h0;

  for (genvar p = 0; p < 4; p++) begin : g_ports
    mii_port #(.PORT(p)) u_port (
      .clk_core(clk), .rst_core_n(rst_n),
      .rx_clk(rx_clk[p]), .rx_dv(rx_dv[p]), .rx_er(rx_er[p]), .rxd(rxd[p]),
      .tx_clk(tx_clk[p]), .tx_en(tx_en[p]), .txd(txd[p]), .link_pin(link_pin[p]),
      .core_phase, .rx_read_phase(rx_read_phase[p]), .rx_out(rx_stream[p]), .rx_sof(rx_sof[p]),
      .tx_in(tx_stream[p]), .tx_load_phase(tx_load_phase[p]), .tx_ready(tx_ready[p]),
      .tx_busy(tx_busy[p]), .port_up(port_up[p]), .link_up(link_up[p]),
      .ev_crc_err(ev_crc_err[p]), .ev_rx_err(ev_rx_err[p]), .ev_lost_link(ev_lost_link[p]),
      .ev_underrun(ev_underrun[p]), .rx_fcs_bad(rx_fcs_bad[p])
    );
  end

  port_ring u_ring (
    .clk_core(clk), .rst_core_n(rst_n),
    .rx(rx_stream), .rx_read_phase, .tx(tx_stream), .tx_load_phase,
    .tx_ready, .tx_busy, .port_up, .rx_sof, .rx_fcs_bad, .loop_ctrl, .loop_ctrl_write, .port_open,
    .epu_in, .epu_out, .port0_open
  );

  // The stand-in delays every strobe by EPU_LATENCY and can raise cut on
  // one nibble of the next frame (cut_at counts dv nibbles from 0, and the
  // value -2 cuts on the frame-end marker).
  nibble_t epu_pipe [EPU_LATENCY];
  int      cut_at = -1;
  int      epu_nibble = 0;
  always @(posedge clk) begin
    nibble_t incoming;
    incoming = epu_in;
    if (incoming.stb && incoming.dv) begin
      if (epu_nibble == cut_at) incoming.cut = 1'b1;
      epu_nibble++;
    end else if (incoming.stb) begin
      if (cut_at == -2 && epu_nibble > 0) incoming.cut = 1'b1;
      if (epu_nibble > 0) cut_at = -1;
      epu_nibble = 0;
    end
    epu_pipe[0] <= incoming;
    for (int i = 1; i < EPU_LATENCY; i++) epu_pipe[i] <= epu_pipe[i - 1];
  end
  assign epu_out = epu_pipe[EPU_LATENCY - 1];

  // ==========================================================================
  // Frames
  // ==========================================================================
  class frame_c;
    logic [3:0] nibbles [$];
  endclass

  function automatic logic [31:0] crc_of(logic [3:0] nibbles [$]);
    logic [31:0] crc;
    crc = CRC32_INIT;
    foreach (nibbles[i]) crc = crc32_nibble(crc, nibbles[i]);
    return crc;
  endfunction

  // Preamble, SFD, bytes and FCS as MII nibbles
  function automatic frame_c make_frame(int length, int tag, bit bad_fcs = 0);
    frame_c f;
    logic [3:0] body [$];
    logic [31:0] fcs;
    f = new();
    for (int i = 0; i < length - 4; i++) begin
      logic [7:0] value;
      value = (i < 6) ? 8'hFF : (i == 6) ? 8'(tag) : (i == 12) ? 8'h88 : (i == 13) ? 8'hA4 : 8'($urandom);
      body.push_back(value[3:0]);
      body.push_back(value[7:4]);
    end
    fcs = ~crc_of(body);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 8; i++) body.push_back(fcs[4 * i +: 4]);
    for (int i = 0; i < 15; i++) f.nibbles.push_back(4'h5);
    f.nibbles.push_back(4'hD);
    foreach (body[i]) f.nibbles.push_back(body[i]);
    return f;
  endfunction

  // Output of a frame cut before nibble index cut_index: the nibbles before
  // it, a zero nibble to complete an open byte and the inverted FCS.
  function automatic frame_c cut_frame(frame_c f, int cut_index);
    frame_c out;
    logic [3:0] body [$];
    logic [31:0] tail;
    out = new();
    for (int i = 0; i < cut_index && i < f.nibbles.size(); i++) begin
      out.nibbles.push_back(f.nibbles[i]);
      if (i >= 16) body.push_back(f.nibbles[i]);
    end
    if (cut_index > 16 && body.size() % 2 == 1) begin
      out.nibbles.push_back(4'h0);
      body.push_back(4'h0);
    end
    tail = crc_of(body);
    if (cut_index <= 16) tail = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) out.nibbles.push_back(tail[4 * i +: 4]);
    return out;
  endfunction

  // ==========================================================================
  // PHY models
  // ==========================================================================
  // RX data change at the falling RX_CLK edge, 20 ns from each sampling edge.
  task automatic rx_send(int p, frame_c f, int er_at = -1, int stop_at = -1);
    foreach (f.nibbles[i]) begin
      if (i == stop_at) begin
        rx_run[p] = 1'b0;
        return;
      end
      @(negedge rx_clk[p]);
      rx_dv[p] = 1'b1;
      rx_er[p] = (i == er_at);
      rxd[p]   = f.nibbles[i];
    end
    @(negedge rx_clk[p]);
    rx_dv[p] = 1'b0;
    rx_er[p] = 1'b0;
    rxd[p]   = 4'h0;
    repeat (24) @(negedge rx_clk[p]);
  endtask

  frame_c tx_frames [4][$];
  frame_c tx_current [4];
  for (genvar p = 0; p < 4; p++) begin : g_capture
    always @(posedge tx_clk[p]) begin
      if (tx_en[p]) begin
        if (tx_current[p] == null) tx_current[p] = new();
        tx_current[p].nibbles.push_back(txd[p]);
      end else if (tx_current[p] != null) begin
        tx_frames[p].push_back(tx_current[p]);
        tx_current[p] = null;
      end
    end
  end

  // ==========================================================================
  // Stream and event monitors
  // ==========================================================================
  int     grid_errors, phase_errors, marker_errors;
  int     marker_cuts_epu, marker_cuts_tx [4];
  longint last_rx_stb [4], last_tx_stb [4];
  bit     rx_in_frame [4], tx_in_frame [4];
  int     count_crc [4], count_rx_err [4], count_lost [4], count_underrun [4];
  string  grid_text;

  initial foreach (last_rx_stb[p]) begin last_rx_stb[p] = -100; last_tx_stb[p] = -100; end

  always @(posedge clk) begin
    if (epu_out.stb && !epu_out.dv && epu_out.cut) marker_cuts_epu++;
    for (int p = 0; p < 4; p++) begin
      if (tx_stream[p].stb && !tx_stream[p].dv && tx_stream[p].cut) marker_cuts_tx[p]++;
      if (ev_crc_err[p])   count_crc[p]++;
      if (ev_rx_err[p])    count_rx_err[p]++;
      if (ev_lost_link[p]) count_lost[p]++;
      if (ev_underrun[p])  count_underrun[p]++;

      // RX stream: strobes of a frame and its marker four cycles apart
      if (rx_stream[p].stb) begin
        if (rx_in_frame[p] && cycle - last_rx_stb[p] != SLOT_CYCLES) begin
          grid_errors++;
          grid_text = $sformatf("rx %0d strobe %0d cycles after the last at %0d", p, cycle - last_rx_stb[p], cycle);
        end
        rx_in_frame[p] = rx_stream[p].dv && !rx_stream[p].cut;
        last_rx_stb[p] = cycle;
      end

      // TX stream: the same, and only in the load phase
      if (tx_stream[p].stb) begin
        if (tx_ready[p] && core_phase != tx_load_phase[p]) phase_errors++;
        if (tx_in_frame[p] && cycle - last_tx_stb[p] != SLOT_CYCLES) begin
          grid_errors++;
          grid_text = $sformatf("tx %0d strobe %0d cycles after the last at %0d", p, cycle - last_tx_stb[p], cycle);
        end
        tx_in_frame[p] = tx_stream[p].dv && !tx_stream[p].cut;
        last_tx_stb[p] = cycle;
      end
      if (tx_in_frame[p] && cycle - last_tx_stb[p] > SLOT_CYCLES) begin
        marker_errors++;
        tx_in_frame[p] = 1'b0;
      end
    end
  end

  function automatic void clear_events();
    foreach (count_crc[p]) begin
      count_crc[p] = 0; count_rx_err[p] = 0; count_lost[p] = 0; count_underrun[p] = 0;
      tx_frames[p].delete();
    end
  endfunction

  function automatic int event_total();
    int total;
    total = 0;
    foreach (count_crc[p]) total += count_crc[p] + count_rx_err[p] + count_lost[p] + count_underrun[p];
    return total;
  endfunction

  // ==========================================================================
  // Route model
  // ==========================================================================
  // Ring order: port 0, processing unit, port 3, port 1, port 2.
  function automatic int route(int source, bit [3:0] open);
    int order [5] = '{0, 4, 3, 1, 2};
    int position;
    bit through_epu;
    if (!open[source]) return -1;
    position = 0;
    foreach (order[i]) if (order[i] == source) position = i;
    for (int step = 1; step <= 5; step++) begin
      int element;
      element = order[(position + step) % 5];
      if (element == 4) begin
        if (through_epu) return -1;
        through_epu = 1'b1;
      end else if (open[element]) return element;
    end
    return -1;
  endfunction

  function automatic bit same_frame(frame_c got, frame_c want, output string why);
    why = "";
    if (got == null) begin
      why = "no frame";
      return 1'b0;
    end
    for (int i = 0; i < want.nibbles.size() || i < got.nibbles.size(); i++) begin
      if (i >= got.nibbles.size()) begin
        why = $sformatf("short, %0d of %0d nibbles", got.nibbles.size(), want.nibbles.size());
        return 1'b0;
      end
      if (i >= want.nibbles.size()) begin
        why = $sformatf("long, %0d of %0d nibbles", got.nibbles.size(), want.nibbles.size());
        return 1'b0;
      end
      if (got.nibbles[i] !== want.nibbles[i]) begin
        why = $sformatf("nibble %0d is 0x%h, expected 0x%h", i, got.nibbles[i], want.nibbles[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A cut frame matches when some cut position gives exactly its nibbles
  function automatic int cut_position(frame_c got, frame_c f);
    string why;
    if (got == null) return -1;
    for (int c = 0; c <= f.nibbles.size(); c++)
      if (same_frame(got, cut_frame(f, c), why)) return c;
    return -1;
  endfunction

  task automatic wait_quiet();
    repeat (400) @(posedge clk);
    while (tx_en != 0 || tx_busy != 0) @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  // Sends one frame at a port and checks where it leaves and in what form
  task automatic pass_frame(string name, int source, frame_c f, int dest, frame_c want = null);
    string why;
    bit ok;
    frame_c got;
    if (want == null) want = f;
    foreach (tx_frames[p]) tx_frames[p].delete();
    rx_send(source, f);
    wait_quiet();
    ok = 1'b1;
    why = "";
    for (int p = 0; p < 4; p++) begin
      int expected_count;
      expected_count = (p == dest) ? 1 : 0;
      if (tx_frames[p].size() != expected_count) begin
        ok = 1'b0;
        why = $sformatf("%0d frames at TX %0d, expected %0d", tx_frames[p].size(), p, expected_count);
      end
    end
    if (ok && dest >= 0) ok = same_frame(tx_frames[dest][0], want, why);
    check(name, ok, why);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Power-up and set time
  // --------------------------------------------------------------------------
  task automatic test_power_up();
    longint link_at, up_at [4];
    int early;
    @(posedge clk);
    link_pin = 4'hF;
    link_at = cycle;
    foreach (up_at[p]) up_at[p] = -1;
    while (port_up != 4'hF && cycle < link_at + 4 * SET_TIME_CYCLES) begin
      @(posedge clk);
      foreach (up_at[p]) if (port_up[p] && up_at[p] < 0) up_at[p] = cycle;
    end
    check("power_up_all_ports_up", port_up == 4'hF, $sformatf("port_up %b", port_up));
    early = 0;
    foreach (up_at[p]) if (up_at[p] >= 0 && up_at[p] - link_at < SET_TIME_CYCLES) early++;
    $display("  port_up %0d, %0d, %0d, %0d cycles after link", up_at[0] - link_at, up_at[1] - link_at,
             up_at[2] - link_at, up_at[3] - link_at);
    check("power_up_set_time_100us", early == 0, $sformatf("%0d ports up before %0d cycles", early, SET_TIME_CYCLES));
    check_eq("power_up_tx_ready", tx_ready, 4'hF);
    check_eq("power_up_no_lost_link_event", count_lost[0] + count_lost[1] + count_lost[2] + count_lost[3], 0);
  endtask

  // --------------------------------------------------------------------------
  // Ring order with every set of closed ports
  // --------------------------------------------------------------------------
  task automatic test_ring_order();
    int wrong, frames;
    wrong = 0;
    frames = 0;
    for (int combination = 0; combination < 16; combination++) begin
      bit [3:0] open;
      open = 4'(combination);
      for (int p = 0; p < 4; p++) loop_ctrl[2 * p +: 2] = open[p] ? 2'd0 : 2'd3;
      wait_quiet();
      if (port_open !== open) begin
        wrong++;
        $display("  port_open %b for loop setting of %b", port_open, open);
      end
      check_eq($sformatf("ring_port0_open_%b", open), port0_open, open[0]);
      for (int source = 0; source < 4; source++) begin
        frame_c f;
        int dest;
        string why;
        f = make_frame(64, 16 * combination + source);
        dest = route(source, open);
        if (combination == 15 && source == 1 && perturbed("ring_route")) dest = 0;
        foreach (tx_frames[p]) tx_frames[p].delete();
        rx_send(source, f);
        wait_quiet();
        frames++;
        for (int p = 0; p < 4; p++) begin
          if (tx_frames[p].size() != (p == dest ? 1 : 0)) begin
            wrong++;
            if (wrong < 8) $display("  open %b, RX %0d: %0d frames at TX %0d, route gives %0d", open, source,
                                    tx_frames[p].size(), p, dest);
          end else if (p == dest && !same_frame(tx_frames[p][0], f, why)) begin
            wrong++;
            if (wrong < 8) $display("  open %b, RX %0d to TX %0d: %s", open, source, p, why);
          end
        end
      end
    end
    check("ring_order_all_combinations", wrong == 0, $sformatf("%0d wrong of %0d frames", wrong, frames));
    loop_ctrl = 8'h00;
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Long frames at the clock offset limits
  // --------------------------------------------------------------------------
  task automatic test_long_frames(real offset_ppm);
    frame_c sent1 [$], sent3 [$];
    int wrong;
    string why, name;
    name = $sformatf("long_frames_%0dppm", int'(offset_ppm));
    rx_half[1] = 20.0 * (1.0 - offset_ppm * 1.0e-6);
    rx_half[3] = 20.0 * (1.0 - offset_ppm * 1.0e-6);
    wait_quiet();
    clear_events();
    grid_errors = 0; phase_errors = 0; marker_errors = 0;
    for (int k = 0; k < 3; k++) begin
      sent1.push_back(make_frame(1522, 32 + k));
      sent3.push_back(make_frame(1522, 48 + k));
    end
    fork
      foreach (sent1[k]) rx_send(1, sent1[k]);
      foreach (sent3[k]) rx_send(3, sent3[k]);
    join
    wait_quiet();
    wrong = 0;
    why = "";
    if (tx_frames[2].size() != 3 || tx_frames[1].size() != 3) begin
      wrong++;
      why = $sformatf("%0d frames at TX 2 and %0d at TX 1", tx_frames[2].size(), tx_frames[1].size());
    end else begin
      foreach (sent1[k]) if (!same_frame(tx_frames[2][k], sent1[k], why)) wrong++;
      foreach (sent3[k]) if (!same_frame(tx_frames[1][k], sent3[k], why)) wrong++;
    end
    check({name, "_data"}, wrong == 0, why);
    check_eq({name, "_no_underrun_or_rx_error"}, count_underrun[1] + count_underrun[3] + count_rx_err[1] + count_rx_err[3], 0);
    check_eq({name, "_no_crc_error"}, count_crc[1] + count_crc[3], 0);
    check_eq({name, "_slot_grid"}, grid_errors + marker_errors, 0);
    if (grid_errors) $display("  %s", grid_text);
    check_eq({name, "_load_phase"}, phase_errors, 0);
    rx_half[1] = 20.0;
    rx_half[3] = 20.0;
  endtask

  // --------------------------------------------------------------------------
  // Receive errors
  // --------------------------------------------------------------------------
  task automatic test_rx_errors();
    frame_c f;
    wait_quiet();
    clear_events();
    f = make_frame(80, 7, 1);
    pass_frame("crc_error_frame_forwarded_unchanged", 1, f, 2);
    check_eq("crc_error_event", count_crc[1], 1);
    check_eq("crc_error_no_rx_error", count_rx_err[1], 0);

    clear_events();
    f = make_frame(80, 8);
    foreach (tx_frames[p]) tx_frames[p].delete();
    rx_send(1, f, 16 + 41);
    wait_quiet();
    check("rx_er_frame_cut_at_nibble", tx_frames[2].size() == 1, $sformatf("%0d frames", tx_frames[2].size()));
    if (tx_frames[2].size() == 1) begin
      string why;
      check("rx_er_cut_tail", same_frame(tx_frames[2][0], cut_frame(f, 16 + 41), why), why);
    end
    check_eq("rx_er_event", count_rx_err[1], 1);
    check_eq("rx_er_no_crc_event", count_crc[1], 0);
  endtask

  // --------------------------------------------------------------------------
  // Cut handling at TX
  // --------------------------------------------------------------------------
  task automatic test_tx_cut();
    frame_c f;
    int positions [5] = '{40, 41, 16, 10, -2};
    foreach (positions[k]) begin
      frame_c want;
      f = make_frame(70, 60 + k);
      cut_at = positions[k];
      if (positions[k] < 0) begin
        want = cut_frame(f, f.nibbles.size());
      end else begin
        want = cut_frame(f, positions[k]);
      end
      marker_cuts_epu = 0;
      marker_cuts_tx[3] = 0;
      pass_frame($sformatf("tx_cut_at_%s", positions[k] < 0 ? "frame_end_marker" : $sformatf("nibble_%0d", positions[k])),
                 0, f, 3, want);
      if (positions[k] < 0) begin
        check_eq("tx_cut_marker_leaves_processing_unit", marker_cuts_epu, 1);
        check_eq("tx_cut_marker_reaches_tx_input", marker_cuts_tx[3], 1);
      end
      cut_at = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stopped RX_CLK and link loss
  // --------------------------------------------------------------------------
  task automatic test_stopped_clock();
    frame_c f;
    longint stopped_at, down_at, restart_at, up_at;
    string why;
    wait_quiet();
    clear_events();
    f = make_frame(200, 9);
    rx_send(1, f, -1, 16 + 150);
    stopped_at = cycle;
    down_at = -1;
    while (cycle < stopped_at + 200) begin
      @(posedge clk);
      if (!port_up[1] && down_at < 0) down_at = cycle;
    end
    wait_quiet();
    check("stopped_rx_clk_one_frame", tx_frames[2].size() == 1, $sformatf("%0d frames", tx_frames[2].size()));
    if (tx_frames[2].size() == 1) begin
      int position;
      position = cut_position(tx_frames[2][0], f);
      check("stopped_rx_clk_cut_with_inverted_fcs", position >= 0, "output is not a cut of the input frame");
      check("stopped_rx_clk_no_repeated_nibble", position >= 16 && position <= 16 + 150,
            $sformatf("cut after %0d nibbles, %0d were received", position, 16 + 150));
    end
    check_eq("stopped_rx_clk_underrun_event", count_underrun[1], 1);
    check_eq("stopped_rx_clk_lost_link_event", count_lost[1], 1);
    // the clock counts as stopped after 20 cycles, plus its synchronizer
    check("stopped_rx_clk_port_down_after_five_nibble_times",
          down_at >= 0 && down_at - stopped_at >= 18 && down_at - stopped_at <= 30,
          $sformatf("down %0d cycles after the clock stopped", down_at - stopped_at));
    $display("  port 1 down %0d cycles after its RX_CLK stopped", down_at - stopped_at);

    // the port comes back once its clock runs again
    rx_dv[1] = 1'b0;
    rx_run[1] = 1'b1;
    restart_at = cycle;
    while (!port_up[1] && cycle < restart_at + 4 * SET_TIME_CYCLES) @(posedge clk);
    up_at = cycle;
    check("stopped_rx_clk_port_reopens", port_up[1], "");
    $display("  port 1 up %0d cycles after its RX_CLK restarted", up_at - restart_at);
    wait_quiet();
    pass_frame("stopped_rx_clk_traffic_after_reopen", 1, make_frame(64, 10), 2);
  endtask

  task automatic test_link_loss();
    frame_c f, g;
    longint drop_at, down_at;
    wait_quiet();
    clear_events();
    f = make_frame(300, 11);
    fork
      rx_send(1, f);
      begin
        repeat (16 + 300) @(posedge rx_clk[1]);
        @(posedge clk);
        link_pin[1] = 1'b0;
        drop_at = cycle;
        down_at = -1;
        while (cycle < drop_at + 50) begin
          @(posedge clk);
          if (!port_up[1] && down_at < 0) down_at = cycle;
        end
      end
    join
    wait_quiet();
    check("link_loss_port_down_at_once", down_at >= 0 && down_at - drop_at <= 5,
          $sformatf("down %0d cycles after LINK fell", down_at - drop_at));
    check_eq("link_loss_lost_link_event", count_lost[1], 1);
    check("link_loss_frame_in_flight_cut", tx_frames[2].size() == 1 &&
          tx_frames[2][0].nibbles.size() < f.nibbles.size(), $sformatf("%0d frames", tx_frames[2].size()));
    if (tx_frames[2].size() == 1)
      check("link_loss_cut_with_inverted_fcs", cut_position(tx_frames[2][0], f) >= 0,
            "output is not a cut of the input frame");

    // port 1 is skipped, so RX 3 reaches TX 2
    pass_frame("link_loss_ring_skips_port", 3, make_frame(64, 12), 2);
    link_pin[1] = 1'b1;
    while (!port_up[1]) @(posedge clk);
    wait_quiet();
    pass_frame("link_loss_port_rejoins", 3, make_frame(64, 13), 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    real long_ppm;
    start("mii_port with port_ring");
    foreach (tx_phase[p]) tx_phase[p] = 0.5 + $urandom_range(0, 3900) / 100.0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    test_power_up();
    pass_frame("forward_rx1_to_tx2", 1, make_frame(64, 1), 2);
    pass_frame("forward_rx2_to_tx0", 2, make_frame(64, 2), 0);
    pass_frame("forward_rx3_to_tx1", 3, make_frame(64, 3), 1);
    pass_frame("process_rx0_to_tx3", 0, make_frame(64, 4), 3);
    check_eq("forward_no_events", event_total(), 0);
    test_long_frames(200.0);
    test_long_frames(-200.0);
    test_rx_errors();
    test_tx_cut();
    test_stopped_clock();
    test_link_loss();
    test_ring_order();
    check_eq("slot_grid_all_tests", grid_errors + marker_errors, 0);
    check_eq("load_phase_all_tests", phase_errors, 0);
    finish();
  end

  initial begin
    #50ms;
    check("time_limit", 0, "simulation did not finish");
    finish();
  end

endmodule
