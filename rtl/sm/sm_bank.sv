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
  // SyncManagers
  // ==========================================================================

  logic [NUM_SM-1:0] fs_hit, fs_lower, fs_win;
  logic [NUM_SM-1:0] pb_hit, pb_lower, pb_win;
  logic [15:0]       fs_target [NUM_SM];
  logic [15:0]       pb_target [NUM_SM];

  for (genvar n = 0; n < NUM_SM; n++) begin : g_sm
    sm_unit u_sm (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .cfg            (sm_cfg[n]),
      .fs_valid       (fs_chk_valid),
      .fs_addr        (fs_chk_addr),
      .fs_write       (fs_chk_write),
      .fs_lower       (fs_lower[n]),
      .fs_hit         (fs_hit[n]),
      .fs_win         (fs_win[n]),
      .fs_target      (fs_target[n]),
      .frame_end_good (frame_end_good),
      .frame_end_bad  (frame_end_bad),
      .pb_valid       (pb_chk_valid),
      .pb_addr        (pb_chk_addr),
      .pb_be          (pb_chk_be),
      .pb_write       (pb_chk_write),
      .pb_lower       (pb_lower[n]),
      .pb_hit         (pb_hit[n]),
      .pb_win         (pb_win[n]),
      .pb_target      (pb_target[n]),
      .pb_gnt         (pb_gnt),
      .status         (sm_status[n]),
      .pdi_event      (sm_pdi_events[n]),
      .ecat_event     (sm_ecat_events[n])
    );
  end

  // ==========================================================================
  // Lowest-numbered hit
  // ==========================================================================

  // A SyncManager handles the access only when no lower one hits. The hits
  // below it are ORed in two kept levels of at most four inputs, because
  // a shared prefix chain through all sixteen would be far deeper.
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
      fs_lower[n]    = fs_near_hit[n] || |(fs_group_hit & GROUPS'((1 << (n / 4)) - 1));
      pb_lower[n]    = pb_near_hit[n] || |(pb_group_hit & GROUPS'((1 << (n / 4)) - 1));
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // At most one SyncManager wins, so the redirected addresses are ORed
  logic        fs_allowed, pb_allowed;
  logic [15:0] fs_redirect, pb_redirect;

  always_comb begin
    fs_redirect = '0;
    pb_redirect = '0;
    for (int n = 0; n < NUM_SM; n++) begin
      fs_redirect |= fs_win[n] ? fs_target[n] : 16'h0;
      pb_redirect |= pb_win[n] ? pb_target[n] : 16'h0;
    end
  end

  assign fs_allowed = |fs_win;
  assign pb_allowed = |pb_win;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_res_hit   <= 1'b0;
      fs_res_allow <= 1'b0;
      fs_res_addr  <= '0;
      pb_res_hit   <= 1'b0;
      pb_res_allow <= 1'b0;
      pb_res_addr  <= '0;
    end else begin
      fs_res_hit   <= |fs_hit;
      fs_res_allow <= !(|fs_hit) || fs_allowed;
      fs_res_addr  <= fs_allowed ? fs_redirect : fs_chk_addr;
      pb_res_hit   <= |pb_hit;
      pb_res_allow <= !(|pb_hit) || pb_allowed;
      pb_res_addr  <= pb_allowed ? pb_redirect : pb_chk_addr;
    end
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================

  // The frame-end terms of sm_unit rely on this, and epu never checks in
  // the cycle of a frame end because its checks run ahead of the data.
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
