// ============================================================================
// tb_env_io.svh
// Encoder channel pin models
// ============================================================================

// ----------------------------------------------------------------------------
// Channel model
// ----------------------------------------------------------------------------
// The pins move in steps at least 40 ns apart, and a Z rise comes 20 ns after
// a step or on a still encoder, so every latch sees the count of the last
// step before it. The latch time is the system time of the cycle that holds
// the Z edge, since the latch time lies 0 to 10 ns before the edge.
typedef struct {
  int          count;
  logic [63:0] time64;
} io_latch_t;

int          io_count [16];
io_latch_t   io_latches [16][$];
int          io_seen [16];
logic [7:0]  io_last_sequence [16];
int          io_event_errors = 0;
string       io_event_first = "";
int          io_drivers = 0;

function automatic void io_model_clear();
  for (int c = 0; c < 16; c++) begin
    io_count[c] = 0;
    io_latches[c].delete();
    io_seen[c] = 0;
    io_last_sequence[c] = 8'd0;
  end
  io_event_errors = 0;
  io_event_first = "";
endfunction

task automatic io_z_pulse(int c, longint high_ps = 40_000);
  io_latch_t latch;
  ch_z[c] = 1'b1;
  latch.count = io_count[c];
  latch.time64 = dut.system_time;
  io_latches[c].push_back(latch);
  #(high_ps);
  ch_z[c] = 1'b0;
endtask

// Quadrature steps at one interval, direction +1 with A leading B. Every
// z_every-th step is followed 20 ns later by a 40 ns Z pulse.
task automatic io_steps(int c, int steps, int direction, longint interval_ps = 40_000, int z_every = 0);
  io_drivers++;
  #(longint'(rng_range(1, 9999)));
  for (int k = 0; k < steps; k++) begin
    logic a = ch_a[c], b = ch_b[c];
    #(interval_ps);
    if ((direction > 0) == (a == b)) ch_a[c] = !a;
    else ch_b[c] = !b;
    io_count[c] += direction > 0 ? 1 : -1;
    if (z_every > 0 && k % z_every == z_every - 1) begin
      fork
        begin
          #(20_000);
          io_z_pulse(c);
        end
      join_none
    end
  end
  #(100_000);
  io_drivers--;
endtask

task automatic io_z_train(int c, int count, longint high_ps = 40_000, longint low_ps = 40_000);
  io_drivers++;
  #(longint'(rng_range(1, 9999)));
  for (int k = 0; k < count; k++) begin
    io_z_pulse(c, high_ps);
    #(low_ps);
  end
  io_drivers--;
endtask

task automatic io_wait_still();
  while (io_drivers != 0) #(100_000);
  #(200_000);
endtask

// ----------------------------------------------------------------------------
// Input records
// ----------------------------------------------------------------------------
function automatic logic [31:0] io_word(bytes_t data, int at);
  return {data[at + 3], data[at + 2], data[at + 1], data[at]};
endfunction

// A head with a new sequence number must be the next latch of the channel
function automatic void io_observe(bytes_t inputs);
  if (inputs.size() < 256) return;
  for (int c = 0; c < 16; c++) begin
    logic [7:0]  sequence_number = inputs[16 * c + 13];
    logic [39:0] time40;
    int          distance;
    if (sequence_number == 8'd0 || sequence_number == io_last_sequence[c]) continue;
    io_last_sequence[c] = sequence_number;
    time40 = {inputs[16 * c + 12], inputs[16 * c + 11], inputs[16 * c + 10], inputs[16 * c + 9],
              inputs[16 * c + 8]};
    if (io_seen[c] >= io_latches[c].size()) begin
      io_event_errors++;
      if (io_event_first == "")
        io_event_first = $sformatf("channel %0d: event %0d shown, only %0d latched", c, io_seen[c] + 1,
                                   io_latches[c].size());
      continue;
    end
    distance = int'(signed'(time40 - io_latches[c][io_seen[c]].time64[39:0]));
    if (io_word(inputs, 16 * c + 4) != 32'(io_latches[c][io_seen[c]].count) || distance < -2 ||
        distance > 2) begin
      io_event_errors++;
      if (io_event_first == "")
        io_event_first = $sformatf("channel %0d event %0d: count %0d time %010h, expected %0d %010h", c,
                                   io_seen[c], int'(io_word(inputs, 16 * c + 4)), time40,
                                   io_latches[c][io_seen[c]].count, io_latches[c][io_seen[c]].time64[39:0]);
    end
    io_seen[c]++;
  end
endfunction

// ----------------------------------------------------------------------------
// Output pins
// ----------------------------------------------------------------------------
// Every change of ch_out is one core cycle after sync0_pulse with DC, two
// after the acknowledge of the last output word without, or one after
// outputs_enable falls. A 0 in outputs_enable forces every pin to 0.
longint io_sync_start = 0;
int     io_edges = 0, io_edge_errors = 0, io_safe_errors = 0;
string  io_edge_first = "", io_safe_first = "";
longint io_edge_sync [$];
longint io_edge_frame_min = 0, io_edge_frame_max = 0;
longint io_frame_end = 0;

logic [15:0] io_out_previous = '0;
logic        io_sync0_previous = 1'b0, io_enable_previous = 1'b1;
logic        io_last_word_previous = 1'b0, io_last_word_before = 1'b0;
logic        io_active_previous = 1'b0;
longint      io_sync0_rise = 0;

// The SYNC0 pin stays high in acknowledged mode (pulse length 0 without an
// EEPROM), so the distance is taken from sync0_pulse.
always @(posedge dut.sync0_pulse) io_sync0_rise = $time;

always @(posedge dut.clk_core) begin
  logic last_word;
  last_word = dut.client_ack[0] && !dut.client_we[0] && dut.sm_cfg[2].enable &&
              dut.client_addr[0] == dut.sm_cfg[2].phys_start + 16'd60;
  if (dut.frame_end_good) io_frame_end = $time;
  if (dut.ch_out !== io_out_previous) begin
    io_edges++;
    if (dut.ch_out != '0 && !io_enable_previous) begin
      io_safe_errors++;
      if (io_safe_first == "") io_safe_first = $sformatf("ch_out %04h after outputs_enable fell", dut.ch_out);
    end
    if (!((!io_enable_previous && dut.ch_out == '0) ||
          (io_active_previous && io_sync0_previous) ||
          (!io_active_previous && io_last_word_before))) begin
      io_edge_errors++;
      if (io_edge_first == "")
        io_edge_first = $sformatf("ch_out %04h to %04h at %0t without its cause", io_out_previous, dut.ch_out, $time);
    end
    if (io_active_previous && io_sync0_previous) io_edge_sync.push_back($time - io_sync0_rise);
    if (!io_active_previous && io_last_word_before && io_frame_end != 0) begin
      if (io_edge_frame_min == 0 || $time - io_frame_end < io_edge_frame_min) io_edge_frame_min = $time - io_frame_end;
      if ($time - io_frame_end > io_edge_frame_max) io_edge_frame_max = $time - io_frame_end;
    end
  end else if (!io_enable_previous && dut.ch_out != '0) begin
    io_safe_errors++;
    if (io_safe_first == "") io_safe_first = $sformatf("ch_out %04h while outputs_enable was 0", dut.ch_out);
  end
  io_out_previous = dut.ch_out;
  io_sync0_previous = dut.sync0_pulse;
  io_enable_previous = dut.outputs_enable;
  io_last_word_before = io_last_word_previous;
  io_last_word_previous = last_word;
  io_active_previous = dut.sync0_active;
end
