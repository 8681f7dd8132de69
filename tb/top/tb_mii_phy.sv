// ============================================================================
// tb_mii_phy.sv
// MII PHY model with downstream line echo
// ============================================================================

`timescale 1ps / 1ps

module tb_mii_phy
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  output logic       rx_clk,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [3:0] rxd,
  output logic       tx_clk,
  input  logic       tx_en,
  input  logic [3:0] txd,
  output logic       link
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  tb_clock rx_osc (.clk(rx_clk));
  tb_clock tx_osc (.clk(tx_clk));

  longint rx_skew_ps = 4000;     // RXD after the RX_CLK rising edge

  initial link = 1'b0;

  // --------------------------------------------------------------------------
  // Nibble queues
  // --------------------------------------------------------------------------
  localparam int ACT_NONE     = 0;
  localparam int ACT_RX_STOP  = 1;   // hold RX_CLK, abandon the frame
  localparam int ACT_LINK     = 2;   // drop the link, abandon the frame
  localparam int ACT_TX_STOP  = 3;   // hold TX_CLK

  typedef struct {
    bit         dv;
    bit         er;
    logic [3:0] data;
    bit         first;
    bit         last;
    int         action;
    longint     action_ps;
    longint     ready_ps;
    int         gap;
    int         slot;       // descriptor of a testbench frame, -1 for echo
  } nibble_entry_t;

  typedef struct {
    bytes_t data;           // intended bytes, given to the model
    int     er_nibble;
    int     cut_min;
    int     cut_max;
    bit     model_bad;      // the model sees a bad FCS
    bit     model_skip;
    bit     odd;
    bit     strict;
    string  tag;
  } send_desc_t;

  nibble_entry_t scenario_q [$];
  nibble_entry_t echo_q     [$];
  send_desc_t    descs      [int];
  int            desc_next = 0;

  // --------------------------------------------------------------------------
  // Line model
  // --------------------------------------------------------------------------
  bit     echo_enable   = 1'b0;
  longint echo_delay_ps = 400_000;
  int     line_errors   = 0;

  // --------------------------------------------------------------------------
  // Frame send from the scenario
  // --------------------------------------------------------------------------
  // nibbles: number of nibbles after the SFD to send, -1 for all
  task automatic send(bytes_t data, string tag = "", int gap = 24, int er_nibble = -1,
                      int nibbles = -1, int action = ACT_NONE, int action_nibble = -1,
                      longint action_ps = 0, int preamble = 16, bit model_skip = 1'b0,
                      bit model_bad = 1'b0, bit strict = 1'b0);
    send_desc_t    desc;
    nibble_entry_t entry;
    int            total = nibbles < 0 ? 2 * data.size() : nibbles;
    int            slot  = desc_next++;

    desc.data       = data;
    desc.er_nibble  = er_nibble;
    desc.cut_min    = er_nibble;
    desc.cut_max    = er_nibble;
    desc.model_bad  = model_bad || er_nibble >= 0 || action == ACT_RX_STOP || action == ACT_LINK;
    desc.model_skip = model_skip;
    desc.odd        = total % 2 == 1;
    desc.tag        = tag;
    desc.strict     = strict;
    if (action == ACT_RX_STOP || action == ACT_LINK) begin
      desc.cut_min = action_nibble > 10 ? action_nibble - 10 : 0;
      desc.cut_max = action_nibble + 1;
    end
    if (desc.odd)
      desc.data = data[0 : total / 2];
    else if (total / 2 < data.size())
      desc.data = data[0 : total / 2 - 1];
    if (desc.odd) desc.data[total / 2][7:4] = 4'h0;
    descs[slot] = desc;

    for (int i = 0; i < preamble + total; i++) begin
      entry           = '{default: 0};
      entry.dv        = 1'b1;
      entry.slot      = slot;
      entry.first     = i == 0;
      entry.last      = i == preamble + total - 1;
      entry.gap       = gap;
      if (i < preamble) begin
        entry.data = i == preamble - 1 ? 4'hD : 4'h5;
      end else begin
        entry.data = (i - preamble) % 2 == 0 ? data[(i - preamble) / 2][3:0]
                                               : data[(i - preamble) / 2][7:4];
        entry.er   = (i - preamble) == er_nibble;
        if ((i - preamble) == action_nibble) begin
          entry.action    = action;
          entry.action_ps = action_ps;
        end
      end
      scenario_q.push_back(entry);
    end
  endtask

  // --------------------------------------------------------------------------
  // RX driver
  // --------------------------------------------------------------------------
  frame_t rx_current;
  int     rx_slot       = -1;
  bit     rx_sampling   = 1'b0;   // a frame nibble waits for its sampling edge
  bit     rx_last       = 1'b0;
  int     rx_nibble     = 0;      // nibbles of the current frame driven
  int     rx_source     = 0;      // 0 idle, 1 scenario, 2 echo
  int     rx_gap        = 0;
  logic [3:0] rx_low;

  initial begin
    rx_dv = 1'b0;
    rx_er = 1'b0;
    rxd   = 4'h0;
  end

  // The nibble driven after one edge is sampled by the design at the next,
  // and its sampling time goes into the frame record. A testbench frame is
  // given to the scoreboard at its first sampled nibble, because a cut
  // output can end before the input does. An echoed frame is given at its
  // end, when its bytes are known.
  function automatic void sampled(longint now);
    if (!rx_sampling) return;
    if (rx_current.start_time < 0) begin
      rx_current.start_time = now;
      if (rx_slot >= 0) start_frame();
    end
    if (rx_current.preamble != 0 && rx_nibble > rx_current.preamble) begin
      rx_current.times.push_back(now);
      if ((rx_nibble - rx_current.preamble) % 2 == 1) begin
        rx_low = rxd;
        rx_current.odd = 1'b1;
      end else begin
        rx_current.data.push_back({rxd, rx_low});
        rx_current.odd = 1'b0;
      end
    end
    if (rx_er) rx_current.er = 1'b1;
    rx_sampling = 1'b0;
    if (rx_last) finish_frame();
  endfunction

  function automatic void start_frame();
    send_desc_t desc = descs[rx_slot];
    frame_t     given;
    if (desc.model_skip) return;
    given            = new;
    given.port       = PORT;
    given.id         = rx_current.id;
    given.data       = desc.data;
    given.start_time = rx_current.start_time;
    given.tag        = desc.tag;
    given.odd        = desc.odd;
    rx_frame(given, rx_current, desc.cut_min, desc.cut_max, desc.model_bad, desc.strict,
             desc.er_nibble);
  endfunction

  function automatic void finish_frame();
    rx_last = 1'b0;
    if (rx_slot >= 0) descs.delete(rx_slot);
    else begin
      // An odd nibble is forwarded as it came, so the model gets the byte
      // with a zero high nibble, as the capture records it.
      if (rx_current.odd) rx_current.data.push_back({4'h0, rx_low});
      rx_frame(rx_current, rx_current, -1, -1, 1'b0);
    end
    rx_slot = -1;
  endfunction

  function automatic void begin_frame(int slot);
    rx_current            = new;
    rx_current.port       = PORT;
    rx_current.id         = frame_serial++;
    rx_current.start_time = -1;
    rx_current.preamble   = 0;
    rx_current.tag        = slot >= 0 ? descs[slot].tag : $sformatf("echo %0d", PORT);
    rx_slot               = slot;
    rx_nibble             = 0;
  endfunction

  // A stopped clock or a lost link ends the frame at the PHY. The rest of
  // it is dropped, and the held nibble is never counted as sampled.
  task automatic abandon(int gap);
    rx_sampling = 1'b0;
    rx_last     = 1'b0;
    while (scenario_q.size() != 0 && !scenario_q[0].first) void'(scenario_q.pop_front());
    finish_frame();
    rx_source = 0;
    rx_gap    = gap;
  endtask

  task automatic do_action(nibble_entry_t entry);
    case (entry.action)
      ACT_RX_STOP: begin
        rx_osc.hold(1'b1);
        abandon(entry.gap);
        fork
          begin
            #(entry.action_ps);
            rx_osc.hold(1'b0);
          end
        join_none
      end
      ACT_LINK: begin
        link = 1'b0;
        abandon(entry.gap);
      end
      ACT_TX_STOP: begin
        tx_osc.hold(1'b1);
        fork
          begin
            #(entry.action_ps);
            tx_osc.hold(1'b0);
          end
        join_none
      end
      default: ;
    endcase
  endtask

  function automatic void drive_idle();
    rx_dv = 1'b0;
    rx_er = 1'b0;
    rxd   = 4'h0;
  endfunction

  always begin
    nibble_entry_t entry;
    bit            have;

    @(posedge rx_clk);
    sampled($time);
    #(rx_skew_ps);

    have = 1'b0;
    if (rx_source == 0 && rx_gap > 0) begin
      rx_gap--;
    end else if (rx_source == 0) begin
      if (echo_q.size() != 0 && echo_q[0].first && echo_q[0].ready_ps <= $time) begin
        rx_source = 2;
        begin_frame(-1);
      end else if (echo_q.size() != 0 && !echo_q[0].first) begin
        void'(echo_q.pop_front());
      end else if (scenario_q.size() != 0) begin
        rx_source = 1;
        begin_frame(scenario_q[0].slot);
      end
    end

    if (rx_source == 1) begin
      entry = scenario_q.pop_front();
      have  = 1'b1;
    end else if (rx_source == 2) begin
      if (echo_q.size() == 0) begin
        // A stopped TX_CLK starves the line, which then ends the frame short
        if (tx_osc.held) begin
          note($sformatf("line model at port %0d ends a frame short, TX_CLK stopped", PORT));
        end else begin
          line_errors++;
          fail($sformatf("line model at port %0d ran out of nibbles", PORT));
        end
        rx_source = 0;
        rx_gap    = 24;
      end else begin
        entry = echo_q.pop_front();
        have  = entry.dv;
        if (!entry.dv) begin
          rx_last   = 1'b0;
          rx_source = 0;
          rx_gap    = 23;
          finish_frame();
        end
      end
    end

    if (have) begin
      rx_dv = 1'b1;
      rx_er = entry.er;
      rxd   = entry.data;
      rx_nibble++;
      if (rx_current.preamble == 0 && entry.data == 4'hD) rx_current.preamble = rx_nibble;
      rx_sampling = 1'b1;
      if (rx_source == 1 && entry.last) begin
        rx_last   = 1'b1;
        rx_source = 0;
        rx_gap    = entry.gap;
      end
      if (entry.action != ACT_NONE) do_action(entry);
    end else begin
      drive_idle();
    end
  end

  // --------------------------------------------------------------------------
  // TX capture
  // --------------------------------------------------------------------------
  // The PHY samples TX_EN and TXD on the TX_CLK rising edge. The design's
  // output registers update in the NBA region of the same edge, so the
  // values read here are the ones set up by the previous edge.
  frame_t     tx_current;
  bit         tx_active = 1'b0;
  int         tx_nibble = 0;
  logic [3:0] tx_low;
  bit         tx_sfd;
  int         tx_frames = 0;
  longint     tx_last_time = 0;

  always @(posedge tx_clk) begin
    nibble_entry_t entry;
    if (tx_en) begin
      if (!tx_active) begin
        tx_current            = new;
        tx_current.port       = PORT;
        tx_current.start_time = $time;
        tx_current.preamble   = 0;
        tx_active             = 1'b1;
        tx_nibble             = 0;
        tx_sfd                = 1'b0;
      end
      tx_nibble++;
      if (!tx_sfd) begin
        if (txd == 4'hD) begin
          tx_sfd              = 1'b1;
          tx_current.preamble = tx_nibble;
        end
      end else begin
        tx_current.times.push_back($time);
        if ((tx_nibble - tx_current.preamble) % 2 == 1) begin
          tx_low         = txd;
          tx_current.odd = 1'b1;
        end else begin
          tx_current.data.push_back({txd, tx_low});
          tx_current.odd = 1'b0;
        end
      end
      if (echo_enable) begin
        entry          = '{default: 0};
        entry.dv       = 1'b1;
        entry.data     = txd;
        entry.first    = tx_nibble == 1;
        entry.ready_ps = $time + echo_delay_ps;
        entry.slot     = -1;
        echo_q.push_back(entry);
      end
      tx_last_time = $time;
    end else if (tx_active) begin
      tx_active = 1'b0;
      tx_frames++;
      if (tx_current.odd) tx_current.data.push_back({4'h0, tx_low});
      if (echo_enable) begin
        entry      = '{default: 0};
        entry.slot = -1;
        echo_q.push_back(entry);
      end
      tx_frame(tx_current);
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  function automatic bit busy();
    return scenario_q.size() != 0 || (echo_q.size() != 0 && !tx_osc.held) || rx_source != 0 ||
           rx_sampling || (tx_active && !tx_osc.held);
  endfunction

endmodule
