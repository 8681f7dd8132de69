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
  // result is registered at the end of the rule stage. The compare stage
  // also adds both buffer offsets for every SyncManager, so the rule stage
  // only selects among registered sums. Grant and frame end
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

  logic [NUM_SM-1:0] fs_inside, fs_select, fs_allow, fs_moved;
  logic [NUM_SM-1:0] pb_inside, pb_select, pb_allow, pb_moved;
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
      .fs_inside      (fs_inside[n]),
      .fs_select      (fs_select[n]),
      .fs_allow       (fs_allow[n]),
      .fs_moved       (fs_moved[n]),
      .fs_target      (fs_target[n]),
      .frame_end_good (frame_end_good),
      .frame_end_bad  (frame_end_bad),
      .pb_valid       (pb_chk_valid),
      .pb_word        (pb_chk_addr[15:2]),
      .pb_byte        (pb_chk_addr[1:0]),
      .pb_be          (pb_chk_be),
      .pb_write       (pb_chk_write),
      .pb_inside      (pb_inside[n]),
      .pb_select      (pb_select[n]),
      .pb_allow       (pb_allow[n]),
      .pb_moved       (pb_moved[n]),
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

  // The priority is split over both stages. The compare stage registers,
  // per group of four, whether the group hits and which member is its
  // lowest hit, so the rule stage only masks the leads of higher groups.
  // Mapping shares the OR of the lower groups between the selects, so the
  // select of the top group can still be three LUTs deep.
  localparam int GROUPS = NUM_SM / 4;

  logic [GROUPS-1:0] fs_group_hit, pb_group_hit;
  logic [NUM_SM-1:0] fs_lead, pb_lead;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_group_hit <= '0;
      pb_group_hit <= '0;
      fs_lead      <= '0;
      pb_lead      <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        fs_group_hit[g] <= |fs_inside[4*g +: 4];
        pb_group_hit[g] <= |pb_inside[4*g +: 4];
      end
      for (int n = 0; n < NUM_SM; n++) begin
        fs_lead[n] <= fs_inside[n] && !(|(fs_inside[4*(n/4) +: 4] & 4'((1 << (n % 4)) - 1)));
        pb_lead[n] <= pb_inside[n] && !(|(pb_inside[4*(n/4) +: 4] & 4'((1 << (n % 4)) - 1)));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_SM; n++) begin
      fs_select[n] = fs_lead[n] && !(|(fs_group_hit & GROUPS'((1 << (n / 4)) - 1)));
      pb_select[n] = pb_lead[n] && !(|(pb_group_hit & GROUPS'((1 << (n / 4)) - 1)));
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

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

  // A target is the redirected address that a SyncManager would give and is
  // valid only with its move bit, which includes the select. Pairs of
  // SyncManagers are merged first and then two halves of the bank, so every
  // result bit is three LUT levels behind the move bits.
  localparam int PAIRS = NUM_SM / 2;

  (* keep *) logic [PAIRS-1:0] fs_pair [16];
  (* keep *) logic [PAIRS-1:0] pb_pair [16];
  (* keep *) logic [1:0]       fs_half [16];
  (* keep *) logic [1:0]       pb_half [16];
  logic                        fs_move_any, pb_move_any;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < PAIRS; k++) begin
        fs_pair[b][k] = (fs_moved[2*k] && fs_target[2*k][b]) || (fs_moved[2*k+1] && fs_target[2*k+1][b]);
        pb_pair[b][k] = (pb_moved[2*k] && pb_target[2*k][b]) || (pb_moved[2*k+1] && pb_target[2*k+1][b]);
      end
      for (int h = 0; h < 2; h++) begin
        fs_half[b][h] = |fs_pair[b][4*h +: 4];
        pb_half[b][h] = |pb_pair[b][4*h +: 4];
      end
    end
  end

  assign fs_move_any = |fs_moved;
  assign pb_move_any = |pb_moved;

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
      fs_res_allow <= !(|fs_group_hit) || |fs_allow;
      for (int b = 0; b < 16; b++) fs_res_addr[b] <= fs_move_any ? |fs_half[b] : fs_addr_q[b];
      pb_res_hit   <= |pb_group_hit;
      pb_res_allow <= !(|pb_group_hit) || |pb_allow;
      for (int b = 0; b < 16; b++) pb_res_addr[b] <= pb_move_any ? |pb_half[b] : pb_addr_q[b];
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
