// ============================================================================
// tb_dc_unit.sv
// Unit testbench of the distributed clock unit
// ============================================================================

`timescale 1ns/1ps

module tb_dc_unit;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;

  typedef byte unsigned bytes_t [$];

  localparam logic [15:0] STATION = 16'h1001;
  // First strobe to frame start and rx_sof to the first strobe of a frame
  // met on the grid, both set by the elastic buffer start count
  localparam int          RX_LAG  = 30 + 10 * RX_START;
  localparam int          GAP0    = RX_START - 1;
  localparam int          LATCH_CYCLES = 2;

  // ==========================================================================
  // Clock and cycle log
  // ==========================================================================
  // Inputs change at the falling edge of cycle c and are taken at the rising
  // edge that ends it. Outputs are logged at that rising edge before the
  // flip-flops move, so the log of cycle c holds what the DUT showed in c.
  logic   clk_core = 1'b0;
  logic   rst_core_n = 1'b0;
  longint cycle = 0;

  always #5 clk_core = ~clk_core;

  // DUT ports
  logic        reg_rd_req = 1'b0;
  logic [11:0] reg_rd_addr = '0;
  logic        reg_rd_hit;
  logic [7:0]  reg_rdata;
  logic        reg_wr_en = 1'b0;
  logic [11:0] reg_wr_addr = '0;
  logic [7:0]  reg_wr_data = '0;
  logic        frame_end_good = 1'b0;
  logic        frame_end_bad = 1'b0;
  logic        pdi_req = 1'b0;
  logic        pdi_we = 1'b0;
  logic [11:2] pdi_addr = '0;
  logic [3:0]  pdi_be = '0;
  logic [31:0] pdi_wdata = '0;
  logic        pdi_ack;
  logic        pdi_hit;
  logic [31:0] pdi_rdata;
  logic [15:0] station_addr = STATION;
  nibble_t     rx_stream [NUM_PORTS];
  logic [NUM_PORTS-1:0] rx_sof = '0;
  logic [NUM_PORTS-1:0] rx_sof_early = '0;
  logic [NUM_PORTS-1:0] rx_frame_bad = '0;
  nibble_t     epu_in = NIBBLE_IDLE;
  logic [63:0] system_time;
  logic        sync0_pulse, sync1_pulse, sync0_active, sync0_pin, sync1_pin;
  logic        latch0_pin = 1'b0, latch1_pin = 1'b0;
  logic        latch_event, sync0_event, sync1_event;

  initial for (int p = 0; p < NUM_PORTS; p++) rx_stream[p] = NIBBLE_IDLE;

  dc_unit dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .reg_rd_req     (reg_rd_req),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_hit     (reg_rd_hit),
    .reg_rdata      (reg_rdata),
    .reg_wr_en      (reg_wr_en),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .frame_end_good (frame_end_good),
    .frame_end_bad  (frame_end_bad),
    .pdi_req        (pdi_req),
    .pdi_we         (pdi_we),
    .pdi_addr       (pdi_addr),
    .pdi_be         (pdi_be),
    .pdi_wdata      (pdi_wdata),
    .pdi_ack        (pdi_ack),
    .pdi_hit        (pdi_hit),
    .pdi_rdata      (pdi_rdata),
    .station_addr   (station_addr),
    .rx_stream      (rx_stream),
    .rx_sof         (rx_sof),
    .rx_sof_early   (rx_sof_early),
    .rx_frame_bad   (rx_frame_bad),
    .epu_in         (epu_in),
    .system_time    (system_time),
    .sync0_pulse    (sync0_pulse),
    .sync1_pulse    (sync1_pulse),
    .sync0_active   (sync0_active),
    .sync0_pin      (sync0_pin),
    .sync1_pin      (sync1_pin),
    .latch0_pin     (latch0_pin),
    .latch1_pin     (latch1_pin),
    .latch_event    (latch_event),
    .sync0_event    (sync0_event),
    .sync1_event    (sync1_event)
  );

  // --------------------------------------------------------------------------
  // Per-cycle log
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] time_now;
    logic        rd_hit;
    logic [7:0]  rdata;
    logic        s0_pulse, s1_pulse, s0_pin, s1_pin, s0_active;
    logic        l_event, s0_event, s1_event;
  } sample_t;

  sample_t log_of [longint];
  bit      read_issued [longint];
  int      stray_hits = 0;
  longint  log_floor = 0;

  // Every cycle of a quiet loop gains exactly 10, and no cycle ever moves by
  // more than 1 ns away from 10 except where the offset is written.
  bit      step_watch = 1'b1;
  longint  watch_from = 8;
  longint  step_exempt [$];
  int      step_errors = 0;
  longint  step_first_error = -1;

  always @(posedge clk_core) begin
    sample_t now;
    now.time_now  = system_time;
    now.rd_hit    = reg_rd_hit;
    now.rdata     = reg_rdata;
    now.s0_pulse  = sync0_pulse;
    now.s1_pulse  = sync1_pulse;
    now.s0_pin    = sync0_pin;
    now.s1_pin    = sync1_pin;
    now.s0_active = sync0_active;
    now.l_event   = latch_event;
    now.s0_event  = sync0_event;
    now.s1_event  = sync1_event;
    log_of[cycle] = now;
    read_issued[cycle] = reg_rd_req;
    if (reg_rd_hit && !(read_issued.exists(cycle - PORTA_LATENCY) && read_issued[cycle - PORTA_LATENCY]))
      stray_hits++;
    read_issued.delete(cycle - PORTA_LATENCY - 1);
    if (step_watch && rst_core_n && cycle >= watch_from && !exempt(cycle)) begin
      logic [63:0] step;
      step = system_time - log_of[cycle - 1].time_now;
      if (step != 9 && step != 10 && step != 11) begin
        step_errors++;
        if (step_first_error < 0) step_first_error = cycle;
      end
    end
    // Keep the log bounded on long runs
    if (cycle - log_floor > 400000) begin
      log_of.delete(log_floor);
      log_floor++;
    end
    cycle <= cycle + 1;
  end

  function automatic bit exempt(longint at);
    foreach (step_exempt[k]) if (at >= step_exempt[k] && at <= step_exempt[k] + 8) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [63:0] time_at(longint at);
    if (!log_of.exists(at)) begin
      check("log_window", 1'b0, $sformatf("cycle %0d not in the log", at));
      return '0;
    end
    return log_of[at].time_now;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic until_cycle(longint at);
    while (cycle < at) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Reference state kept by the bench
  // ==========================================================================
  logic [63:0] offset_ref = '0;      // system time offset as committed
  logic [31:0] delay_ref  = '0;      // system time delay

  // ==========================================================================
  // Stream schedule
  // ==========================================================================
  // Streams, sof pulses and error pulses are scheduled at absolute cycles and
  // driven at the falling edge. epu_in follows rx_stream[0] one cycle later,
  // as port_ring registers it, unless epu_own holds its own schedule.
  nibble_t stream_at [NUM_PORTS][longint];
  bit      sof_at    [NUM_PORTS][longint];
  bit      early_at  [NUM_PORTS][longint];
  bit      bad_at    [NUM_PORTS][longint];
  nibble_t epu_at    [longint];
  bit      epu_follow = 1'b1;
  nibble_t port0_last = NIBBLE_IDLE;

  // Frame-side register traffic
  typedef struct {
    bit          we;
    logic [11:0] addr;
    logic [7:0]  data;
  } reg_op_t;
  reg_op_t rd_at [longint];
  reg_op_t wr_at [longint];
  int      end_at [longint];          // 1 good, 2 bad

  always @(negedge clk_core) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_stream[p]    = stream_at[p].exists(cycle) ? stream_at[p][cycle] : NIBBLE_IDLE;
      rx_sof[p]       = sof_at[p].exists(cycle);
      rx_sof_early[p] = early_at[p].exists(cycle);
      early_at[p].delete(cycle);
      rx_frame_bad[p] = bad_at[p].exists(cycle);
      stream_at[p].delete(cycle);
      sof_at[p].delete(cycle);
      bad_at[p].delete(cycle);
    end
    if (epu_follow) epu_in = port0_last;
    else            epu_in = epu_at.exists(cycle) ? epu_at[cycle] : NIBBLE_IDLE;
    epu_at.delete(cycle);
    port0_last = rx_stream[0];

    reg_rd_req  = rd_at.exists(cycle);
    reg_rd_addr = rd_at.exists(cycle) ? rd_at[cycle].addr : '0;
    rd_at.delete(cycle);
    reg_wr_en   = wr_at.exists(cycle);
    reg_wr_addr = wr_at.exists(cycle) ? wr_at[cycle].addr : '0;
    reg_wr_data = wr_at.exists(cycle) ? wr_at[cycle].data : '0;
    wr_at.delete(cycle);
    frame_end_good = end_at.exists(cycle) && end_at[cycle] == 1;
    frame_end_bad  = end_at.exists(cycle) && end_at[cycle] == 2;
    end_at.delete(cycle);
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  typedef struct {
    int          cmd;
    logic [15:0] adp;
    logic [15:0] ado;
    int          length;
  } datagram_t;

  function automatic datagram_t dgram(int cmd, logic [15:0] adp, logic [15:0] ado, int length);
    datagram_t d;
    d.cmd = cmd;
    d.adp = adp;
    d.ado = ado;
    d.length = length;
    return d;
  endfunction

  // Frame bytes from the destination address to the FCS
  function automatic bytes_t ecat_frame(datagram_t list [$], bit vlan = 1'b0,
                                        logic [15:0] ether_type = ETHERTYPE_ECAT,
                                        int header_type = 1, bit more_on_last = 1'b0);
    bytes_t frame;
    int     total = 0;
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    for (int i = 0; i < 6; i++) frame.push_back(8'(8'h10 + i));
    if (vlan) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'h05);
    end
    frame.push_back(ether_type[15:8]);
    frame.push_back(ether_type[7:0]);
    foreach (list[k]) total += 12 + list[k].length;
    frame.push_back(8'(total));
    frame.push_back(8'((total >> 8) & 8'h07) | 8'(header_type << 4));
    foreach (list[k]) begin
      logic [15:0] length_field = 16'(list[k].length);
      if (k + 1 < list.size() || more_on_last) length_field[15] = 1'b1;
      frame.push_back(8'(list[k].cmd));
      frame.push_back(8'(k + 1));
      frame.push_back(list[k].adp[7:0]);
      frame.push_back(list[k].adp[15:8]);
      frame.push_back(list[k].ado[7:0]);
      frame.push_back(list[k].ado[15:8]);
      frame.push_back(length_field[7:0]);
      frame.push_back(length_field[15:8]);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      for (int i = 0; i < list[k].length; i++) frame.push_back(8'(8'hA0 + i));
      frame.push_back(8'h00);
      frame.push_back(8'h00);
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    for (int i = 0; i < 4; i++) frame.push_back(8'hC3);
    return frame;
  endfunction

  // Schedule one frame at port p. rx_sof is at cycle 'at', the first strobe
  // at at + gap (gap 5 plus the rounding), and the end marker four cycles
  // after the last nibble. Returns the first strobe cycle and the end
  // marker cycle. cut_nibble >= 0 raises cut on that nibble.
  function automatic void schedule_frame(int p, bytes_t frame, longint at, int gap,
                                         output longint first, output longint last,
                                         input bit with_sof = 1'b1, input int cut_nibble = -1,
                                         input bit early = 1'b0);
    longint c;
    int     n = 0;
    nibble_t nib;
    first = at + gap;
    if (with_sof) sof_at[p][at] = 1'b1;
    if (with_sof && early) early_at[p][at] = 1'b1;
    c = first;
    for (int i = 0; i < 16; i++) begin
      nib = '{stb: 1'b1, dv: 1'b1, cut: 1'b0, data: (i == 15 ? 4'hD : 4'h5)};
      stream_at[p][c] = nib;
      c += SLOT_CYCLES;
    end
    foreach (frame[i]) begin
      for (int h = 0; h < 2; h++) begin
        nib = '{stb: 1'b1, dv: 1'b1, cut: (n == cut_nibble), data: (h == 0 ? frame[i][3:0] : frame[i][7:4])};
        stream_at[p][c] = nib;
        c += SLOT_CYCLES;
        n++;
      end
    end
    nib = '{stb: 1'b1, dv: 1'b0, cut: 1'b0, data: 4'h0};
    stream_at[p][c] = nib;
    last = c;
  endfunction

  // ==========================================================================
  // Frame-side register access
  // ==========================================================================
  // A read issued in cycle r answers in cycle r + PORTA_LATENCY.
  task automatic frame_read(logic [11:0] addr, output logic hit, output logic [7:0] data);
    longint at = cycle + 1;
    reg_op_t op;
    op.we = 1'b0;
    op.addr = addr;
    op.data = '0;
    rd_at[at] = op;
    until_cycle(at + PORTA_LATENCY + 1);
    hit  = log_of[at + PORTA_LATENCY].rd_hit;
    data = log_of[at + PORTA_LATENCY].rdata;
  endtask

  task automatic frame_read_bytes(logic [11:0] addr, int count, output logic [63:0] value,
                                  output bit all_hit);
    logic       hit;
    logic [7:0] data;
    value   = '0;
    all_hit = 1'b1;
    for (int i = 0; i < count; i++) begin
      frame_read(addr + 12'(i), hit, data);
      value[8*i +: 8] = data;
      all_hit &= hit;
    end
  endtask

  // Writes of one frame, one byte every 8 cycles, then the frame end.
  // Returns the frame end cycle.
  task automatic frame_write(logic [11:0] addr, bytes_t data, bit good, output longint ended);
    longint at = cycle + 1;
    reg_op_t op;
    foreach (data[i]) begin
      op.we   = 1'b1;
      op.addr = addr + 12'(i);
      op.data = data[i];
      wr_at[at + 8 * i] = op;
    end
    ended = at + 8 * data.size() + 4;
    end_at[ended] = good ? 1 : 2;
    until_cycle(ended + 1);
  endtask

  function automatic bytes_t le_bytes(logic [63:0] value, int count);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(value[8*i +: 8]);
    return data;
  endfunction

  // Writes of the offset also move system time, so the step watch skips them
  task automatic write_offset(logic [63:0] value, output longint ended);
    frame_write(12'h920, le_bytes(value, 8), 1'b1, ended);
    step_exempt.push_back(ended);
    offset_ref = value;
  endtask

  // ==========================================================================
  // PDI access
  // ==========================================================================
  longint pdi_last_req;
  int     pdi_ack_errors = 0;

  // The access acts in the cycle after its request and is answered one
  // cycle later, so the request is raised at once and pdi_last_req is the
  // cycle in which the access acts.
  task automatic pdi_access(bit we, logic [11:0] addr, logic [3:0] be, logic [31:0] data,
                            output logic [31:0] rdata, output logic hit);
    pdi_req   = 1'b1;
    pdi_we    = we;
    pdi_addr  = addr[11:2];
    pdi_be    = be;
    pdi_wdata = data;
    pdi_last_req = cycle + 1;
    @(negedge clk_core);
    pdi_req = 1'b0;
    pdi_we  = 1'b0;
    @(negedge clk_core);
    if (!pdi_ack) pdi_ack_errors++;
    rdata = pdi_rdata;
    hit   = pdi_hit;
  endtask

  task automatic pdi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] be = 4'hF);
    logic [31:0] unused;
    logic        unused_hit;
    pdi_access(1'b1, addr, be, data, unused, unused_hit);
  endtask

  task automatic pdi_read(logic [11:0] addr, output logic [31:0] data);
    logic hit;
    pdi_access(1'b0, addr, 4'hF, '0, data, hit);
  endtask

  task automatic pdi_read64(logic [11:0] addr, output logic [63:0] value);
    logic [31:0] low, high;
    pdi_read(addr, low);
    pdi_read(addr + 12'd4, high);
    value = {high, low};
  endtask

  task automatic pdi_write8(logic [11:0] addr, logic [7:0] data);
    pdi_write({addr[11:2], 2'b00}, {4{data}}, 4'b0001 << addr[1:0]);
  endtask

  // ==========================================================================
  // Register table
  // ==========================================================================
  // Read from a committed copy of the specification's table. A line that
  // does not parse fails the run, so a broken table never passes silently.
  bit in_table   [256];
  int reset_of   [256];       // -1 where the byte is live

  function automatic bit table_byte(int offset);
    return in_table[offset];
  endfunction

  function automatic int reset_byte(int offset);
    return reset_of[offset];
  endfunction

  function automatic void read_map(string path);
    int    handle, number = 0, rows = 0, bad = 0;
    string line, reset_text, first_bad = "";
    int    offset, size;
    longint unsigned value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      check("map_file", 1'b0, $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, handle)) begin
      number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "0x%h %d %s", offset, size, reset_text) != 3 || size < 1 || size > 8 ||
          offset + size > 256) begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("line %0d", number);
        continue;
      end
      if (reset_text == "live") value = 0;
      else if (reset_text.substr(0, 1) == "0x") value = reset_text.substr(2, reset_text.len() - 1).atohex();
      else if (reset_text[0] >= "0" && reset_text[0] <= "9") value = reset_text.atoi();
      else begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("line %0d", number);
        continue;
      end
      for (int i = 0; i < size; i++) begin
        in_table[offset + i] = 1'b1;
        reset_of[offset + i] = reset_text == "live" ? -1 : int'((value >> (8 * i)) & 8'hFF);
      end
      rows++;
    end
    $fclose(handle);
    check("map_file", bad == 0 && rows > 0, $sformatf("%s: %0d rows, %0d lines not understood, first %s", path,
                                                      rows, bad, first_bad));
  endfunction

  `include "tb_dc_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string map_path;
    start("dc_unit");
    if (!$value$plusargs("map=%s", map_path)) map_path = "tests/cases/unit/dc/register_map.txt";
    read_map(map_path);
    cycles(4);
    rst_core_n = 1'b1;
    cycles(2);

    test_reset_map();
    test_time_base();
    test_commit_and_drop();
    test_offset();
    test_receive_times();
    test_receive_rules();
    test_receive_order();
    test_epu_time();
    test_compare_width();
    test_loop_steps();
    test_sync_cyclic();
    test_sync_modes();
    test_sync_owner();
    test_latch();
    test_wrap();
    test_reset_pin();

    check("frame_read_latency", stray_hits == 0,
          $sformatf("%0d hits without a read %0d cycles before", stray_hits, PORTA_LATENCY));
    check("pdi_ack_every_access", pdi_ack_errors == 0, $sformatf("%0d accesses without ack", pdi_ack_errors));
    check("time_steps", step_errors == 0,
          $sformatf("%0d cycles stepped outside 9 to 11 ns, first at cycle %0d", step_errors, step_first_error));
    finish();
  end

  initial begin
    #(50_000_000);
    check("time_limit", 1'b0, "simulation ran past 50 ms");
    finish();
  end

endmodule
