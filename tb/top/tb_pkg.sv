// ============================================================================
// tb_pkg.sv
// Top-level testbench checks, scoreboard and model imports
// ============================================================================

`timescale 1ps / 1ps

package tb_pkg;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  import "DPI-C" function chandle esc_model_new();
  import "DPI-C" function void    esc_model_reset(chandle model);
  import "DPI-C" function void    esc_model_set_port_open(chandle model, int port, int open);
  import "DPI-C" function void    esc_model_set_link(chandle model, int port, int link);
  import "DPI-C" function int     esc_model_port_open(chandle model, int port);
  import "DPI-C" function void    esc_model_in_clear(chandle model);
  import "DPI-C" function void    esc_model_in_push(chandle model, int value);
  import "DPI-C" function void    esc_model_in_cut(chandle model, int at, int reason);
  import "DPI-C" function int     esc_model_run(chandle model, int in_port, longint start_time_ns);
  import "DPI-C" function int     esc_model_out_byte(chandle model, int index);
  import "DPI-C" function int     esc_model_out_port(chandle model);
  import "DPI-C" function int     esc_model_out_cut(chandle model);
  import "DPI-C" function int     esc_model_out_cut_at(chandle model);
  import "DPI-C" function int     esc_model_out_processed(chandle model);
  import "DPI-C" function int     esc_model_out_committed(chandle model);
  import "DPI-C" function int     esc_model_read(chandle model, int addr);
  import "DPI-C" function int     esc_model_mem(chandle model, int addr);
  import "DPI-C" function void    esc_model_set_mem(chandle model, int addr, int value);
  import "DPI-C" function void    esc_model_reg_event(chandle model, int which);
  import "DPI-C" function int     esc_model_pdi_resets(chandle model);
  import "DPI-C" function int     esc_model_errors(chandle model);
  import "DPI-C" function int     esc_model_pdi_read_word(chandle model, int addr, int enables);
  import "DPI-C" function void    esc_model_pdi_write_word(chandle model, int addr, int enables, int data);
  import "DPI-C" function void    esc_model_set_live(chandle model, int which, int value);

  // Frame builder glue
  import "DPI-C" function void tb_frame_clear();
  import "DPI-C" function void tb_frame_datagram(int cmd, int index, int address, int length,
                                                 int irq, int wkc, int circulating);
  import "DPI-C" function void tb_frame_data(int value);
  import "DPI-C" function int  tb_frame_build(int vlan, int ether_type, int header_type,
                                              int header_length, int pad, int bad_fcs);
  import "DPI-C" function int  tb_frame_build_raw(int ether_type);
  import "DPI-C" function int  tb_frame_byte(int index);
  import "DPI-C" function void tb_parse_clear();
  import "DPI-C" function void tb_parse_push(int value);
  import "DPI-C" function int  tb_parse();
  import "DPI-C" function int  tb_parse_wkc(int datagram);
  import "DPI-C" function int  tb_parse_length(int datagram);
  import "DPI-C" function int  tb_parse_data(int datagram, int index);

  typedef byte unsigned bytes_t[$];
  typedef longint       times_t[$];

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  chandle model;
  string  test_name    = "";
  int     pass_count   = 0;
  int     fail_count   = 0;
  int     quiet_checks = 0;     // frame matches counted, not printed one by one
  int     corrupt_at   = -1;    // +corrupt_expected: flip one expected byte
  int     corrupt_reroute = -1; // +corrupt_reroute: same, first frame at a loop change

  function automatic void check(bit ok, string what);
    if (ok) begin
      pass_count++;
      $display("PASS %s: %s", test_name, what);
    end else begin
      fail_count++;
      $display("FAIL %s: %s (t=%0t)", test_name, what, $time);
    end
  endfunction

  function automatic void fail(string what);
    check(1'b0, what);
  endfunction

  function automatic void note(string what);
    $display("NOTE %s: %s (t=%0t)", test_name, what, $time);
  endfunction

  // --------------------------------------------------------------------------
  // CRC
  // --------------------------------------------------------------------------
  function automatic int unsigned crc_register(bytes_t data, int count);
    int unsigned crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic bit fcs_good(bytes_t data);
    int unsigned fcs;
    int          n = data.size();
    if (n < 4) return 0;
    fcs = ~crc_register(data, n - 4);
    return {data[n-1], data[n-2], data[n-3], data[n-4]} == fcs;
  endfunction

  function automatic string hex(bytes_t data, int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Frame records
  // --------------------------------------------------------------------------
  // Times are the pin sampling edges in ps, one per nibble after the SFD.
  class frame_t;
    int      port;
    int      id;
    bytes_t  data;
    times_t  times;
    int      preamble;       // nibbles up to and including the SFD
    bit      odd;            // a nibble left after the last whole byte
    bit      er;             // RX_ER seen
    longint  start_time;     // first preamble nibble sampled

    // expected frames only
    bit      processed;
    bit      model_cut;
    int      cut_at;
    int      cut_min;        // testbench-imposed cut, nibble range after the SFD
    int      cut_max;
    bit      loose;          // may be missing, cut or appear at another port
    bit      reroute;        // in flight at a loop change, leaves whole by one of ports
    bit [3:0] ports;
    bit      optional;       // one of its routes drops it
    int      model_port;
    int      source_port;
    frame_t  source;         // received frame, its times fill in as it arrives
    string   tag;
  endclass

  frame_t expected [4][$];
  bytes_t processed_out [string];   // last processed output per tag
  int     frame_serial = 0;

  // Frames that start inside a disruption window may be dropped or cut.
  bit loose_mode = 0;

  // Frames that enter a port while a loop change settles may take the route
  // of the loop state before the change or the one after it, but only whole.
  bit       reroute_mode = 0;
  bit [3:0] reroute_before;

  // Frames entering the ring from the testbench, with their RX_ER nibble
  typedef struct {
    int er_nibble;
    bit model_skip;
  } rx_option_t;

  // --------------------------------------------------------------------------
  // Delay figures
  // --------------------------------------------------------------------------
  real    delay_sum   [2];      // 0 forwarding, 1 processing
  int     delay_count [2];
  longint delay_min   [2] = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF};
  longint delay_max   [2] = '{0, 0};
  int     delay_over  [2];
  longint delay_limit [2] = '{320_000, 360_000};
  bit     delay_check = 1;

  function automatic void delay_clear();
    for (int k = 0; k < 2; k++) begin
      delay_sum[k]   = 0.0;
      delay_count[k] = 0;
      delay_min[k]   = 64'h7FFF_FFFF_FFFF_FFFF;
      delay_max[k]   = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard input side
  // --------------------------------------------------------------------------
  function automatic void model_port(int port, bit up);
    esc_model_set_port_open(model, port, up);
  endfunction

  // A frame has entered the RX pins of a port. The model runs it and the
  // expected output goes to the queue of its TX port, ordered by start time.
  function automatic void rx_frame(frame_t frame, frame_t timing, int cut_min, int cut_max,
                                   bit corrupt_for_model, bit strict = 1'b0, int er_nibble = -1);
    frame_t result;
    int     length;

    esc_model_in_clear(model);
    foreach (frame.data[i]) begin
      // A frame cut by a stopped clock or a lost link is seen by the model
      // with a bad FCS, so that its register writes and completions drop.
      if (corrupt_for_model && er_nibble < 0 && i == frame.data.size() - 1)
        esc_model_in_push(model, int'(frame.data[i] ^ 8'h80));
      else
        esc_model_in_push(model, int'(frame.data[i]));
    end

    // RX_ER cuts at its nibble and counts as an RX error. The model cuts
    // whole bytes, so it gets the byte that holds the nibble as well.
    if (er_nibble >= 0) esc_model_in_cut(model, (er_nibble + 1) / 2, 1);
    length = esc_model_run(model, frame.port, frame.start_time / 1000);

    result                 = new;
    result.id              = frame.id;
    result.port            = -1;
    result.cut_min         = -1;
    result.cut_max         = -1;
    result.loose           = loose_mode && !strict;
    result.source_port     = frame.port;
    result.source          = timing;
    result.start_time      = frame.start_time;
    result.tag             = frame.tag;
    if (length >= 0) begin
      result.port      = esc_model_out_port(model);
      result.processed = esc_model_out_processed(model) != 0;
      result.model_cut = esc_model_out_cut(model) != 0;
      result.cut_at    = esc_model_out_cut_at(model);
      for (int i = 0; i < length; i++)
        result.data.push_back(8'(esc_model_out_byte(model, i)));

      // The model works on whole bytes. A processed frame with an odd
      // nibble count ends as a truncated one, its open byte completed with a
      // zero nibble, and counts a processing unit error.
      if (frame.odd && result.processed &&
          !(result.model_cut && result.cut_at < frame.data.size())) begin
        if (!result.model_cut) esc_model_reg_event(model, 8'h50);
        odd_tail(result, frame.data.size());
      end
    end
    result.model_port = result.port;

    if (reroute_mode && !strict && !result.loose) begin
      if (!reroute(result, frame, corrupt_for_model)) return;
      if (corrupt_reroute >= 0 && corrupt_reroute < result.data.size()) begin
        result.data[corrupt_reroute] ^= 8'h01;
        corrupt_reroute = -1;
      end
    end else if (length < 0) begin
      return;
    end

    if (cut_min >= 0) begin
      result.cut_min = cut_min;
      result.cut_max = cut_max;
    end

    if (corrupt_at >= 0 && corrupt_at < result.data.size()) begin
      result.data[corrupt_at] ^= 8'h01;
      corrupt_at = -1;
    end

    if (result.port < 0 || result.port > 3) begin
      fail($sformatf("model gave output port %0d for frame %0d", result.port, frame.id));
      return;
    end
    if (result.reroute) begin
      for (int p = 0; p < 4; p++) if (result.ports[p]) enqueue(p, result);
    end else begin
      enqueue(result.port, result);
    end

    if (deferred.size() != 0) begin
      frame_t waiting [$] = deferred;
      deferred.delete();
      foreach (waiting[k]) tx_frame(waiting[k]);
    end
  endfunction

  function automatic void odd_tail(frame_t result, int count);
    int unsigned crc;
    result.data = result.data[0 : count - 1];
    result.data[count-1][7:4] = 4'h0;
    crc = crc_register(result.data, count);
    for (int i = 0; i < 4; i++) result.data.push_back(8'(crc >> (8 * i)));
    result.model_cut = 1'b1;
    result.cut_at    = count;
  endfunction

  function automatic void enqueue(int port, frame_t result);
    int position = expected[port].size();
    while (position > 0 && expected[port][position-1].start_time > result.start_time)
      position--;
    expected[port].insert(position, result);
  endfunction

  // --------------------------------------------------------------------------
  // Loop changes
  // --------------------------------------------------------------------------
  // Output port of a frame entering in_port under one loop state, -1 when it
  // is dropped. Ring order 0, processing unit, 3, 1, 2.
  function automatic int ring_route(bit [3:0] open, int in_port, output bit through_epu);
    int order [5] = '{0, -1, 3, 1, 2};
    int position = 0;
    through_epu = 1'b0;
    if (!open[in_port]) return -1;
    while (order[position] != in_port) position++;
    for (int step = 0; step < 5; step++) begin
      position = (position + 1) % 5;
      if (order[position] < 0) begin
        if (through_epu) return -1;
        through_epu = 1'b1;
      end else if (open[order[position]]) begin
        return order[position];
      end
    end
    return -1;
  endfunction

  function automatic void start_reroute();
    for (int p = 0; p < 4; p++) reroute_before[p] = esc_model_port_open(model, p) != 0;
    reroute_mode = 1'b1;
  endfunction

  // The model routed the frame with its own loop state. The routes of the
  // state before the change and of the present one are both allowed, and a
  // route that drops the frame makes it optional. Returns 0 when nothing
  // can leave.
  function automatic bit reroute(frame_t result, frame_t frame, bit corrupt);
    bit [3:0] now_open;
    bit [3:0] states [2];
    int       route;
    bit       through_epu;

    for (int p = 0; p < 4; p++) now_open[p] = esc_model_port_open(model, p) != 0;
    states[0] = reroute_before;
    states[1] = now_open;
    result.reroute = 1'b1;
    result.ports   = '0;
    if (result.port >= 0 && result.port < 4) result.ports[result.port] = 1'b1;
    else result.optional = 1'b1;

    foreach (states[k]) begin
      route = ring_route(states[k], frame.port, through_epu);
      if (route < 0) begin
        result.optional = 1'b1;
        continue;
      end
      if (result.port < 0) begin
        // The model dropped the frame. A forwarded frame passes unchanged.
        if (through_epu || corrupt || frame.data.size() > 1522) begin
          fail($sformatf("frame %0d (%s) in flight at a loop change: route to port %0d not predicted",
                         frame.id, frame.tag, route));
          continue;
        end
        result.data      = frame.data;
        result.processed = 1'b0;
        result.port      = route;
      end else if (through_epu != result.processed) begin
        fail($sformatf("frame %0d (%s) in flight at a loop change: route to port %0d not predicted",
                       frame.id, frame.tag, route));
        continue;
      end
      result.ports[route] = 1'b1;
    end
    return result.ports != 0;
  endfunction

  // A frame in flight at a loop change has not left this port. It fails
  // once no allowed port is left and none of its routes dropped it.
  function automatic void leave_port(frame_t want, int port, string where);
    want.ports[port] = 1'b0;
    if (want.ports != 0) return;
    if (want.optional)
      note($sformatf("%sframe %0d (%s) in flight at a loop change was dropped", where, want.id,
                     want.tag));
    else
      fail($sformatf("%sframe %0d (%s, %0d bytes) in flight at a loop change left no port", where,
                     want.id, want.tag, want.data.size()));
  endfunction

  // A matched frame in flight at a loop change leaves the other queues
  function automatic void taken(frame_t want, int port);
    if (!want.reroute) return;
    if (port != want.model_port)
      note($sformatf("frame %0d (%s) in flight at a loop change left port %0d, the model gave %0d",
                     want.id, want.tag, port, want.model_port));
    for (int p = 0; p < 4; p++) begin
      if (p == port || !want.ports[p]) continue;
      for (int k = 0; k < expected[p].size(); k++) begin
        if (expected[p][k] == want) begin
          expected[p].delete(k);
          break;
        end
      end
    end
    want.ports = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard output side
  // --------------------------------------------------------------------------
  // A cut frame holds the expected bytes up to the cut, a zero high nibble
  // where the cut fell inside a byte, and the complemented FCS.
  function automatic bit cut_matches(frame_t got, frame_t want, int nibble_min, int nibble_max,
                                     output string why);
    int n = got.data.size() - 4;
    int nibbles;
    if (n < 0) begin
      why = "cut frame shorter than its tail";
      return 0;
    end
    if (crc_register(got.data, n) != {got.data[n+3], got.data[n+2], got.data[n+1], got.data[n]}) begin
      why = "tail is not the complemented FCS";
      return 0;
    end
    for (int i = 0; i < n; i++) begin
      if (i >= want.data.size()) begin
        why = $sformatf("cut frame longer than expected (%0d bytes)", n);
        return 0;
      end
      if (got.data[i] != want.data[i] &&
          !(i == n - 1 && got.data[i][7:4] == 4'h0 && got.data[i][3:0] == want.data[i][3:0])) begin
        why = $sformatf("byte %0d is %02x, expected %02x", i, got.data[i], want.data[i]);
        return 0;
      end
    end
    // The cut nibble lies after the last nibble sent
    nibbles = 2 * n;
    if (n > 0 && got.data[n-1][7:4] == 4'h0 && want.data.size() > n - 1 &&
        want.data[n-1][7:4] != 4'h0)
      nibbles = 2 * n - 1;
    if (nibble_min >= 0 && (nibbles < nibble_min || nibbles > nibble_max)) begin
      why = $sformatf("cut after nibble %0d, expected %0d to %0d", nibbles, nibble_min, nibble_max);
      return 0;
    end
    why = "";
    return 1;
  endfunction

  function automatic bit frame_matches(frame_t got, frame_t want, output string why);
    if (want.cut_min >= 0 || (want.loose && got.data.size() != want.data.size()) ||
        (want.loose && got.data != want.data && !fcs_good(got.data)))
      return cut_matches(got, want, want.cut_min, want.cut_max, why);
    if (got.odd && (want.processed || !want.source.odd)) begin
      why = "odd nibble count";
      return 0;
    end
    if (got.data.size() != want.data.size()) begin
      why = $sformatf("%0d bytes, expected %0d", got.data.size(), want.data.size());
      return 0;
    end
    foreach (got.data[i]) begin
      if (got.data[i] != want.data[i]) begin
        why = $sformatf("byte %0d is %02x, expected %02x (got %s... want %s...)", i,
                        got.data[i], want.data[i], hex(got.data, i, 16), hex(want.data, i, 16));
        return 0;
      end
    end
    why = "";
    return 1;
  endfunction

  function automatic void record_delay(frame_t got, frame_t want);
    int     kind = want.processed ? 1 : 0;
    longint worst = 0;
    longint value;
    int     count;
    if (got.preamble != want.source.preamble) begin
      fail($sformatf("frame %0d at port %0d: preamble %0d nibbles, sent %0d", want.id, got.port,
                     got.preamble, want.source.preamble));
      return;
    end
    count = got.times.size() < want.source.times.size() ? got.times.size()
                                                        : want.source.times.size();
    for (int i = 0; i < count; i++) begin
      value = got.times[i] - want.source.times[i];
      if (value > worst) worst = value;
      delay_sum[kind] += real'(value);
      delay_count[kind]++;
      if (value < delay_min[kind]) delay_min[kind] = value;
      if (value > delay_max[kind]) delay_max[kind] = value;
    end
    if (delay_check && worst > delay_limit[kind]) begin
      delay_over[kind]++;
      fail($sformatf("frame %0d %s delay %0.1f ns at port %0d, limit %0d ns", want.id,
                     kind ? "processing" : "forwarding", real'(worst) / 1000.0, got.port,
                     delay_limit[kind] / 1000));
    end
  endfunction

  frame_t deferred [$];

  function automatic void tx_frame(frame_t got, bit retry = 1'b0);
    string why;
    string first_why = "";
    int    found = -1;
    int    found_port = got.port;

    // Own queue first, passing over loose frames and frames in flight at a
    // loop change that never arrived here
    for (int k = 0; k < expected[got.port].size(); k++) begin
      if (frame_matches(got, expected[got.port][k], why)) begin
        found = k;
        break;
      end
      if (k == 0) first_why = why;
      if (!expected[got.port][k].loose && !expected[got.port][k].reroute) break;
    end

    // A loose frame may have been rerouted by a port that closed
    if (found < 0) begin
      for (int p = 0; p < 4 && found < 0; p++) begin
        if (p == got.port) continue;
        foreach (expected[p][k]) begin
          if (expected[p][k].loose && frame_matches(got, expected[p][k], why)) begin
            found = k;
            found_port = p;
            break;
          end
        end
      end
    end

    // Inside a disruption window a fragment with a bad FCS may come from
    // any frame that a closing port cut.
    if (found < 0 && loose_mode && !fcs_good(got.data)) begin
      note($sformatf("fragment of %0d bytes with a bad FCS at port %0d", got.data.size(), got.port));
      return;
    end

    // An echoed frame is given to the model at its end, and its processed
    // output can be cut before that, so the judgement waits for it.
    if (found < 0 && expected[got.port].size() == 0 && !retry) begin
      deferred.push_back(got);
      return;
    end

    if (found < 0) begin
      if (expected[got.port].size() == 0)
        fail($sformatf("unexpected frame of %0d bytes at port %0d: %s...", got.data.size(),
                       got.port, hex(got.data, 0, 24)));
      else
        fail($sformatf("frame %0d (%s) at port %0d: %s", expected[got.port][0].id,
                       expected[got.port][0].tag, got.port, first_why));
      // The pin timing of a wrong frame still counts for the delay figures
      if (expected[got.port].size() != 0 && !expected[got.port][0].loose) begin
        if (expected[got.port][0].processed) processed_out[expected[got.port][0].tag] = got.data;
        record_delay(got, expected[got.port][0]);
        taken(expected[got.port][0], got.port);
        void'(expected[got.port].pop_front());
      end
      return;
    end

    for (int k = 0; k < found; k++) begin
      if (found_port == got.port) begin
        if (expected[got.port][0].reroute)
          leave_port(expected[got.port][0], got.port, "");
        else
          note($sformatf("loose frame %0d (%s) did not leave port %0d",
                         expected[got.port][0].id, expected[got.port][0].tag, got.port));
        void'(expected[got.port].pop_front());
      end
    end
    if (found_port == got.port) begin
      if (expected[got.port][0].processed) processed_out[expected[got.port][0].tag] = got.data;
      record_delay(got, expected[got.port][0]);
      quiet_checks++;
      taken(expected[got.port][0], got.port);
      void'(expected[got.port].pop_front());
    end else begin
      note($sformatf("loose frame %0d left port %0d instead of %0d", expected[found_port][found].id,
                     got.port, found_port));
      expected[found_port].delete(found);
    end
  endfunction

  // Every expected frame that is not loose must have left by now
  function automatic void expect_drained(string where);
    int missing = 0;
    while (deferred.size() != 0) tx_frame(deferred.pop_front(), 1'b1);
    for (int p = 0; p < 4; p++) begin
      while (expected[p].size() != 0) begin
        if (expected[p][0].reroute) begin
          if (expected[p][0].ports == 4'(1 << p) && !expected[p][0].optional) missing++;
          leave_port(expected[p][0], p, {where, ": "});
        end else if (!expected[p][0].loose) begin
          missing++;
          fail($sformatf("%s: frame %0d (%s, %0d bytes) never left port %0d", where,
                         expected[p][0].id, expected[p][0].tag, expected[p][0].data.size(), p));
        end
        void'(expected[p].pop_front());
      end
    end
    if (missing == 0) check(1'b1, $sformatf("%s: every expected frame left its port", where));
  endfunction

  function automatic void delay_report(string label);
    string names [2] = '{"forwarding", "processing"};
    for (int k = 0; k < 2; k++) begin
      if (delay_count[k] == 0) continue;
      $display("DELAY %s %s %s nibbles=%0d min=%0.1f mean=%0.2f max=%0.1f ns", test_name, label,
               names[k], delay_count[k], real'(delay_min[k]) / 1000.0,
               delay_sum[k] / delay_count[k] / 1000.0, real'(delay_max[k]) / 1000.0);
    end
  endfunction

endpackage
