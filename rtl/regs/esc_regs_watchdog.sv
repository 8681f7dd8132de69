// ============================================================================
// esc_regs_watchdog.sv
// Process data or PDI watchdog with tick divider
// ============================================================================

module esc_regs_watchdog (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] divider,
  input  logic [15:0] time_ticks,
  input  logic        restart,
  output logic        running,
  output logic        running_next,
  output logic        expired,
  output logic        expired_next,
  output logic        expire
);

  // One tick is (divider + 2) x 40 ns, four core cycles per 40 ns
  logic [18:0] reload;
  logic [18:0] prescale;
  logic [18:0] prescale_reload;
  logic [15:0] ticks;
  logic        expiring;

  assign reload   = {1'b0, divider + 16'd2, 2'b00} - 19'd1;
  assign expiring = !restart && running && prescale == 19'd0 && ticks == 16'd1;

  // The time, 0 included, is taken at a restart. A restart with time 0
  // leaves the watchdog disabled: neither running nor expired.
  assign running_next = restart ? time_ticks != 16'd0 : running && !expiring;
  assign expired_next = restart ? 1'b0 : expired || expiring;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prescale        <= '0;
      prescale_reload <= '0;
      ticks           <= '0;
      running         <= 1'b0;
      expired         <= 1'b1;
      expire          <= 1'b0;
    end else begin
      running <= running_next;
      expired <= expired_next;
      expire  <= expiring;

      if (restart) begin
        prescale        <= reload;
        prescale_reload <= reload;
        ticks           <= time_ticks;
      end else if (running) begin
        if (prescale != 0) begin
          prescale <= prescale - 19'd1;
        end else begin
          prescale <= prescale_reload;
          ticks    <= ticks - 16'd1;
        end
      end
    end
  end

endmodule
