// ============================================================================
// dc_loop.sv
// System time compare and drift loop
// ============================================================================

module dc_loop (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Compare, one pulse per committed write of 0x0910
  input  logic        compare,
  input  logic        compare_wide,     // bytes 0x0914 to 0x0917 written
  input  logic [63:0] own_time,         // system time at the receive time
  input  logic [63:0] received,
  input  logic [31:0] delay,            // 0x0928
  input  logic        clear,            // 0x0920 committed

  // Gains
  input  logic [15:0] phase_gain,       // 0x0936
  input  logic [3:0]  phase_depth,      // 0x0934
  input  logic [15:0] rate_gain,        // 0x0930
  input  logic [3:0]  rate_depth,       // 0x0935

  output logic [31:0] difference,       // 0x092C
  output logic [15:0] speed_difference, // 0x0932
  output logic [3:0]  step              // ns added to local time next cycle
);

  localparam logic [31:0] MAGNITUDE_MAX = 32'h7FFF_FFFF;

  // --------------------------------------------------------------------------
  // Compare pipeline
  // --------------------------------------------------------------------------
  logic [7:0]  stage;
  logic        wide_1;
  logic        wide_2;
  logic [63:0] own_1;
  logic [63:0] target_1;
  logic [63:0] error_2;
  logic [63:0] negated_2;
  logic [63:0] delay_wide;

  // Sign and magnitude of the error, saturating at 2^31 - 1. The negated
  // error is registered beside the error, so no carry chain follows them.
  logic        ahead_next;
  logic [30:0] magnitude_next;

  always_comb begin
    logic [63:0] absolute;
    if (wide_2) begin
      ahead_next = !error_2[63] && error_2 != '0;
      absolute   = error_2[63] ? negated_2 : error_2;
    end else begin
      ahead_next = !error_2[31] && error_2[31:0] != '0;
      absolute   = {32'd0, error_2[31] ? negated_2[31:0] : error_2[31:0]};
    end
    magnitude_next = absolute[63:31] != '0 ? MAGNITUDE_MAX[30:0] : absolute[30:0];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage      <= '0;
      wide_1     <= 1'b0;
      wide_2     <= 1'b0;
      own_1      <= '0;
      target_1   <= '0;
      error_2    <= '0;
      negated_2  <= '0;
      delay_wide <= '0;
      difference <= '0;
    end else begin
      stage <= clear ? 8'd0 : {stage[6:0], compare};

      // Received value plus delay. The delay is signed, because a delay to
      // the RX edge can lie below zero. It is widened into a register one
      // cycle early, which maps to far fewer LUTs than the sign bit inside
      // the add, and it changes only at a commit, one per frame, so the
      // extra cycle never meets a compare.
      delay_wide <= {{32{delay[31]}}, delay};
      wide_1     <= compare_wide;
      own_1      <= own_time;
      target_1   <= received + delay_wide;

      // Own minus target, positive when local time is ahead
      wide_2    <= wide_1;
      error_2   <= own_1 - target_1;
      negated_2 <= target_1 - own_1;

      if (stage[1]) difference <= {ahead_next, magnitude_next};
      if (clear)    difference <= '0;
    end
  end

  // Copies of the magnitude for the two pairs of multipliers, loaded with
  // difference, so the route from difference to the MULT18X18D blocks stays
  // short. A clear leaves them alone, because it also empties stage and no
  // product is used before the next compare loads them again.
  logic [30:0] phase_operand;
  logic [30:0] rate_operand;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_operand <= '0;
      rate_operand  <= '0;
    end else if (stage[1]) begin
      phase_operand <= magnitude_next;
      rate_operand  <= magnitude_next;
    end
  end

  // --------------------------------------------------------------------------
  // Gains
  // --------------------------------------------------------------------------
  // The magnitude is split at bit 17 so that every product fits one
  // MULT18X18D with a register behind it.
  logic [32:0] phase_low_3, rate_low_3;
  logic [29:0] phase_high_3, rate_high_3;
  logic [46:0] phase_product_4, rate_product_4;
  logic [30:0]        phase_shift_5;
  logic [46:0]        rate_shift_5;
  logic signed [48:0] phase_add_5;
  logic signed [48:0] rate_add_5;
  logic signed [48:0] phase_sum_6;
  logic signed [48:0] rate_sum_6;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_low_3     <= '0;
      phase_high_3    <= '0;
      rate_low_3      <= '0;
      rate_high_3     <= '0;
      phase_product_4 <= '0;
      rate_product_4  <= '0;
      phase_shift_5   <= '0;
      rate_shift_5    <= '0;
      phase_add_5     <= '0;
      rate_add_5      <= '0;
    end else begin
      phase_low_3  <= phase_operand[16:0]  * phase_gain;
      phase_high_3 <= phase_operand[30:17] * phase_gain;
      rate_low_3   <= rate_operand[16:0]   * rate_gain;
      rate_high_3  <= rate_operand[30:17]  * rate_gain;

      phase_product_4 <= {14'd0, phase_low_3} + {phase_high_3, 17'd0};
      rate_product_4  <= {14'd0, rate_low_3}  + {rate_high_3, 17'd0};

      // Depths, truncated towards zero
      phase_shift_5 <= 31'(phase_product_4 >> (5'd16 + 5'(phase_depth)));
      rate_shift_5  <= rate_product_4 >> rate_depth;

      // Sign
      phase_add_5 <= difference[31] ? 49'(phase_shift_5) : -49'(phase_shift_5);
      rate_add_5  <= difference[31] ? 49'(rate_shift_5)  : -49'(rate_shift_5);
    end
  end

  // --------------------------------------------------------------------------
  // Phase correction and rate
  // --------------------------------------------------------------------------
  // phase holds the ns still to take out of local time, positive when local
  // time is ahead. rate is the integral in 2^-32 ns per cycle.
  logic signed [31:0] phase;
  logic signed [31:0] rate;
  logic        [31:0] rate_magnitude;
  logic               rate_slow;
  logic        [31:0] accumulator;
  logic               rate_step;
  logic               phase_positive;
  logic               phase_negative;
  logic               phase_fresh;
  logic               phase_paid;
  logic               slow;
  logic               fast;

  // Bits 48:31 all equal means the sum fits; -2^31 is taken as -(2^31 - 1)
  function automatic logic signed [31:0] clamp(input logic signed [48:0] value);
    if (!value[48] && value[47:31] != '0)                    return 32'sh7FFF_FFFF;
    else if (value[48] && (value[47:31] != '1 || value[30:0] == '0)) return -32'sh7FFF_FFFF;
    else                                                     return value[31:0];
  endfunction

  wire sum        = stage[6];
  wire load       = stage[7];

  // The sum is taken one cycle before the load, and no phase step is taken
  // in between, so no step is lost.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_sum_6 <= '0;
      rate_sum_6  <= '0;
    end else begin
      phase_sum_6 <= 49'($signed(phase)) + phase_add_5;
      rate_sum_6  <= 49'($signed(rate))  + rate_add_5;
    end
  end

  // The phase flags are registered from the phase register, so a phase step
  // is taken at most every second cycle and never in the cycle after a load,
  // when the flags would be one step stale.
  always_comb begin
    logic phase_slow;
    logic phase_fast;
    phase_slow = phase_fresh && !sum && !load && phase_positive;
    phase_fast = phase_fresh && !sum && !load && phase_negative;

    slow       = phase_slow;
    fast       = phase_fast;
    phase_paid = phase_slow || phase_fast;
    if (rate_step) begin
      // Opposite requests cancel and both count as served
      slow = rate_slow  && !phase_fast;
      fast = !rate_slow && !phase_slow;
      phase_paid = (phase_slow && !rate_slow) || (phase_fast && rate_slow);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase          <= '0;
      rate           <= '0;
      rate_magnitude <= '0;
      rate_slow      <= 1'b0;
      accumulator    <= '0;
      rate_step      <= 1'b0;
      phase_positive <= 1'b0;
      phase_negative <= 1'b0;
      phase_fresh    <= 1'b0;
      step           <= 4'd10;
    end else begin
      {rate_step, accumulator} <= {1'b0, accumulator} + {1'b0, rate_magnitude};
      rate_magnitude <= rate[31] ? 32'(-rate) : rate;
      rate_slow      <= !rate[31];
      step           <= 4'd10 - {3'd0, slow} + {3'd0, fast};

      phase_positive <= !phase[31] && phase != '0;
      phase_negative <= phase[31];
      phase_fresh    <= !(phase_paid || load);

      if (load) begin
        phase <= clamp(phase_sum_6);
        rate  <= clamp(rate_sum_6);
      end else if (phase_paid) begin
        phase <= phase_positive ? phase - 32'sd1 : phase + 32'sd1;
      end

      if (clear) begin
        phase       <= '0;
        rate        <= '0;
        accumulator <= '0;
      end
    end
  end

  // Rate in 2^-20 ns per cycle, saturating
  always_comb begin
    if (rate[31] && rate[31:27] != '1)       speed_difference = 16'h8001;
    else if (!rate[31] && rate[31:27] != '0) speed_difference = 16'h7FFF;
    else                                     speed_difference = rate[27:12];
  end

endmodule
