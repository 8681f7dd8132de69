// ============================================================================
// dc_sync.sv
// SYNC0 and SYNC1 schedule and pins
// ============================================================================

module dc_sync (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [63:0] lead_time,       // system time plus the compare pipeline
  input  logic [2:0]  activation,      // 0x0981 bits 2:0
  input  logic        rearm,           // 0x0981 or 0x0990 written
  input  logic [7:0]  start_write,     // byte enables of 0x0990
  input  logic [63:0] start_data,
  input  logic [31:0] cycle0,          // 0x09A0
  input  logic [31:0] cycle1,          // 0x09A4
  input  logic [15:0] pulse_length,    // 0x0982, 10 ns units
  input  logic        status_clear,    // PDI read of 0x098E and 0x098F

  output logic [63:0] next0,           // 0x0990
  output logic [63:0] next1,           // 0x0998
  output logic        status0,
  output logic        status1,
  output logic        pulse0,
  output logic        pulse1,
  output logic        pin0,
  output logic        pin1
);

  // --------------------------------------------------------------------------
  // Compare, split into halves of one time value
  // --------------------------------------------------------------------------
  // Both halves are taken from the same lead_time register in the same
  // cycle, so the registered compare is never torn across a 2^32 wrap.
  logic above0_high, equal0_high, reach0_low;
  logic above1_high, equal1_high, reach1_low;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      above0_high <= 1'b0;
      equal0_high <= 1'b0;
      reach0_low  <= 1'b0;
      above1_high <= 1'b0;
      equal1_high <= 1'b0;
      reach1_low  <= 1'b0;
    end else begin
      above0_high <= lead_time[63:32] >  next0[63:32];
      equal0_high <= lead_time[63:32] == next0[63:32];
      reach0_low  <= lead_time[31:0]  >= next0[31:0];
      above1_high <= lead_time[63:32] >  next1[63:32];
      equal1_high <= lead_time[63:32] == next1[63:32];
      reach1_low  <= lead_time[31:0]  >= next1[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  logic armed0;
  logic armed1;
  logic stale0;        // next0 changed after the compare was taken
  logic stale1;

  wire reach0 = above0_high || (equal0_high && reach0_low);
  wire reach1 = above1_high || (equal1_high && reach1_low);
  wire fire0  = activation[0] && armed0 && reach0 && !stale0;

  // A SYNC0 replaces a pending SYNC1 that falls due in the same cycle
  wire fire1  = activation[0] && ((armed1 && reach1 && !stale1 && !fire0) || (fire0 && cycle1 == '0));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next0  <= '0;
      next1  <= '0;
      armed0 <= 1'b0;
      armed1 <= 1'b0;
      stale0 <= 1'b0;
      stale1 <= 1'b0;
    end else begin
      stale0 <= fire0 || start_write != '0;
      stale1 <= fire0 || fire1;

      if (fire0) begin
        next0 <= next0 + {32'd0, cycle0};
        if (cycle0 == '0) armed0 <= 1'b0;
        if (cycle1 != '0) begin
          next1  <= next0 + {32'd0, cycle1};
          armed1 <= 1'b1;
        end else begin
          next1 <= next0;
        end
      end else if (fire1) begin
        armed1 <= 1'b0;
      end

      for (int b = 0; b < 8; b++) begin
        if (start_write[b]) next0[8*b +: 8] <= start_data[8*b +: 8];
      end

      if (rearm) armed0 <= 1'b1;
      if (!activation[0]) armed1 <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status and pins
  // --------------------------------------------------------------------------
  logic [15:0] count0;
  logic [15:0] count1;

  wire out0 = fire0 && activation[1];
  wire out1 = fire1 && activation[2];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status0 <= 1'b0;
      status1 <= 1'b0;
      pulse0  <= 1'b0;
      pulse1  <= 1'b0;
      pin0    <= 1'b0;
      pin1    <= 1'b0;
      count0  <= '0;
      count1  <= '0;
    end else begin
      pulse0 <= out0;
      pulse1 <= out1;

      if (out0)              status0 <= 1'b1;
      else if (status_clear) status0 <= 1'b0;
      if (out1)              status1 <= 1'b1;
      else if (status_clear) status1 <= 1'b0;

      // A pulse length of 0 holds the pin until the status is read
      if (!activation[0] || !activation[1]) begin
        pin0   <= 1'b0;
        count0 <= '0;
      end else if (out0) begin
        pin0   <= 1'b1;
        count0 <= pulse_length - 1'b1;
      end else if (pulse_length == '0) begin
        if (status_clear) pin0 <= 1'b0;
      end else if (count0 != '0) begin
        count0 <= count0 - 1'b1;
      end else begin
        pin0 <= 1'b0;
      end

      if (!activation[0] || !activation[2]) begin
        pin1   <= 1'b0;
        count1 <= '0;
      end else if (out1) begin
        pin1   <= 1'b1;
        count1 <= pulse_length - 1'b1;
      end else if (pulse_length == '0) begin
        if (status_clear) pin1 <= 1'b0;
      end else if (count1 != '0) begin
        count1 <= count1 - 1'b1;
      end else begin
        pin1 <= 1'b0;
      end
    end
  end

endmodule
