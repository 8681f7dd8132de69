// ============================================================================
// sm_bank.sv
// Sixteen SyncManagers, mailbox and three-buffer state
// ============================================================================

module sm_bank
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  input  sm_cfg_t           sm_cfg [NUM_SM],

  // Frame side
  input  logic              fs_chk_valid,
  input  logic [15:0]       fs_chk_addr,
  input  logic              fs_chk_write,
  output logic              fs_res_hit,
  output logic              fs_res_allow,
  output logic [15:0]       fs_res_addr,
  input  logic              frame_end_good,
  input  logic              frame_end_bad,

  // Port B side
  input  logic              pb_chk_valid,
  input  logic [15:0]       pb_chk_addr,
  input  logic [3:0]        pb_chk_be,
  input  logic              pb_chk_write,
  output logic              pb_res_hit,
  output logic              pb_res_allow,
  output logic [15:0]       pb_res_addr,
  input  logic              pb_gnt,          // pmem accepted the checked access

  // Status and events
  output logic [7:0]        sm_status [NUM_SM],
  output logic [NUM_SM-1:0] sm_pdi_events,
  output logic [NUM_SM-1:0] sm_ecat_events
);

  // ==========================================================================
  // Event order
  // ==========================================================================

  // A check is compared in the cycle in which it arrives (compare stage) and
  // decided against the buffer state in the next cycle (rule stage), and its
  // result is registered at the end of the rule stage. Grant and frame end
  // are taken into the rule stage one cycle after they arrive as well, so
  // every event is ordered by its arrival cycle exactly as in a bank with
  // one-cycle results. Within one arrival cycle the order is grant,
  // frame-side check, port B check, frame end. A grant or frame end that
  // arrives together with a check is therefore ordered before or after it
  // as listed, and one that arrives in the next cycle, while the check is in
  // the rule stage, is ordered after it. Status bytes and events follow the
  // state, so they change two cycles after the event that changes them.

  // ==========================================================================
  // SyncManagers
  // ==========================================================================

  logic [NUM_SM-1:0] fs_hit, fs_select, fs_win;
  logic [NUM_SM-1:0] pb_hit, pb_select, pb_win;
  logic [1:0]        fs_step [NUM_SM];
  logic [1:0]        pb_step [NUM_SM];
  logic [15:0]       span [NUM_SM];

  for (genvar n = 0; n < NUM_SM; n++) begin : g_sm
    sm_unit u_sm (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .cfg            (sm_cfg[n]),
      .fs_valid       (fs_chk_valid),
      .fs_addr        (fs_chk_addr),
      .fs_write       (fs_chk_write),
      .fs_hit         (fs_hit[n]),
      .fs_select      (fs_select[n]),
      .fs_win         (fs_win[n]),
      .fs_step        (fs_step[n]),
      .frame_end_good (frame_end_good),
      .frame_end_bad  (frame_end_bad),
      .pb_valid       (pb_chk_valid),
      .pb_word        (pb_chk_addr[15:2]),
      .pb_be          (pb_chk_be),
      .pb_write       (pb_chk_write),
      .pb_hit         (pb_hit[n]),
      .pb_select      (pb_select[n]),
      .pb_win         (pb_win[n]),
      .pb_step        (pb_step[n]),
      .pb_gnt         (pb_gnt),
      .span           (span[n]),
      .status         (sm_status[n]),
      .pdi_event      (sm_pdi_events[n]),
      .ecat_event     (sm_ecat_events[n])
    );
  end

  // ==========================================================================
  // Lowest-numbered hit
  // ==========================================================================

  // The hits are registered in the compare stage. A SyncManager handles the
  // access only when no lower one hits. The hits below it are ORed in two
  // kept levels of at most four inputs, because a shared prefix chain
  // through all sixteen would be far deeper.
  localparam int GROUPS = NUM_SM / 4;

  (* keep *) logic [GROUPS-1:0] fs_group_hit, pb_group_hit;
  (* keep *) logic [NUM_SM-1:0] fs_near_hit, pb_near_hit;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      fs_group_hit[g] = |fs_hit[4*g +: 4];
      pb_group_hit[g] = |pb_hit[4*g +: 4];
    end
    for (int n = 0; n < NUM_SM; n++) begin
      fs_near_hit[n] = |(fs_hit[4*(n/4) +: 4] & 4'((1 << (n % 4)) - 1));
      pb_near_hit[n] = |(pb_hit[4*(n/4) +: 4] & 4'((1 << (n % 4)) - 1));
      fs_select[n]   = fs_hit[n] && !fs_near_hit[n] && !(|(fs_group_hit & GROUPS'((1 << (n / 4)) - 1)));
      pb_select[n]   = pb_hit[n] && !pb_near_hit[n] && !(|(pb_group_hit & GROUPS'((1 << (n / 4)) - 1)));
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // The units answer without the priority, and the select applies it here
  // inside the ORs, so the result path does not wait for the select to
  // reach the units. At most one SyncManager is selected, and both
  // redirected sums are formed from its length alone.
  logic [15:0] fs_addr_q, pb_addr_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_addr_q <= '0;
      pb_addr_q <= '0;
    end else begin
      fs_addr_q <= fs_chk_addr;
      pb_addr_q <= pb_chk_addr;
    end
  end

  logic        fs_allowed, pb_allowed;
  logic [1:0]  fs_steps, pb_steps;
  logic [15:0] fs_length, pb_length;

  always_comb begin
    fs_steps  = '0;
    pb_steps  = '0;
    fs_length = '0;
    pb_length = '0;
    for (int n = 0; n < NUM_SM; n++) begin
      fs_steps  |= fs_select[n] ? fs_step[n] : 2'd0;
      pb_steps  |= pb_select[n] ? pb_step[n] : 2'd0;
      fs_length |= fs_select[n] ? span[n] : 16'd0;
      pb_length |= pb_select[n] ? span[n] : 16'd0;
    end
  end

  assign fs_allowed = |(fs_select & fs_win);
  assign pb_allowed = |(pb_select & pb_win);

  logic [15:0] fs_second, fs_third, pb_second, pb_third;

  assign fs_second = fs_addr_q + fs_length;
  assign fs_third  = fs_addr_q + {fs_length[14:0], 1'b0};
  assign pb_second = pb_addr_q + pb_length;
  assign pb_third  = pb_addr_q + {pb_length[14:0], 1'b0};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_res_hit   <= 1'b0;
      fs_res_allow <= 1'b0;
      fs_res_addr  <= '0;
      pb_res_hit   <= 1'b0;
      pb_res_allow <= 1'b0;
      pb_res_addr  <= '0;
    end else begin
      fs_res_hit   <= |fs_group_hit;
      fs_res_allow <= !(|fs_group_hit) || fs_allowed;
      fs_res_addr  <= fs_steps[0] ? fs_second : fs_steps[1] ? fs_third : fs_addr_q;
      pb_res_hit   <= |pb_group_hit;
      pb_res_allow <= !(|pb_group_hit) || pb_allowed;
      pb_res_addr  <= pb_steps[0] ? pb_second : pb_steps[1] ? pb_third : pb_addr_q;
    end
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================

  // Frame end acts on the pending bits from before the frame-side check of
  // its own arrival cycle, so a completion checked in that cycle would be
  // lost. epu never checks in a frame-end cycle because its checks run
  // ahead of the data.
`ifndef SYNTHESIS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
    end else begin
      assert (!(fs_chk_valid && (frame_end_good || frame_end_bad)))
        else $error("sm_bank: frame-side check in a frame-end cycle");
    end
  end
`endif

endmodule
