// ============================================================================
// port_ring.sv
// Port order, loop switch and read phase selection
// ============================================================================

module port_ring
  import floe_esc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  nibble_t               rx            [NUM_PORTS],
  output logic [1:0]            rx_read_phase [NUM_PORTS],
  output nibble_t               tx            [NUM_PORTS],
  input  logic [1:0]            tx_load_phase [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  tx_ready,
  input  logic [NUM_PORTS-1:0]  tx_busy,
  input  logic [NUM_PORTS-1:0]  port_up,
  input  logic [NUM_PORTS-1:0]  rx_sof,
  input  logic [NUM_PORTS-1:0]  rx_fcs_bad,
  input  logic [7:0]            loop_ctrl,      // DL control 0x0101
  input  logic                  loop_ctrl_write,
  output logic [NUM_PORTS-1:0]  port_open,

  output nibble_t               epu_in,
  input  nibble_t               epu_out,
  output logic                  port0_open
);

  // --------------------------------------------------------------------------
  // Sources and sinks
  // --------------------------------------------------------------------------
  // Sources 0 to 3 are the RX ports and 4 is the processing unit output.
  // Sinks 0 to 3 are the TX ports and 4 is the processing unit input.
  localparam int          NUM_NODES = NUM_PORTS + 1;
  localparam logic [2:0]  NODE_EPU  = 3'd4;
  localparam logic [2:0]  NODE_NONE = 3'd7;
  localparam int          PROC_LATENCY = RING_LATENCY + EPU_LATENCY;

  localparam logic [1:0] LOOP_AUTO       = 2'd0;
  localparam logic [1:0] LOOP_AUTO_CLOSE = 2'd1;
  localparam logic [1:0] LOOP_OPEN       = 2'd2;

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0] want_open;
  logic [NUM_PORTS-1:0] auto_closed;

  // Port status registered
  // The ports sit at the die edges and the ring in the middle, so their
  // status is registered before the grant and the loop state to keep the
  // round trip out of one cycle. A TX turns busy only on a frame that the
  // ring gave it, which sink_owned already covers, so the stale cycle never
  // grants a busy TX. A port opens or closes one cycle after port_up
  // changes, between frames as before.
  logic [NUM_PORTS-1:0] tx_free_q;
  logic [NUM_PORTS-1:0] tx_busy_q;
  logic [NUM_PORTS-1:0] port_up_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_free_q <= '0;
      tx_busy_q <= '1;
      port_up_q <= '0;
    end else begin
      tx_free_q <= tx_ready & ~tx_busy;
      tx_busy_q <= tx_busy;
      port_up_q <= port_up;
    end
  end

  logic [NUM_PORTS-1:0] good_frame;
  logic [NUM_NODES-1:0] sink_owned;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      case (loop_ctrl[2*i +: 2])
        LOOP_AUTO:       want_open[i] = port_up_q[i];
        LOOP_AUTO_CLOSE: want_open[i] = port_up_q[i] && !auto_closed[i];
        LOOP_OPEN:       want_open[i] = 1'b1;
        default:         want_open[i] = 1'b0;
      endcase
    end
  end

  // Auto close holds a port closed while port_up is low and after it rises,
  // until a good frame is received on it or the loop setting is written,
  // whatever the setting was at the rise. loop_ctrl_write comes with the
  // new loop_ctrl value.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_open   <= '0;
      auto_closed <= '1;
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (!port_up_q[i])
          auto_closed[i] <= 1'b1;
        else if (good_frame[i] || loop_ctrl_write)
          auto_closed[i] <= 1'b0;

        // A change takes effect only between frames at this TX
        if (!tx_busy_q[i] && !sink_owned[i])
          port_open[i] <= want_open[i];
      end
    end
  end

  assign port0_open = port_open[0];

  // --------------------------------------------------------------------------
  // Routes
  // --------------------------------------------------------------------------
  // Order 0, processing unit, 3, 1, 2, back to 0. A closed port is skipped,
  // and with port 0 closed the stream for TX0 enters the processing unit.
  logic [2:0] dest [NUM_NODES];

  function automatic logic [2:0] after_port(input logic [NUM_PORTS-1:0] open,
                                            input int position);
    // position in the order 3, 1, 2, 0 from which to search
    logic [1:0] order [4];
    logic [2:0] found;
    order[0] = 2'd3;
    order[1] = 2'd1;
    order[2] = 2'd2;
    order[3] = 2'd0;
    found    = NODE_EPU;
    for (int k = 3; k >= 0; k--) begin
      if (k >= position && open[order[k]]) found = {1'b0, order[k]};
    end
    return found;
  endfunction

  always_comb begin
    dest[NODE_EPU] = after_port(port_open, 0);
    dest[3]        = port_open[3] ? after_port(port_open, 1) : NODE_NONE;
    dest[1]        = port_open[1] ? after_port(port_open, 2) : NODE_NONE;
    dest[2]        = port_open[2] ? after_port(port_open, 3) : NODE_NONE;
    dest[0]        = port_open[0] ? NODE_EPU : NODE_NONE;
  end

  // --------------------------------------------------------------------------
  // Read phases
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < NUM_PORTS; j++) begin
      rx_read_phase[j] = 2'd0;
      if (dest[j] < NODE_EPU)
        rx_read_phase[j] = tx_load_phase[dest[j][1:0]] - 2'(RING_LATENCY);
      else if (dest[j] == NODE_EPU && dest[NODE_EPU] < NODE_EPU)
        rx_read_phase[j] = tx_load_phase[dest[NODE_EPU][1:0]] - 2'(PROC_LATENCY);
    end
  end

  // --------------------------------------------------------------------------
  // Frame routing
  // --------------------------------------------------------------------------
  // A frame keeps the destination of the table that gave its read phase,
  // one cycle before its first strobe. The processing unit output takes the
  // table of PROC_LATENCY cycles earlier, when its source started reading.
  // source and rx_q are packed arrays, because Icarus aborts on a struct
  // member of an unpacked array element
  nibble_t    [NUM_NODES-1:0] source;
  logic [2:0] dest_prev [NUM_NODES];
  logic [2:0] epu_dest_history [PROC_LATENCY];
  logic [2:0] frame_dest [NUM_NODES];
  logic [2:0] route [NUM_NODES];
  logic [NUM_NODES-1:0] in_frame;
  logic [NUM_NODES-1:0] cut_seen;
  logic [NUM_NODES-1:0] fcs_bad_seen;
  logic [NUM_NODES-1:0] fcs_bad_now;
  logic [NUM_NODES-1:0] release_sink;

  assign fcs_bad_now = {1'b0, rx_fcs_bad};

  always_comb begin
    for (int j = 0; j < NUM_PORTS; j++) source[j] = rx[j];
    source[NODE_EPU] = epu_out;
  end

  // Frame starts are granted per sink in parallel, lowest source first
  logic [2:0]           target [NUM_NODES];
  logic [NUM_NODES-1:0] starting;
  logic [NUM_NODES-1:0] sink_free;
  logic [NUM_NODES-1:0] granted;

  always_comb begin
    for (int s = 0; s < NUM_NODES; s++) begin
      starting[s] = source[s].stb && source[s].dv && !in_frame[s];
      target[s]   = (s == NUM_PORTS) ? epu_dest_history[PROC_LATENCY-1] : dest_prev[s];
    end

    for (int k = 0; k < NUM_PORTS; k++)
      sink_free[k] = !sink_owned[k] && tx_free_q[k];
    sink_free[NODE_EPU] = !sink_owned[NODE_EPU];

    for (int s = 0; s < NUM_NODES; s++) begin
      granted[s] = starting[s] && target[s] <= NODE_EPU && sink_free[target[s]];
      for (int r = 0; r < s; r++) begin
        if (starting[r] && target[r] == target[s]) granted[s] = 1'b0;
      end
      if (starting[s]) route[s] = granted[s] ? target[s] : NODE_NONE;
      else             route[s] = frame_dest[s];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < NUM_NODES; s++) begin
        dest_prev[s]  <= NODE_NONE;
        frame_dest[s] <= NODE_NONE;
      end
      for (int k = 0; k < PROC_LATENCY; k++) epu_dest_history[k] <= NODE_NONE;
      in_frame     <= '0;
      cut_seen     <= '0;
      sink_owned   <= '0;
      release_sink <= '0;
      good_frame   <= '0;
      fcs_bad_seen <= '0;
    end else begin
      for (int s = 0; s < NUM_NODES; s++) dest_prev[s] <= dest[s];
      epu_dest_history[0] <= dest[NODE_EPU];
      for (int k = 1; k < PROC_LATENCY; k++) epu_dest_history[k] <= epu_dest_history[k-1];

      // A sink is released one cycle after the frame end so that a delayed
      // RX stream and the undelayed processing unit output never meet.
      sink_owned   <= sink_owned & ~release_sink;
      release_sink <= '0;
      good_frame   <= '0;

      // The FCS is checked where the frame enters the elastic buffer, so
      // its result comes before the frame end leaves the buffer, and the
      // next rx_sof comes after it because a legal gap is longer than the
      // buffer's start delay.
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rx_sof[p])           fcs_bad_seen[p] <= fcs_bad_now[p];
        else if (fcs_bad_now[p]) fcs_bad_seen[p] <= 1'b1;
      end

      for (int s = 0; s < NUM_NODES; s++) begin
        if (source[s].stb) begin
          in_frame[s] <= source[s].dv;
          if (source[s].dv && !in_frame[s]) begin
            frame_dest[s] <= route[s];
            cut_seen[s]   <= source[s].cut;
            if (route[s] != NODE_NONE) sink_owned[route[s]] <= 1'b1;
          end else if (source[s].dv) begin
            cut_seen[s] <= cut_seen[s] | source[s].cut;
          end else begin
            frame_dest[s] <= NODE_NONE;
            if (route[s] != NODE_NONE) release_sink[route[s]] <= 1'b1;
            if (s < NUM_PORTS && in_frame[s] && !cut_seen[s] && !fcs_bad_seen[s] && !fcs_bad_now[s])
              good_frame[s] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sink registers
  // --------------------------------------------------------------------------
  // RX to TX passes two registers and RX to the processing unit one, so
  // forwarding takes RING_LATENCY cycles and processing PROC_LATENCY.
  nibble_t    [NUM_PORTS-1:0] rx_q;
  logic [2:0] route_q [NUM_PORTS];

  function automatic nibble_t pick(input nibble_t stream, input logic take);
    return (take && stream.stb) ? stream : NIBBLE_IDLE;
  endfunction

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        rx_q[j]    <= NIBBLE_IDLE;
        route_q[j] <= NODE_NONE;
        tx[j]      <= NIBBLE_IDLE;
      end
      epu_in <= NIBBLE_IDLE;
    end else begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        rx_q[j]    <= rx[j];
        route_q[j] <= route[j];
      end

      for (int t = 0; t < NUM_PORTS; t++) begin
        tx[t] <= pick(epu_out, route[NODE_EPU] == 3'(t));
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (route_q[j] == 3'(t) && rx_q[j].stb) tx[t] <= rx_q[j];
        end
      end

      epu_in <= pick(epu_out, route[NODE_EPU] == NODE_EPU);
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (route[j] == NODE_EPU && source[j].stb) epu_in <= source[j];
      end
    end
  end

endmodule
