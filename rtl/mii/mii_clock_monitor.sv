// ============================================================================
// mii_clock_monitor.sv
// Presence watch of one PHY clock
// ============================================================================

module mii_clock_monitor #(
  parameter int STOP_CYCLES = 20,
  parameter int RUN_EDGES   = 64
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic phy_clk,
  output logic running
);

  // Free-running presence toggle
  // Only configuration initializes it. A port reset must never stop it,
  // because the core uses it to see a closed port's clock come back.
  logic presence_toggle = 1'b0;

  always_ff @(posedge phy_clk)
    presence_toggle <= ~presence_toggle;

  // Core side watch
  (* async_reg = "true" *) logic presence_sync1 = 1'b0;
  (* async_reg = "true" *) logic presence_sync2 = 1'b0;
  logic presence_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    presence_sync1 <= presence_toggle;
    presence_sync2 <= presence_sync1;
    presence_seen  <= presence_sync2;
  end

  wire presence_edge = presence_sync2 ^ presence_seen;

  localparam int IDLE_WIDTH = $clog2(STOP_CYCLES + 2);
  localparam int RUN_WIDTH  = $clog2(RUN_EDGES + 1);

  logic [IDLE_WIDTH-1:0] idle_count;
  logic [RUN_WIDTH-1:0]  run_count;
  logic                  stopped;

  assign stopped = idle_count > IDLE_WIDTH'(STOP_CYCLES);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_count <= IDLE_WIDTH'(STOP_CYCLES + 1);
      run_count  <= '0;
      running    <= 1'b0;
    end else begin
      if (presence_edge)
        idle_count <= '0;
      else if (!stopped)
        idle_count <= idle_count + 1'b1;

      if (stopped)
        run_count <= '0;
      else if (presence_edge && run_count != RUN_WIDTH'(RUN_EDGES))
        run_count <= run_count + 1'b1;

      running <= !stopped && run_count == RUN_WIDTH'(RUN_EDGES);
    end
  end

endmodule
