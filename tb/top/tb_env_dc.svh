// ============================================================================
// tb_env_dc.svh
// LATCH and SYNC pin models and the reference clock
// ============================================================================

// ----------------------------------------------------------------------------
// Reference clock
// ----------------------------------------------------------------------------
// The reference is an ideal clock placed at the port 0 pins. Its time in ns
// runs at dc_ref_ppm against simulation time from dc_ref_base_ns at
// dc_ref_origin_ps. Port 0's RX_CLK runs at the same ppm, as the TX clock of
// an upstream reference slave would.
real    dc_ref_ppm       = 0.0;
longint dc_ref_origin_ps = 0;
longint dc_ref_base_ns   = 0;

function automatic real dc_ref_real(longint at_ps);
  return real'(dc_ref_base_ns) + real'(at_ps - dc_ref_origin_ps) * 1.0e-3 * (1.0 + dc_ref_ppm * 1.0e-6);
endfunction

function automatic longint dc_ref_ns(longint at_ps);
  real value = dc_ref_real(at_ps);
  longint whole = longint'(value);
  if (real'(whole) > value) whole--;
  return whole;
endfunction

function automatic void dc_ref_start(real ppm, longint base_ns);
  dc_ref_ppm       = ppm;
  dc_ref_origin_ps = $time;
  dc_ref_base_ns   = base_ns;
endfunction

// ----------------------------------------------------------------------------
// Frame starts at the port pins
// ----------------------------------------------------------------------------
// The sampling edge of the first nibble of every frame at each RX, and of
// every frame the PHY samples at port 0 TX, with the frame bytes of port 0
// TX kept for the read-back of registers.
typedef struct {
  longint at_ps;
  bytes_t data;
  bit     marked;      // BWR to 0x0900 (bytes 16, 20 and 21)
} dc_pin_frame_t;

dc_pin_frame_t dc_rx_frames [4][$];
longint        dc_rx_starts [4][$];
dc_pin_frame_t dc_tx0_frames [$];

for (genvar port = 0; port < 4; port++) begin : g_dc_rx
  dc_pin_frame_t current;
  bit            active = 1'b0;
  bit            seen_sfd;
  int            nibbles;
  logic [3:0]    low;

  always @(posedge rx_clk[port]) begin
    if (rx_dv[port]) begin
      if (!active) begin
        dc_rx_starts[port].push_back($time);
        current.at_ps = $time;
        current.data.delete();
        current.marked = 1'b0;
        active   = 1'b1;
        seen_sfd = 1'b0;
        nibbles  = 0;
      end
      if (!seen_sfd) begin
        seen_sfd = rxd[port] == 4'hD;
      end else begin
        if (nibbles % 2 == 0) low = rxd[port];
        else current.data.push_back({rxd[port], low});
        nibbles++;
      end
    end else if (active) begin
      active = 1'b0;
      current.marked = current.data.size() > 21 && current.data[16] == CMD_BWR &&
                       current.data[20] == 8'h00 && current.data[21] == 8'h09;
      dc_rx_frames[port].push_back(current);
    end
  end
end

dc_pin_frame_t dc_tx_current;
bit            dc_tx_active = 1'b0;
bit            dc_tx_sfd;
int            dc_tx_nibbles;
logic [3:0]    dc_tx_low;

always @(posedge tx_clk[0]) begin
  if (tx_en[0]) begin
    if (!dc_tx_active) begin
      dc_tx_current.at_ps = $time;
      dc_tx_current.data.delete();
      dc_tx_current.marked = 1'b0;
      dc_tx_active  = 1'b1;
      dc_tx_sfd     = 1'b0;
      dc_tx_nibbles = 0;
    end
    if (!dc_tx_sfd) begin
      dc_tx_sfd = txd[0] == 4'hD;
    end else begin
      if (dc_tx_nibbles % 2 == 0) dc_tx_low = txd[0];
      else dc_tx_current.data.push_back({txd[0], dc_tx_low});
      dc_tx_nibbles++;
    end
  end else if (dc_tx_active) begin
    dc_tx_active = 1'b0;
    dc_tx0_frames.push_back(dc_tx_current);
  end
end

// ----------------------------------------------------------------------------
// SYNC pins
// ----------------------------------------------------------------------------
// Each rising edge is kept with the system time of the DUT one picosecond
// after it, which is the time of the cycle whose register drove the pin.
typedef struct {
  longint      at_ps;
  logic [63:0] system;
  longint      high_ps;      // length of the pulse, 0 while high
} dc_sync_edge_t;

dc_sync_edge_t dc_sync_edges [2][$];

always @(posedge sync0) begin
  dc_sync_edge_t edge_seen;
  edge_seen.at_ps = $time;
  #1;
  edge_seen.system  = dut.system_time;
  edge_seen.high_ps = 0;
  dc_sync_edges[0].push_back(edge_seen);
end

always @(posedge sync1) begin
  dc_sync_edge_t edge_seen;
  edge_seen.at_ps = $time;
  #1;
  edge_seen.system  = dut.system_time;
  edge_seen.high_ps = 0;
  dc_sync_edges[1].push_back(edge_seen);
end

// Start cycles as dc_unit reports them to io_engine, independent of the
// pulse length that the firmware loads from the SII image
dc_sync_edge_t dc_sync_starts [2][$];

always @(posedge dut.distributed_clocks.sync0_pulse) begin
  dc_sync_edge_t start_seen;
  start_seen.at_ps = $time;
  #1;
  start_seen.system  = dut.system_time;
  start_seen.high_ps = 0;
  dc_sync_starts[0].push_back(start_seen);
end

always @(posedge dut.distributed_clocks.sync1_pulse) begin
  dc_sync_edge_t start_seen;
  start_seen.at_ps = $time;
  #1;
  start_seen.system  = dut.system_time;
  start_seen.high_ps = 0;
  dc_sync_starts[1].push_back(start_seen);
end

always @(negedge sync0) if (dc_sync_edges[0].size() != 0)
  dc_sync_edges[0][$].high_ps = $time - dc_sync_edges[0][$].at_ps;

always @(negedge sync1) if (dc_sync_edges[1].size() != 0)
  dc_sync_edges[1][$].high_ps = $time - dc_sync_edges[1][$].at_ps;

// ----------------------------------------------------------------------------
// LATCH pins
// ----------------------------------------------------------------------------
// The pin moves at the given time, and the DUT system time of that instant
// is kept for the check of the stamp.
task automatic dc_latch_drive(int which, bit level, longint at_ps, output logic [63:0] system);
  if (at_ps > $time) #(at_ps - $time);
  if (which == 0) latch0 = level;
  else            latch1 = level;
  system = dut.system_time;
endtask
