// ============================================================================
// fmmu_bank.sv
// Sixteen bit-granular FMMUs, per-datagram and per-byte stages
// ============================================================================

module fmmu_bank
  import floe_esc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  input  fmmu_cfg_t                     fmmu_cfg [NUM_FMMU],

  // Datagram header
  input  logic                          dg_start,
  input  logic [31:0]                   dg_addr,
  input  logic                          dg_read,
  input  logic                          dg_write,

  // Data byte
  input  logic                          step,
  input  logic [11:0]                   step_index,

  // Physical accesses of the byte, lowest FMMU first
  output logic                          rsp_step,
  output logic [11:0]                   rsp_index,
  output logic [PHYS_PER_LOG-1:0]       rsp_valid,
  output logic [PHYS_PER_LOG-1:0][15:0] rsp_addr,
  output logic [PHYS_PER_LOG-1:0]       rsp_read,
  output logic [PHYS_PER_LOG-1:0]       rsp_write,
  output logic [PHYS_PER_LOG-1:0][7:0]  rsp_read_en,    // per logical bit
  output logic [PHYS_PER_LOG-1:0][23:0] rsp_read_sel,   // physical bit, 3 bits each
  output logic [PHYS_PER_LOG-1:0][7:0]  rsp_write_en,   // per physical bit
  output logic [PHYS_PER_LOG-1:0][23:0] rsp_write_sel,  // logical bit, 3 bits each
  output logic                          rsp_overflow
);

  localparam int LATENCY    = 13;
  localparam int CANDIDATES = 6;

  // --------------------------------------------------------------------------
  // Candidate lists
  // --------------------------------------------------------------------------
  // A tag names one candidate access: FMMU number and which of its two
  // physical bytes.
  typedef struct packed {
    logic [3:0]                 count;
    logic                       overflow;
    logic [CANDIDATES-1:0][4:0] tag;
  } list_t;

  function automatic list_t merge(input list_t a, input list_t b);
    list_t      result;
    logic [4:0] sum;
    sum = {1'b0, a.count} + {1'b0, b.count};
    result.count    = (sum > 5'(CANDIDATES)) ? 4'(CANDIDATES) : sum[3:0];
    result.overflow = a.overflow | b.overflow | (sum > 5'(CANDIDATES));
    for (int j = 0; j < CANDIDATES; j++) begin
      if (j < int'(a.count))
        result.tag[j] = a.tag[j];
      else if (j - int'(a.count) < CANDIDATES)
        result.tag[j] = b.tag[j - int'(a.count)];
      else
        result.tag[j] = '0;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Per-datagram stage, three cycles
  // --------------------------------------------------------------------------
  logic                dg_step1, dg_step2;
  logic [15:0]         dg_addr1;
  logic signed [33:0]  first_diff  [NUM_FMMU];
  logic signed [18:0]  last_diff   [NUM_FMMU];
  logic                far         [NUM_FMMU];
  logic [15:0]         byte_delta  [NUM_FMMU];
  logic [15:0]         last_offset [NUM_FMMU];
  logic                use1        [NUM_FMMU];

  logic [15:0]         base        [NUM_FMMU];
  logic [2:0]          shift       [NUM_FMMU];
  logic [11:0]         win_lo      [NUM_FMMU];
  logic [11:0]         win_hi      [NUM_FMMU];
  logic                win_en      [NUM_FMMU];
  logic                start_cut   [NUM_FMMU];
  logic                stop_cut    [NUM_FMMU];
  logic [2:0]          start_bit   [NUM_FMMU];
  logic [2:0]          stop_bit    [NUM_FMMU];
  logic                map_read    [NUM_FMMU];
  logic                map_write   [NUM_FMMU];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dg_step1 <= 1'b0;
      dg_step2 <= 1'b0;
    end else begin
      dg_step1 <= dg_start;
      dg_step2 <= dg_step1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (dg_start) dg_addr1 <= dg_addr[15:0];

    for (int n = 0; n < NUM_FMMU; n++) begin
      // Offsets and type
      if (dg_start) begin
        first_diff[n]  <= $signed({2'b00, fmmu_cfg[n].log_start}) - $signed({2'b00, dg_addr});
        byte_delta[n]  <= fmmu_cfg[n].phys_start - fmmu_cfg[n].log_start[15:0]
                          - {15'd0, fmmu_cfg[n].phys_start_bit < fmmu_cfg[n].log_start_bit};
        last_offset[n] <= fmmu_cfg[n].length - 16'd1;
        shift[n]       <= fmmu_cfg[n].phys_start_bit - fmmu_cfg[n].log_start_bit;
        start_bit[n]   <= fmmu_cfg[n].log_start_bit;
        stop_bit[n]    <= fmmu_cfg[n].log_stop_bit;
        map_read[n]    <= fmmu_cfg[n].type_read & dg_read;
        map_write[n]   <= fmmu_cfg[n].type_write & dg_write;
        use1[n]        <= fmmu_cfg[n].active && fmmu_cfg[n].length != 16'd0
                          && ((fmmu_cfg[n].type_read & dg_read) || (fmmu_cfg[n].type_write & dg_write));
      end

      // Last byte and physical base. An FMMU that starts more than 64 KB
      // before the datagram or past index 2047 never reaches it, so the rest
      // fits 19 bits.
      if (dg_step1) begin
        far[n]       <= first_diff[n] > 34'sd2047 || first_diff[n] < -34'sd65536;
        last_diff[n] <= first_diff[n][18:0] + $signed({3'd0, last_offset[n]});
        base[n]      <= dg_addr1 + byte_delta[n];
      end

      // Window of datagram byte indices
      if (dg_step2) begin
        win_lo[n]    <= first_diff[n][33] ? 12'd0 : first_diff[n][11:0];
        start_cut[n] <= !first_diff[n][33];
        win_hi[n]    <= (last_diff[n] > 19'sd2047) ? 12'd2047 : last_diff[n][11:0];
        stop_cut[n]  <= !(last_diff[n] > 19'sd2047);
        win_en[n]    <= use1[n] && !far[n] && !last_diff[n][18];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-byte stage 0a, window compares
  // --------------------------------------------------------------------------
  logic [LATENCY-1:0]  step_pipe;
  logic [11:0]         index_a, index_b;
  logic                inside_a [NUM_FMMU];
  logic                first_a  [NUM_FMMU];
  logic                last_a   [NUM_FMMU];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) step_pipe <= '0;
    else             step_pipe <= {step_pipe[LATENCY-2:0], step};
  end

  always_ff @(posedge clk_core) begin
    if (step) begin
      index_a <= step_index;
      for (int n = 0; n < NUM_FMMU; n++) begin
        inside_a[n] <= win_en[n] && step_index >= win_lo[n] && step_index <= win_hi[n];
        first_a[n]  <= start_cut[n] && step_index == win_lo[n];
        last_a[n]   <= stop_cut[n] && step_index == win_hi[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-byte stage 0b, bit masks
  // --------------------------------------------------------------------------
  logic [7:0] mask0 [NUM_FMMU];
  logic [7:0] mask1 [NUM_FMMU];
  logic       valid0 [NUM_FMMU];
  logic       valid1 [NUM_FMMU];

  always_ff @(posedge clk_core) begin
    if (step_pipe[0]) begin
      index_b <= index_a;
      for (int n = 0; n < NUM_FMMU; n++) begin
        logic [7:0]  log_mask;
        logic [15:0] spread;
        log_mask = 8'hFF;
        if (first_a[n]) log_mask = log_mask & (8'hFF << start_bit[n]);
        if (last_a[n])  log_mask = log_mask & (8'hFF >> (3'd7 - stop_bit[n]));
        spread    = {8'd0, log_mask} << shift[n];
        mask0[n]  <= spread[7:0];
        mask1[n]  <= spread[15:8];
        valid0[n] <= inside_a[n] && spread[7:0] != 8'd0;
        valid1[n] <= inside_a[n] && spread[15:8] != 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compaction tree, first six candidates
  // --------------------------------------------------------------------------
  list_t leaf [NUM_FMMU];
  list_t level_b [8];
  list_t level_c [4];
  list_t level_d [2];
  list_t level_e;

  always_comb begin
    for (int n = 0; n < NUM_FMMU; n++) begin
      leaf[n]          = '0;
      leaf[n].count    = {3'b000, valid0[n]} + {3'b000, valid1[n]};
      leaf[n].tag[0]   = {4'(n), !valid0[n]};
      leaf[n].tag[1]   = {4'(n), 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 8; m++) level_b[m] <= merge(leaf[2*m], leaf[2*m+1]);
    for (int m = 0; m < 4; m++) level_c[m] <= merge(level_b[2*m], level_b[2*m+1]);
    for (int m = 0; m < 2; m++) level_d[m] <= merge(level_c[2*m], level_c[2*m+1]);
    level_e <= merge(level_d[0], level_d[1]);
  end

  // --------------------------------------------------------------------------
  // Candidate lookup and physical address
  // --------------------------------------------------------------------------
  logic [CANDIDATES-1:0]       pick_valid;
  logic [CANDIDATES-1:0][15:0] pick_base;
  logic [CANDIDATES-1:0][11:0] pick_offset;
  logic [CANDIDATES-1:0][7:0]  pick_mask;
  logic [CANDIDATES-1:0][2:0]  pick_shift;
  logic [CANDIDATES-1:0]       pick_read;
  logic [CANDIDATES-1:0]       pick_write;
  logic                        pick_overflow;

  always_ff @(posedge clk_core) begin
    if (step_pipe[5]) begin
      pick_overflow <= level_e.overflow;
      for (int j = 0; j < CANDIDATES; j++) begin
        logic [3:0] n;
        logic       part;
        n    = level_e.tag[j][4:1];
        part = level_e.tag[j][0];
        pick_valid[j]  <= j < int'(level_e.count);
        pick_base[j]   <= base[n];
        pick_offset[j] <= index_b + {11'd0, part};
        pick_mask[j]   <= part ? mask1[n] : mask0[n];
        pick_shift[j]  <= shift[n];
        pick_read[j]   <= map_read[n];
        pick_write[j]  <= map_write[n];
      end
    end
  end

  logic [CANDIDATES-1:0]       cand_valid;
  logic [CANDIDATES-1:0][15:0] cand_addr;
  logic [CANDIDATES-1:0][7:0]  cand_mask;
  logic [CANDIDATES-1:0][2:0]  cand_shift;
  logic [CANDIDATES-1:0]       cand_read;
  logic [CANDIDATES-1:0]       cand_write;
  logic                        cand_overflow;
  logic [11:0]                 cand_index;

  always_ff @(posedge clk_core) begin
    if (step_pipe[6]) begin
      cand_overflow <= pick_overflow;
      cand_index    <= index_b;
      for (int j = 0; j < CANDIDATES; j++) begin
        cand_valid[j] <= pick_valid[j];
        cand_addr[j]  <= pick_base[j] + {4'd0, pick_offset[j]};
        cand_mask[j]  <= pick_mask[j];
        cand_shift[j] <= pick_shift[j];
        cand_read[j]  <= pick_read[j];
        cand_write[j] <= pick_write[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge of candidates that reach one physical byte
  // --------------------------------------------------------------------------
  // same[j][i] marks an earlier candidate i with the address of candidate j.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] same;

  always_ff @(posedge clk_core) begin
    if (step_pipe[7]) begin
      for (int j = 0; j < CANDIDATES; j++)
        for (int i = 0; i < CANDIDATES; i++)
          same[j][i] <= i < j && cand_valid[i] && cand_addr[i] == cand_addr[j];
    end
  end

  // Each candidate joins the access of the first candidate with its address.
  // Accesses are numbered in the order of their first candidates.
  logic [CANDIDATES-1:0][2:0]              rank;
  logic [3:0]                              leaders;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]   same_q;
  logic [CANDIDATES-1:0][PHYS_PER_LOG-1:0] member_of;
  logic                                    member_overflow;

  always_ff @(posedge clk_core) begin
    if (step_pipe[8]) begin
      logic [3:0] count;
      count = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        rank[j]   <= count[2:0];
        if (cand_valid[j] && same[j] == '0) count = count + 4'd1;
      end
      leaders <= count;
      same_q  <= same;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step_pipe[9]) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        logic [2:0] group_rank;
        group_rank = rank[j];
        for (int i = CANDIDATES - 1; i >= 0; i--)
          if (same_q[j][i]) group_rank = rank[i];
        for (int k = 0; k < PHYS_PER_LOG; k++)
          member_of[j][k] <= cand_valid[j] && group_rank == 3'(k);
      end
      member_overflow <= cand_overflow || leaders > 4'(PHYS_PER_LOG);
    end
  end

  // Bits that each candidate reads (logical) and writes (physical). A
  // logical bit read by several served candidates goes to the highest FMMU,
  // which is the last of them.
  logic [CANDIDATES-1:0][7:0]              read_bits;
  logic [CANDIDATES-1:0][7:0]              write_bits;
  logic [CANDIDATES-1:0][PHYS_PER_LOG-1:0] member_q;
  logic                                    overflow_q;

  always_ff @(posedge clk_core) begin
    if (step_pipe[10]) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        logic [7:0] logical;
        for (int b = 0; b < 8; b++) logical[b] = cand_mask[j][3'(b) + cand_shift[j]];
        read_bits[j]  <= (cand_read[j] && member_of[j] != '0) ? logical : 8'h00;
        write_bits[j] <= cand_write[j] ? cand_mask[j] : 8'h00;
      end
      member_q   <= member_of;
      overflow_q <= member_overflow;
    end
  end

  // Per access: members share one address, and where members overlap on a
  // bit the highest FMMU wins, so only its shift is selected.
  always_ff @(posedge clk_core) begin
    if (step_pipe[11]) begin
      logic [7:0][CANDIDATES-1:0] read_top;
      for (int b = 0; b < 8; b++) begin
        logic higher;
        higher = 1'b0;
        for (int j = CANDIDATES - 1; j >= 0; j--) begin
          read_top[b][j] = read_bits[j][b] && !higher;
          higher         = higher || read_bits[j][b];
        end
      end

      rsp_overflow <= overflow_q;
      rsp_index    <= cand_index;
      for (int k = 0; k < PHYS_PER_LOG; k++) begin
        logic        valid, read, write;
        logic [15:0] addr;
        logic [7:0]  read_en, write_en;
        logic [23:0] read_sel, write_sel;
        valid    = 1'b0;
        read     = 1'b0;
        write    = 1'b0;
        addr     = '0;
        read_en  = '0;
        write_en = '0;
        for (int j = 0; j < CANDIDATES; j++) begin
          if (member_q[j][k]) begin
            valid = 1'b1;
            addr  = addr | cand_addr[j];
            read  = read | cand_read[j];
            write = write | cand_write[j];
          end
        end
        for (int b = 0; b < 8; b++) begin
          logic [2:0] read_shift, write_shift;
          read_shift  = '0;
          write_shift = '0;
          for (int j = 0; j < CANDIDATES; j++) begin
            if (member_q[j][k] && read_top[b][j]) begin
              read_en[b] = 1'b1;
              read_shift = read_shift | cand_shift[j];
            end
            if (member_q[j][k] && write_bits[j][b]) begin
              write_en[b] = 1'b1;
              write_shift = cand_shift[j];
            end
          end
          // Logical bit b is physical bit b + shift
          read_sel[3*b +: 3]  = 3'(b) + read_shift;
          write_sel[3*b +: 3] = 3'(b) - write_shift;
        end
        rsp_valid[k]     <= valid;
        rsp_addr[k]      <= addr;
        rsp_read[k]      <= read;
        rsp_write[k]     <= write;
        rsp_read_en[k]   <= read_en;
        rsp_read_sel[k]  <= read_sel;
        rsp_write_en[k]  <= write_en;
        rsp_write_sel[k] <= write_sel;
      end
    end
  end

  assign rsp_step = step_pipe[LATENCY-1];

endmodule
