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
  output logic        expired,
  output logic        expire
);

  // One tick is (divider + 2) x 40 ns, four core cycles per 40 ns
  logic [18:0] reload;
  logic [18:0] prescale;
  logic [18:0] prescale_reload;
  logic [15:0] ticks;
  logic        running;
  logic        expired_flag;

  assign reload = {1'b0, divider + 16'd2, 2'b00} - 19'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prescale        <= '0;
      prescale_reload <= '0;
      ticks           <= '0;
      running         <= 1'b0;
      expired_flag    <= 1'b1;
      expire          <= 1'b0;
    end else begin
      expire <= 1'b0;

      if (restart) begin
        prescale        <= reload;
        prescale_reload <= reload;
        ticks           <= time_ticks;
        running         <= time_ticks != 16'd0;
        expired_flag    <= 1'b0;
      end else if (running) begin
        if (prescale != 0) begin
          prescale <= prescale - 19'd1;
        end else begin
          prescale <= prescale_reload;
          ticks    <= ticks - 16'd1;
          if (ticks == 16'd1) begin
            running      <= 1'b0;
            expired_flag <= 1'b1;
            expire       <= 1'b1;
          end
        end
      end
    end
  end

  // A time of 0 disables the watchdog, which then counts as running
  assign expired = expired_flag && time_ticks != 16'd0;

endmodule
