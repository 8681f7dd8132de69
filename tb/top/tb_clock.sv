// ============================================================================
// tb_clock.sv
// Oscillator with ppm offset, phase and stop control
// ============================================================================

`timescale 1ps / 1ps

module tb_clock #(
  parameter real NOMINAL_PS = 40000.0
) (
  output logic clk
);

  real    period_ps = NOMINAL_PS;
  real    origin_ps = 0.0;       // time of rising edge 0
  longint edge_index = 0;        // half periods since the origin
  bit     running   = 1'b0;
  bit     held      = 1'b0;      // edges skipped, the grid keeps running

  initial clk = 1'b0;

  // Edges sit at origin + k * period / 2, rounded to 1 ps, so the ppm
  // offset never accumulates rounding error. A restart takes effect at the
  // next edge of the old grid.
  int generation = 0;

  always begin
    longint next_ps;
    int     seen;
    wait (running);
    seen    = generation;
    next_ps = longint'(origin_ps + real'(edge_index) * period_ps / 2.0);
    if (next_ps > $time) #(next_ps - $time);
    if (seen == generation) begin
      clk = held ? 1'b0 : ~edge_index[0];
      edge_index++;
    end
  end

  // First rising edge at start_ps
  task automatic start(real ppm, real start_ps);
    period_ps  = NOMINAL_PS / (1.0 + ppm * 1.0e-6);
    origin_ps  = start_ps;
    edge_index = 0;
    running    = 1'b1;
    generation++;
  endtask

  // Keep the grid of a running clock but move its first edge
  task automatic start_locked(real other_period_ps, real other_origin_ps, real phase_ps);
    real    base;
    longint cycles;
    base       = other_origin_ps + phase_ps;
    cycles     = longint'(($realtime - base) / other_period_ps) + 2;
    period_ps  = other_period_ps;
    origin_ps  = base + real'(cycles) * other_period_ps;
    edge_index = 0;
    running    = 1'b1;
    generation++;
  endtask

  task automatic hold(bit stop);
    held = stop;
  endtask

endmodule
