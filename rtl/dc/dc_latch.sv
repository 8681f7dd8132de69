// ============================================================================
// dc_latch.sv
// LATCH input edge timestamps
// ============================================================================

module dc_latch (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        pin,
  input  logic [63:0] stamp_time,     // system time less the synchronizer delay
  input  logic [1:0]  control,        // bit 0 positive, bit 1 negative edge single shot
  input  logic        rearm_positive,
  input  logic        rearm_negative,

  output logic [63:0] time_positive,
  output logic [63:0] time_negative,
  output logic [2:0]  status          // pin, negative event, positive event
);

  logic level;
  logic level_q;
  logic primed;
  logic positive_event;
  logic negative_event;

  sync_2ff pin_sync (
    .clk (clk_core),
    .d   (pin),
    .q   (level)
  );

  // The first cycle after reset only loads level_q, so a pin that is
  // already high is not taken as an edge.
  wire rise = primed && level && !level_q;
  wire fall = primed && !level && level_q;

  wire take_positive = rise && (!control[0] || !positive_event || rearm_positive);
  wire take_negative = fall && (!control[1] || !negative_event || rearm_negative);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      level_q        <= 1'b0;
      primed         <= 1'b0;
      positive_event <= 1'b0;
      negative_event <= 1'b0;
      time_positive  <= '0;
      time_negative  <= '0;
    end else begin
      level_q <= level;
      primed  <= 1'b1;

      // Positive edge
      if (take_positive) begin
        time_positive  <= stamp_time;
        positive_event <= control[0];
      end else if (rearm_positive || !control[0]) begin
        positive_event <= 1'b0;
      end

      // Negative edge
      if (take_negative) begin
        time_negative  <= stamp_time;
        negative_event <= control[1];
      end else if (rearm_negative || !control[1]) begin
        negative_event <= 1'b0;
      end
    end
  end

  assign status = {level, negative_event, positive_event};

endmodule
