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
  output logic [3:0]        pb_res_lanes,    // enabled bytes that this check decides
  output logic [3:0]        pb_res_allow,    // of those, the bytes that may be accessed
  output logic [15:0]       pb_res_addr,     // redirected address of byte lane 0
  input  logic              pb_gnt,          // last access of the checked bytes granted

  // Status and events
  output logic [7:0]        sm_status [NUM_SM],
  output logic [NUM_SM-1:0] sm_pdi_events,
  output logic [NUM_SM-1:0] sm_ecat_events,
  output logic              pd_write_done    // good frame wrote a SyncManager with its watchdog trigger set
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

  localparam int GROUPS = NUM_SM / 4;

  // Port B check request
  // The request is registered on entry, so the range compares of all
  // sixteen SyncManagers start from a local register and not from the word
  // register of pb_mux, which lies outside the unit. A port B check answers
  // one cycle later than a frame-side check for it.
  logic        pb_valid_in;
  logic [15:0] pb_addr_in;
  logic [3:0]  pb_be_in;
  logic        pb_write_in;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pb_valid_in <= 1'b0;
      pb_addr_in  <= '0;
      pb_be_in    <= '0;
      pb_write_in <= 1'b0;
    end else begin
      pb_valid_in <= pb_chk_valid;
      pb_addr_in  <= pb_chk_addr;
      pb_be_in    <= pb_chk_be;
      pb_write_in <= pb_chk_write;
    end
  end

  logic [NUM_SM-1:0] fs_inside, fs_lead, fs_select, fs_allow;
  logic [NUM_SM-1:0] pb_inside, pb_lead, pb_select, pb_allow;
  logic [15:0]       fs_delta [NUM_SM];
  logic [15:0]       pb_delta [NUM_SM];
  logic [3:0]        pb_range_lanes [NUM_SM];
  logic [3:0]        pb_visible_lanes [NUM_SM];

  for (genvar n = 0; n < NUM_SM; n++) begin : g_sm
    sm_unit u_sm (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .cfg              (sm_cfg[n]),
      .fs_valid         (fs_chk_valid),
      .fs_addr          (fs_chk_addr),
      .fs_write         (fs_chk_write),
      .fs_inside        (fs_inside[n]),
      .fs_lead          (fs_lead[n]),
      .fs_select        (fs_select[n]),
      .fs_allow         (fs_allow[n]),
      .fs_delta         (fs_delta[n]),
      .frame_end_good   (frame_end_good),
      .frame_end_bad    (frame_end_bad),
      .pb_valid         (pb_valid_in),
      .pb_word          (pb_addr_in[15:2]),
      .pb_byte          (pb_addr_in[1:0]),
      .pb_be            (pb_be_in),
      .pb_write         (pb_write_in),
      .pb_inside        (pb_inside[n]),
      .pb_lead          (pb_lead[n]),
      .pb_select        (pb_select[n]),
      .pb_allow         (pb_allow[n]),
      .pb_range_lanes   (pb_range_lanes[n]),
      .pb_visible_lanes (pb_visible_lanes[n]),
      .pb_delta         (pb_delta[n]),
      .pb_gnt           (pb_gnt),
      .status           (sm_status[n]),
      .pdi_event        (sm_pdi_events[n]),
      .ecat_event       (sm_ecat_events[n])
    );
  end

  // ==========================================================================
  // Lowest-numbered hit
  // ==========================================================================

  // The priority is split over both stages. The compare stage registers,
  // per group of four, whether the group hits and which member is its
  // lowest hit, so the rule stage only masks the leads of higher groups.
  logic [GROUPS-1:0] fs_group_hit, pb_group_hit;
  logic              fs_low_half, pb_low_half;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_group_hit <= '0;
      pb_group_hit <= '0;
      fs_low_half  <= 1'b0;
      pb_low_half  <= 1'b0;
      fs_lead      <= '0;
      pb_lead      <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        fs_group_hit[g] <= |fs_inside[4*g +: 4];
        pb_group_hit[g] <= |pb_inside[4*g +: 4];
      end
      fs_low_half <= |fs_inside[7:0];
      pb_low_half <= |pb_inside[7:0];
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

  // Every SyncManager gives its result as if its group were selected, and
  // the leads are one-hot within a group, so a group merges by OR. The
  // groups are then taken in order, pairs first. A delta is the XOR of the
  // redirected and the checked address and is zero when nothing moves, so
  // the address needs no move flag. Every result bit is then three LUT
  // levels behind the picks in the SyncManagers.
  logic [15:0] fs_addr_q, pb_addr_q;
  logic [3:0]  pb_be_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_addr_q <= '0;
      pb_addr_q <= '0;
      pb_be_q   <= '0;
    end else begin
      fs_addr_q <= fs_chk_addr;
      pb_addr_q <= pb_addr_in;
      pb_be_q   <= pb_be_in;
    end
  end

  (* keep *) logic [GROUPS-1:0] fs_group_allow;
  (* keep *) logic [15:0]       fs_group_delta [GROUPS];
  (* keep *) logic [GROUPS-1:0] pb_group_allow [4];
  (* keep *) logic [GROUPS-1:0] pb_group_lanes [4];
  (* keep *) logic [15:0]       pb_group_delta [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      fs_group_allow[g] = |fs_allow[4*g +: 4];
      fs_group_delta[g] = fs_delta[4*g] | fs_delta[4*g+1] | fs_delta[4*g+2] | fs_delta[4*g+3];
      pb_group_delta[g] = pb_delta[4*g] | pb_delta[4*g+1] | pb_delta[4*g+2] | pb_delta[4*g+3];
      for (int i = 0; i < 4; i++) begin
        pb_group_allow[i][g] = 1'b0;
        pb_group_lanes[i][g] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          pb_group_allow[i][g] |= pb_allow[4*g+k] && pb_visible_lanes[4*g+k][i];
          pb_group_lanes[i][g] |= pb_lead[4*g+k] && pb_range_lanes[4*g+k][i];
        end
      end
    end
  end

  // First hitting group in order, pairs first. Within a pair only the hit
  // of the lower group is needed, because a group without a hit has no lead.
  function automatic logic first_group(input logic hit_first, input logic hit_third,
                                       input logic low_half, input logic [GROUPS-1:0] value);
    logic low, high;
    low  = hit_first ? value[0] : value[1];
    high = hit_third ? value[2] : value[3];
    return low_half ? low : high;
  endfunction

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_res_hit   <= 1'b0;
      fs_res_allow <= 1'b0;
      fs_res_addr  <= '0;
      pb_res_hit   <= 1'b0;
      pb_res_lanes <= '0;
      pb_res_allow <= '0;
      pb_res_addr  <= '0;
    end else begin
      fs_res_hit   <= |fs_group_hit;
      fs_res_allow <= !(|fs_group_hit) || first_group(fs_group_hit[0], fs_group_hit[2], fs_low_half, fs_group_allow);
      for (int b = 0; b < 16; b++) begin
        fs_res_addr[b] <= fs_addr_q[b] ^ first_group(fs_group_hit[0], fs_group_hit[2], fs_low_half,
                            {fs_group_delta[3][b], fs_group_delta[2][b], fs_group_delta[1][b], fs_group_delta[0][b]});
        pb_res_addr[b] <= pb_addr_q[b] ^ first_group(pb_group_hit[0], pb_group_hit[2], pb_low_half,
                            {pb_group_delta[3][b], pb_group_delta[2][b], pb_group_delta[1][b], pb_group_delta[0][b]});
      end
      pb_res_hit <= |pb_group_hit;
      for (int i = 0; i < 4; i++) begin
        pb_res_lanes[i] <= |pb_group_hit ? first_group(pb_group_hit[0], pb_group_hit[2], pb_low_half, pb_group_lanes[i]) : pb_be_q[i];
        pb_res_allow[i] <= |pb_group_hit ? first_group(pb_group_hit[0], pb_group_hit[2], pb_low_half, pb_group_allow[i]) : pb_be_q[i];
      end
    end
  end

  // ==========================================================================
  // Process data watchdog trigger
  // ==========================================================================

  // A frame that wrote at least one allowed byte into a SyncManager whose
  // watchdog trigger is set restarts the process data watchdog at its good
  // end. Checks and frame ends are both taken in the rule stage.
  logic              fs_write_rule;
  logic              frame_good_rule;
  logic              frame_end_rule;
  logic [NUM_SM-1:0] fs_wrote;
  logic [NUM_SM-1:0] fs_wrote_now;
  logic [NUM_SM-1:0] wdog_trigger;

  // A packed copy of the configuration, read by member
  sm_cfg_t [NUM_SM-1:0] cfg_packed;

  always_comb begin
    for (int n = 0; n < NUM_SM; n++) cfg_packed[n] = sm_cfg[n];
  end

  always_comb begin
    for (int n = 0; n < NUM_SM; n++) begin
      fs_wrote_now[n] = fs_write_rule && fs_select[n] && fs_allow[n];
      wdog_trigger[n] = cfg_packed[n].wdog_enable;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fs_write_rule   <= 1'b0;
      frame_good_rule <= 1'b0;
      frame_end_rule  <= 1'b0;
      fs_wrote        <= '0;
      pd_write_done   <= 1'b0;
    end else begin
      fs_write_rule   <= fs_chk_valid && fs_chk_write;
      frame_good_rule <= frame_end_good;
      frame_end_rule  <= frame_end_good || frame_end_bad;
      pd_write_done   <= frame_good_rule && |((fs_wrote | fs_wrote_now) & wdog_trigger);
      fs_wrote        <= frame_end_rule ? '0 : fs_wrote | fs_wrote_now;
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
