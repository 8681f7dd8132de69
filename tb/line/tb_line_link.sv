// ============================================================================
// tb_line_link.sv
// Cable between two terminals, with both PHYs
// ============================================================================

`timescale 1ps / 1ps

// ----------------------------------------------------------------------------
// One direction
// ----------------------------------------------------------------------------
// The receiving PHY recovers the clock of the sending PHY, so its RX_CLK has
// the sender's frequency and lags the sender's TX_CLK by the link delay. The
// nibble that the sending PHY takes at a TX_CLK edge is sampled by the far
// MAC exactly delay_ps later.
module tb_line_lane (
  input  logic       tx_clk,
  input  logic       tx_en,
  input  logic [3:0] txd,
  output logic       rx_clk,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [3:0] rxd
);

  tb_clock recovered (.clk(rx_clk));

  longint delay_ps = 400_000;
  longint skew_ps  = 4_000;

  typedef struct {
    longint     at_ps;
    logic       dv;
    logic [3:0] data;
  } sample_t;

  sample_t line [$];

  initial begin
    rx_dv = 1'b0;
    rx_er = 1'b0;
    rxd   = 4'h0;
  end

  always @(posedge tx_clk) line.push_back('{$time, tx_en, txd});

  // Drive after each RX edge the nibble that the next edge samples
  always begin
    longint  due;
    longint  half;
    sample_t sample;
    @(posedge rx_clk);
    #(skew_ps);
    half = longint'(recovered.period_ps / 2.0);
    due  = $time - skew_ps + longint'(recovered.period_ps) - delay_ps;
    while (line.size() != 0 && line[0].at_ps < due - half) void'(line.pop_front());
    if (line.size() != 0 && line[0].at_ps <= due + half) begin
      sample = line.pop_front();
      rx_dv  = sample.dv;
      rxd    = sample.data;
    end else begin
      rx_dv = 1'b0;
      rxd   = 4'h0;
    end
  end

  task automatic start(real ppm, real tx_origin_ps, longint delay, longint skew);
    delay_ps = delay;
    skew_ps  = skew;
    recovered.start(ppm, tx_origin_ps + real'(delay));
  endtask

endmodule

// ----------------------------------------------------------------------------
// Link
// ----------------------------------------------------------------------------
// Each PHY takes TX_CLK from the oscillator of its own terminal.
module tb_line_link (
  // upstream terminal, port towards the line end
  output logic       up_rx_clk,
  output logic       up_rx_dv,
  output logic       up_rx_er,
  output logic [3:0] up_rxd,
  output logic       up_tx_clk,
  input  logic       up_tx_en,
  input  logic [3:0] up_txd,

  // downstream terminal, port 0
  output logic       down_rx_clk,
  output logic       down_rx_dv,
  output logic       down_rx_er,
  output logic [3:0] down_rxd,
  output logic       down_tx_clk,
  input  logic       down_tx_en,
  input  logic [3:0] down_txd,

  output logic       link
);

  tb_clock up_tx_osc   (.clk(up_tx_clk));
  tb_clock down_tx_osc (.clk(down_tx_clk));

  tb_line_lane downstream (
    .tx_clk (up_tx_clk),   .tx_en (up_tx_en),    .txd   (up_txd),
    .rx_clk (down_rx_clk), .rx_dv (down_rx_dv),  .rx_er (down_rx_er), .rxd (down_rxd)
  );

  tb_line_lane upstream (
    .tx_clk (down_tx_clk), .tx_en (down_tx_en),  .txd   (down_txd),
    .rx_clk (up_rx_clk),   .rx_dv (up_rx_dv),    .rx_er (up_rx_er),   .rxd (up_rxd)
  );

  initial link = 1'b0;

  longint delay_ps = 0;

  // PHY TX clocks at their own phases, then both recovered clocks
  task automatic start(real up_ppm, real up_period_ps, real up_origin_ps, real up_phase_ps,
                       real down_ppm, real down_period_ps, real down_origin_ps, real down_phase_ps,
                       longint delay, longint up_skew_ps, longint down_skew_ps);
    delay_ps = delay;
    up_tx_osc.start_locked(up_period_ps, up_origin_ps, up_phase_ps);
    down_tx_osc.start_locked(down_period_ps, down_origin_ps, down_phase_ps);
    downstream.start(up_ppm, up_tx_osc.origin_ps, delay, down_skew_ps);
    upstream.start(down_ppm, down_tx_osc.origin_ps, delay, up_skew_ps);
  endtask

endmodule
