// ============================================================================
// esc_regs_leds.sv
// RUN and ERR LED patterns from AL status
// ============================================================================

module esc_regs_leds (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [4:0]  al_status,
  output logic        led_run,
  output logic        led_err
);

  // 50 ms steps, 24 steps per 1.2 s pattern
  localparam int STEP_CYCLES    = 5_000_000;
  localparam int PATTERN_STEPS  = 24;

  logic [22:0] step_count;
  logic [4:0]  step;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step_count <= '0;
      step       <= '0;
    end else if (step_count == 23'(STEP_CYCLES - 1)) begin
      step_count <= '0;
      step       <= (step == 5'(PATTERN_STEPS - 1)) ? 5'd0 : step + 5'd1;
    end else begin
      step_count <= step_count + 23'd1;
    end
  end

  // RUN: INIT off, PRE-OP blinking 200 ms on and off, BOOT flickering 50 ms,
  // SAFE-OP single flash 200 ms on and 1000 ms off, OP on
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      led_run <= 1'b0;
      led_err <= 1'b0;
    end else begin
      case (al_status[3:0])
        4'h2:    led_run <= !step[2];
        4'h3:    led_run <= !step[0];
        4'h4:    led_run <= step < 5'd4;
        4'h8:    led_run <= 1'b1;
        default: led_run <= 1'b0;
      endcase
      led_err <= al_status[4];
    end
  end

endmodule
