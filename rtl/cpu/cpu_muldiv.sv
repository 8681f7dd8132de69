// ============================================================================
// cpu_muldiv.sv
// RV32M multiply and divide unit
// ============================================================================

module cpu_muldiv (
  input  logic        clk_cpu,
  input  logic        reset,

  input  logic        start,
  input  logic [2:0]  funct3,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        accept,

  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------
  localparam logic [2:0] MUL    = 3'd0;
  localparam logic [2:0] MULH   = 3'd1;
  localparam logic [2:0] MULHSU = 3'd2;
  localparam logic [2:0] DIV    = 3'd4;
  localparam logic [2:0] REM    = 3'd6;

  logic is_divide;
  logic sign_a;
  logic sign_b;

  assign is_divide = funct3[2];
  assign sign_a    = funct3 == MULH || funct3 == MULHSU || funct3 == DIV || funct3 == REM;
  assign sign_b    = funct3 == MULH || funct3 == DIV || funct3 == REM;

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------
  // The 33-bit operands are split into a 17-bit unsigned low part and a
  // 16-bit signed high part, so each of the four products fits one
  // MULT18X18D as an 18 x 18 signed multiply.
  logic               mul_run;
  logic               mul_sum;
  logic               mul_high;
  logic signed [17:0] a_low, a_high, b_low, b_high;
  logic signed [35:0] p_low_low, p_low_high, p_high_low, p_high_high;

  always_ff @(posedge clk_cpu) begin
    if (reset) begin
      mul_run  <= 1'b0;
      mul_sum  <= 1'b0;
      mul_high <= 1'b0;
      a_low    <= '0;
      a_high   <= '0;
      b_low    <= '0;
      b_high   <= '0;
    end else begin
      mul_run <= start && !is_divide;
      mul_sum <= mul_run;
      if (start && !is_divide) begin
        mul_high <= funct3 != MUL;
        a_low    <= {1'b0, operand_a[16:0]};
        b_low    <= {1'b0, operand_b[16:0]};
        a_high   <= {{3{sign_a && operand_a[31]}}, operand_a[31:17]};
        b_high   <= {{3{sign_b && operand_b[31]}}, operand_b[31:17]};
      end
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (reset) begin
      p_low_low   <= '0;
      p_low_high  <= '0;
      p_high_low  <= '0;
      p_high_high <= '0;
    end else if (mul_run) begin
      p_low_low   <= a_low  * b_low;
      p_low_high  <= a_low  * b_high;
      p_high_low  <= a_high * b_low;
      p_high_high <= a_high * b_high;
    end
  end

  logic signed [63:0] product;

  assign product = (64'(p_high_high) <<< 34)
                 + ((64'(p_low_high) + 64'(p_high_low)) <<< 17)
                 + 64'(p_low_low);

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------
  // Restoring division of the magnitudes, one quotient bit per cycle.
  logic        div_run;
  logic        div_fix;
  logic [5:0]  div_count;
  logic        div_remainder;
  logic        div_by_zero;
  logic        negate_quotient;
  logic        negate_remainder;
  logic [31:0] divisor;
  logic [31:0] quotient;
  logic [31:0] partial;
  logic [31:0] dividend_raw;
  logic [32:0] shifted;
  logic        fits;

  assign shifted = {partial, quotient[31]};
  assign fits    = shifted >= {1'b0, divisor};

  always_ff @(posedge clk_cpu) begin
    if (reset) begin
      div_run          <= 1'b0;
      div_fix          <= 1'b0;
      div_count        <= '0;
      div_remainder    <= 1'b0;
      div_by_zero      <= 1'b0;
      negate_quotient  <= 1'b0;
      negate_remainder <= 1'b0;
      divisor          <= '0;
      quotient         <= '0;
      partial          <= '0;
      dividend_raw     <= '0;
    end else begin
      div_fix <= 1'b0;
      if (start && is_divide) begin
        div_run          <= 1'b1;
        div_count        <= 6'd32;
        div_remainder    <= funct3[1];
        div_by_zero      <= operand_b == '0;
        negate_quotient  <= sign_a && (operand_a[31] ^ operand_b[31]);
        negate_remainder <= sign_a && operand_a[31];
        divisor          <= sign_b && operand_b[31] ? -operand_b : operand_b;
        quotient         <= sign_a && operand_a[31] ? -operand_a : operand_a;
        partial          <= '0;
        dividend_raw     <= operand_a;
      end else if (div_run) begin
        if (fits) begin
          partial  <= shifted[31:0] - divisor;
          quotient <= {quotient[30:0], 1'b1};
        end else begin
          partial  <= shifted[31:0];
          quotient <= {quotient[30:0], 1'b0};
        end
        div_count <= div_count - 6'd1;
        if (div_count == 6'd1) begin
          div_run <= 1'b0;
          div_fix <= 1'b1;
        end
      end
    end
  end

  logic [31:0] div_result;

  always_comb begin
    if (div_by_zero)        div_result = div_remainder ? dividend_raw : '1;
    else if (div_remainder) div_result = negate_remainder ? -partial : partial;
    else                    div_result = negate_quotient ? -quotient : quotient;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  logic        held;
  logic [31:0] held_result;

  always_ff @(posedge clk_cpu) begin
    if (reset) begin
      held        <= 1'b0;
      held_result <= '0;
    end else if (accept) begin
      held <= 1'b0;
    end else if (mul_sum || div_fix) begin
      held        <= 1'b1;
      held_result <= result;
    end
  end

  always_comb begin
    if (held)         result = held_result;
    else if (div_fix) result = div_result;
    else if (mul_high) result = product[63:32];
    else              result = product[31:0];
  end

  assign done = held || mul_sum || div_fix;
  assign busy = mul_run || mul_sum || div_run || div_fix || held;

endmodule
