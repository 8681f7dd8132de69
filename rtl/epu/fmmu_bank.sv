// ============================================================================
// fmmu_bank.sv
// Sixteen bit-granular FMMUs, per-datagram and per-byte stages
// ============================================================================

module fmmu_bank
  import floe_esc_pkg::*;
#(
  parameter int DG_COPIES = 1
) (
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  input  fmmu_cfg_t                     fmmu_cfg [NUM_FMMU],

  // Datagram header
  input  logic [DG_COPIES-1:0]          dg_start,       // copies, all equal
  input  logic [31:0]                   dg_addr,
  input  logic                          dg_read,
  input  logic                          dg_write,

  // Data byte
  input  logic                          step,
  input  logic [11:0]                   step_index,

  // Physical accesses of the byte, in the order of specification 5.2
  output logic                          rsp_step,
  output logic [11:0]                   rsp_index,
  output logic [PHYS_PER_LOG-1:0]       rsp_valid,
  output logic [PHYS_PER_LOG-1:0][15:0] rsp_addr,
  output logic [PHYS_PER_LOG-1:0]       rsp_read,
  output logic [PHYS_PER_LOG-1:0]       rsp_write,
  output logic [PHYS_PER_LOG-1:0][7:0]  rsp_read_en,    // per logical bit
  output logic [PHYS_PER_LOG-1:0][23:0] rsp_read_sel,   // physical bit, 3 bits each
  output logic [PHYS_PER_LOG-1:0][31:0] rsp_read_rank,  // reading FMMU, 4 bits each
  output logic [PHYS_PER_LOG-1:0][7:0]  rsp_write_en,   // per physical bit
  output logic [PHYS_PER_LOG-1:0][23:0] rsp_write_sel,  // logical bit, 3 bits each
  output logic                          rsp_overflow
);

  localparam int LATENCY = 16;
  localparam int SLOTS   = PHYS_PER_LOG;

  // Each FMMU offers two candidate physical bytes for a logical byte: part 0
  // at base + index and part 1 at base + index + 1. Candidates are taken in
  // the order FMMU 0 to 15, and within one FMMU by ascending address.

  // --------------------------------------------------------------------------
  // Per-datagram stage, three cycles
  // --------------------------------------------------------------------------
  localparam int FMMU_PER_COPY = NUM_FMMU / DG_COPIES;

  // Icarus cannot select a member of an unpacked array element, so the
  // configuration is read through a packed copy
  fmmu_cfg_t [NUM_FMMU-1:0] cfg;

  always_comb begin
    for (int n = 0; n < NUM_FMMU; n++) cfg[n] = fmmu_cfg[n];
  end

  logic [DG_COPIES-1:0] dg_step1, dg_step2;
  logic                dg_step3;
  logic [15:0]         dg_addr1;
  logic signed [33:0]  first_diff  [NUM_FMMU];
  logic signed [18:0]  last_diff   [NUM_FMMU];
  logic                far         [NUM_FMMU];
  logic [15:0]         byte_delta  [NUM_FMMU];
  logic [15:0]         last_offset [NUM_FMMU];
  logic                use1        [NUM_FMMU];
  logic [2:0]          shift       [NUM_FMMU];
  logic [2:0]          start_bit   [NUM_FMMU];
  logic [2:0]          stop_bit    [NUM_FMMU];
  logic                map_read    [NUM_FMMU];
  logic                map_write   [NUM_FMMU];

  logic [15:0]         base        [NUM_FMMU];
  logic [15:0]         base1       [NUM_FMMU];
  logic [3:0][7:0]     mask_kind   [NUM_FMMU];  // logical mask by {last, first}
  logic [3:0]          any0        [NUM_FMMU];  // part 0 used, by {last, first}
  logic [3:0]          any1        [NUM_FMMU];
  logic [7:0]          high_bits   [NUM_FMMU];  // logical bits that land in part 1
  logic [11:0]         win_lo      [NUM_FMMU];
  logic [11:0]         win_hi      [NUM_FMMU];
  logic [11:0]         wrap_index  [NUM_FMMU];
  logic                win_en      [NUM_FMMU];
  logic                start_cut   [NUM_FMMU];
  logic                stop_cut    [NUM_FMMU];
  logic                wrap_near   [NUM_FMMU];

  // Each copy of the stage strobes serves one group of FMMUs, because one
  // strobe reached over a thousand enables. The keep on each always_ff
  // stops synthesis from merging the copies.
  for (genvar g = 0; g < DG_COPIES; g++) begin : g_dg_step
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        dg_step1[g] <= 1'b0;
        dg_step2[g] <= 1'b0;
      end else begin
        dg_step1[g] <= dg_start[g];
        dg_step2[g] <= dg_step1[g];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) dg_step3 <= 1'b0;
    else             dg_step3 <= dg_step2[0];
  end

  always_ff @(posedge clk_core) begin
    if (dg_start[0]) dg_addr1 <= dg_addr[15:0];

    for (int n = 0; n < NUM_FMMU; n++) begin
      // Offsets and type
      if (dg_start[n / FMMU_PER_COPY]) begin
        first_diff[n]  <= $signed({2'b00, cfg[n].log_start}) - $signed({2'b00, dg_addr});
        byte_delta[n]  <= cfg[n].phys_start - cfg[n].log_start[15:0]
                          - {15'd0, cfg[n].phys_start_bit < cfg[n].log_start_bit};
        last_offset[n] <= cfg[n].length - 16'd1;
        shift[n]       <= cfg[n].phys_start_bit - cfg[n].log_start_bit;
        start_bit[n]   <= cfg[n].log_start_bit;
        stop_bit[n]    <= cfg[n].log_stop_bit;
        map_read[n]    <= cfg[n].type_read & dg_read;
        map_write[n]   <= cfg[n].type_write & dg_write;
        use1[n]        <= cfg[n].active && cfg[n].length != 16'd0
                          && ((cfg[n].type_read & dg_read) || (cfg[n].type_write & dg_write));
      end

      // Last byte, physical base and the bit masks. An FMMU that starts more
      // than 64 KB before the datagram or past index 2047 never reaches it,
      // so the rest fits 19 bits.
      if (dg_step1[n / FMMU_PER_COPY]) begin
        logic [7:0]  first_mask, last_mask;
        logic [15:0] spread;
        far[n]       <= first_diff[n] > 34'sd2047 || first_diff[n] < -34'sd65536;
        last_diff[n] <= first_diff[n][18:0] + $signed({3'd0, last_offset[n]});
        base[n]      <= dg_addr1 + byte_delta[n];
        first_mask = 8'hFF << start_bit[n];
        last_mask  = 8'hFF >> (3'd7 - stop_bit[n]);
        for (int kind = 0; kind < 4; kind++) begin
          logic [7:0] mask;
          mask = 8'hFF;
          if (kind[0]) mask = mask & first_mask;
          if (kind[1]) mask = mask & last_mask;
          spread             = {8'd0, mask} << shift[n];
          mask_kind[n][kind] <= mask;
          any0[n][kind]      <= spread[7:0] != 8'd0;
          any1[n][kind]      <= spread[15:8] != 8'd0;
        end
        high_bits[n] <= 8'hFF << (4'd8 - {1'b0, shift[n]});
      end

      // Window of datagram byte indices, second key and the wrap point
      if (dg_step2[n / FMMU_PER_COPY]) begin
        win_lo[n]     <= first_diff[n][33] ? 12'd0 : first_diff[n][11:0];
        start_cut[n]  <= !first_diff[n][33];
        win_hi[n]     <= (last_diff[n] > 19'sd2047) ? 12'd2047 : last_diff[n][11:0];
        stop_cut[n]   <= !(last_diff[n] > 19'sd2047);
        win_en[n]     <= use1[n] && !far[n] && !last_diff[n][18];
        base1[n]      <= base[n] + 16'd1;
        wrap_index[n] <= ~base[n][11:0];
        wrap_near[n]  <= base[n][15:12] == 4'hF;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window flags for the next step
  // --------------------------------------------------------------------------
  // Steps come with consecutive indices from 0, so the window flags of the
  // next step are compared and registered between steps, away from the
  // shared index. They are ready one cycle after the per-datagram stage.
  logic [11:0]         next_index;
  logic                started  [NUM_FMMU];
  logic                ended    [NUM_FMMU];
  logic                first_f  [NUM_FMMU];
  logic                last_f   [NUM_FMMU];
  logic                end_f    [NUM_FMMU];
  logic                swap_f   [NUM_FMMU];

  always_ff @(posedge clk_core) begin
    if (dg_step2[0]) next_index <= '0;
    else if (step)   next_index <= next_index + 12'd1;

    for (int n = 0; n < NUM_FMMU; n++) begin
      if (dg_step2[n / FMMU_PER_COPY]) begin
        started[n] <= 1'b0;
        ended[n]   <= 1'b0;
      end else if (step) begin
        if (first_f[n]) started[n] <= 1'b1;
        if (end_f[n])   ended[n]   <= 1'b1;
      end

      first_f[n] <= start_cut[n] && next_index == win_lo[n];
      end_f[n]   <= next_index == win_hi[n];
      last_f[n]  <= stop_cut[n] && next_index == win_hi[n];
      swap_f[n]  <= wrap_near[n] && next_index == wrap_index[n];
    end
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------
  logic [LATENCY-1:0] step_pipe;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) step_pipe <= '0;
    else             step_pipe <= {step_pipe[LATENCY-2:0], step};
  end

  // --------------------------------------------------------------------------
  // Per-byte stage W, window flags and logical masks
  // --------------------------------------------------------------------------
  logic [11:0]         index_w;
  logic                inside_w [NUM_FMMU];
  logic [1:0]          kind_w   [NUM_FMMU];
  logic [7:0]          mask_w   [NUM_FMMU];
  logic                swap_w   [NUM_FMMU];

  // The flags hold still from one cycle after a step to the next step, so
  // stage W loads every cycle and stage M takes it in the cycle after the step.
  always_ff @(posedge clk_core) begin
    index_w <= step_index;
    for (int n = 0; n < NUM_FMMU; n++) begin
      inside_w[n] <= win_en[n] && (started[n] || first_f[n] || !start_cut[n]) && !ended[n];
      kind_w[n]   <= {last_f[n], first_f[n]};
      mask_w[n]   <= mask_kind[n][{last_f[n], first_f[n]}];
      swap_w[n]   <= swap_f[n];
    end
  end

  // --------------------------------------------------------------------------
  // Per-byte stage M, physical masks and candidates
  // --------------------------------------------------------------------------
  // Part 0 of a byte at 0xFFFF has part 1 at 0x0000, which comes first.
  logic [11:0]         index_m;
  logic [NUM_FMMU-1:0] valid0_m, valid1_m, swap_m;
  logic [7:0]          phys0_m  [NUM_FMMU];   // write-mapped physical bits
  logic [7:0]          phys1_m  [NUM_FMMU];
  logic [7:0]          read0_m  [NUM_FMMU];   // read-mapped logical bits per part
  logic [7:0]          read1_m  [NUM_FMMU];

  always_ff @(posedge clk_core) begin
    if (step_pipe[0]) begin
      index_m <= index_w;
      for (int n = 0; n < NUM_FMMU; n++) begin
        logic [15:0] spread;
        logic [7:0]  read_bits;
        spread      = {8'd0, mask_w[n]} << shift[n];
        read_bits   = map_read[n] ? mask_w[n] : 8'h00;
        valid0_m[n] <= inside_w[n] && any0[n][kind_w[n]];
        valid1_m[n] <= inside_w[n] && any1[n][kind_w[n]];
        swap_m[n]   <= swap_w[n];
        phys0_m[n]  <= map_write[n] ? spread[7:0]  : 8'h00;
        phys1_m[n]  <= map_write[n] ? spread[15:8] : 8'h00;
        read0_m[n]  <= read_bits & ~high_bits[n];
        read1_m[n]  <= read_bits & high_bits[n];
      end
    end
  end

  // Masks for the assembly stages, kept past the next byte's stage M
  logic [11:0]         index_late;
  logic [7:0]          phys0_late [NUM_FMMU];
  logic [7:0]          phys1_late [NUM_FMMU];
  logic [7:0]          read0_late [NUM_FMMU];
  logic [7:0]          read1_late [NUM_FMMU];

  always_ff @(posedge clk_core) begin
    if (step_pipe[7]) begin
      index_late <= index_m;
      for (int n = 0; n < NUM_FMMU; n++) begin
        phys0_late[n] <= phys0_m[n];
        phys1_late[n] <= phys1_m[n];
        read0_late[n] <= read0_m[n];
        read1_late[n] <= read1_m[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot rounds, three cycles each
  // --------------------------------------------------------------------------
  // Round k takes the first remaining candidate as the leader of access k,
  // selects its physical address and removes every candidate with that
  // address. What is left after the last round is not served.
  logic [NUM_FMMU-1:0] remain0 [1:SLOTS];
  logic [NUM_FMMU-1:0] remain1 [1:SLOTS];
  logic [NUM_FMMU-1:0] swap_r  [1:SLOTS];
  logic [NUM_FMMU-1:0] lead0   [SLOTS];
  logic [NUM_FMMU-1:0] lead1   [SLOTS];
  logic [15:0]         key_r   [SLOTS];
  logic [NUM_FMMU-1:0] member0 [SLOTS];
  logic [NUM_FMMU-1:0] member1 [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_round
    // Round 0 reads the candidates directly. Icarus refuses a continuous
    // assignment to element 0 of an array that always_ff writes elsewhere.
    logic [NUM_FMMU-1:0] round0, round1, round_swap;

    if (k == 0) begin : g_head
      assign round0     = valid0_m;
      assign round1     = valid1_m;
      assign round_swap = swap_m;
    end else begin : g_tail
      assign round0     = remain0[k];
      assign round1     = remain1[k];
      assign round_swap = swap_r[k];
    end

    // Leader. The lowest set bit of the candidates in order is found with a
    // subtract, which runs on the carry chain instead of a long priority chain.
    logic [2*NUM_FMMU-1:0] order, below, first;

    always_comb begin
      for (int n = 0; n < NUM_FMMU; n++) begin
        order[2*n]     = round_swap[n] ? round1[n] : round0[n];
        order[2*n + 1] = round_swap[n] ? round0[n] : round1[n];
      end
      below = order - 1'b1;
      first = order & ~below;
    end

    always_ff @(posedge clk_core) begin
      if (step_pipe[1 + 3*k]) begin
        for (int n = 0; n < NUM_FMMU; n++) begin
          lead0[k][n] <= round_swap[n] ? first[2*n + 1] : first[2*n];
          lead1[k][n] <= round_swap[n] ? first[2*n] : first[2*n + 1];
        end
      end
    end

    // Address of the leader
    always_ff @(posedge clk_core) begin
      if (step_pipe[2 + 3*k]) begin
        logic [15:0] key;
        key = '0;
        for (int n = 0; n < NUM_FMMU; n++)
          key = key | ({16{lead0[k][n]}} & base[n]) | ({16{lead1[k][n]}} & base1[n]);
        key_r[k] <= key;
      end
    end

    // Members and the remaining candidates
    always_ff @(posedge clk_core) begin
      if (step_pipe[3 + 3*k]) begin
        logic [NUM_FMMU-1:0] same0, same1;
        for (int n = 0; n < NUM_FMMU; n++) begin
          same0[n] = base[n] == key_r[k];
          same1[n] = base1[n] == key_r[k];
        end
        remain0[k+1] <= round0 & ~same0;
        remain1[k+1] <= round1 & ~same1;
        swap_r[k+1]  <= round_swap;
        member0[k]   <= round0 & same0;
        member1[k]   <= round1 & same1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access assembly, one access per cycle
  // --------------------------------------------------------------------------
  // One assembler serves access j in cycle 11 + j after the step (stage A)
  // and 12 + j (stage B), when the members of all four rounds and the late
  // masks are in place. Round k's key and members hold until cycle 11 + 3k,
  // and each byte uses the assembler in four cycles of its eight, so bytes
  // never meet in it.
  // A physical bit goes to the highest FMMU of the access that writes it,
  // and a logical bit to the highest FMMU of the access that reads it, with
  // that FMMU's number as the rank that decides among the accesses. Stage A
  // picks within pairs of FMMUs and stage B among the pairs.
  localparam int GROUP  = 2;
  localparam int GROUPS = NUM_FMMU / GROUP;

  logic [SLOTS-1:0]    pick_on;
  logic [NUM_FMMU-1:0] fetch0, fetch1;
  logic [15:0]         fetch_key;
  logic [NUM_FMMU-1:0] in0, in1;
  logic [15:0]         pick_key;

  assign pick_on = step_pipe[10 +: SLOTS];

  // Accesses 0 to 2 are fetched one cycle ahead. Access 3 comes straight
  // from its round, whose members are written only in cycle 13.
  always_ff @(posedge clk_core) begin
    for (int j = 0; j < SLOTS - 1; j++)
      if (step_pipe[9 + j]) begin
        fetch0    <= member0[j];
        fetch1    <= member1[j];
        fetch_key <= key_r[j];
      end
  end

  assign in0      = pick_on[SLOTS-1] ? member0[SLOTS-1] : fetch0;
  assign in1      = pick_on[SLOTS-1] ? member1[SLOTS-1] : fetch1;
  assign pick_key = pick_on[SLOTS-1] ? key_r[SLOTS-1]   : fetch_key;

  logic [1:0]                  slot_a;
  logic [15:0]                 addr_a;
  logic                        valid_a, read_a, write_a;
  logic [7:0][GROUPS-1:0]      wr_hit_a;
  logic [7:0][GROUPS-1:0][2:0] wr_shift_a;
  logic [7:0][GROUPS-1:0]      rd_hit_a;
  logic [7:0][GROUPS-1:0]      rd_member_a;
  logic [7:0][GROUPS-1:0][2:0] rd_shift_a;

  always_ff @(posedge clk_core) begin
    if (pick_on != '0) begin
      logic                   rd, wr;
      logic [7:0]             late0, late1;
      logic [GROUPS-1:0]      row_hit, row_member;
      logic [GROUPS-1:0][2:0] row_shift;
      rd = 1'b0;
      wr = 1'b0;
      for (int n = 0; n < NUM_FMMU; n++) begin
        rd = rd | ((in0[n] | in1[n]) & map_read[n]);
        wr = wr | ((in0[n] | in1[n]) & map_write[n]);
      end
      slot_a  <= {pick_on[3] | pick_on[2], pick_on[3] | pick_on[1]};
      valid_a <= (in0 | in1) != '0;
      read_a  <= rd;
      write_a <= wr;
      addr_a  <= pick_key + {4'd0, index_late};

      for (int q = 0; q < 8; q++) begin
        for (int g = 0; g < GROUPS; g++) begin
          logic       hit;
          logic [2:0] pick;
          hit  = 1'b0;
          pick = '0;
          for (int n = GROUP*g; n < GROUP*g + GROUP; n++) begin
            late0 = phys0_late[n];
            late1 = phys1_late[n];
            if ((in0[n] && late0[q]) || (in1[n] && late1[q])) begin
              hit  = 1'b1;
              pick = shift[n];
            end
          end
          row_hit[g]   = hit;
          row_shift[g] = pick;
        end
        wr_hit_a[q]   <= row_hit;
        wr_shift_a[q] <= row_shift;
      end

      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < GROUPS; g++) begin
          logic       hit;
          logic       member;
          logic [2:0] pick;
          hit    = 1'b0;
          member = 1'b0;
          pick   = '0;
          for (int n = GROUP*g; n < GROUP*g + GROUP; n++) begin
            late0 = read0_late[n];
            late1 = read1_late[n];
            if ((in0[n] && late0[b]) || (in1[n] && late1[b])) begin
              hit    = 1'b1;
              member = 1'(n - GROUP*g);
              pick   = shift[n];
            end
          end
          row_hit[g]    = hit;
          row_member[g] = member;
          row_shift[g]  = pick;
        end
        rd_hit_a[b]    <= row_hit;
        rd_member_a[b] <= row_member;
        rd_shift_a[b]  <= row_shift;
      end
    end
  end

  // Stage B writes the response of its access, which holds until the same
  // access of the next byte eight cycles later.
  logic pick_b;

  always_ff @(posedge clk_core) begin
    if (pick_b) begin
      // The fields are built whole and then stored, because Icarus cannot
      // write a bit of rsp_*[slot_a] with a second variable index
      logic [7:0]  write_en;
      logic [23:0] write_sel;
      logic [7:0]  read_en;
      logic [23:0] read_sel;
      logic [31:0] read_rank;

      rsp_valid[slot_a] <= valid_a;
      rsp_addr[slot_a]  <= addr_a;
      rsp_read[slot_a]  <= read_a;
      rsp_write[slot_a] <= write_a;

      // The pairs are taken in a tree, the higher half winning when it hits,
      // to keep the pick to three levels. Logical bit b is physical bit
      // b + shift.
      for (int q = 0; q < 8; q++) begin
        logic [GROUPS-1:0]      hit;
        logic [GROUPS-1:0][2:0] pick;
        hit  = wr_hit_a[q];
        pick = wr_shift_a[q];
        for (int width = GROUPS; width > 1; width = width / 2)
          for (int i = 0; i < width / 2; i++) begin
            pick[i] = hit[2*i + 1] ? pick[2*i + 1] : pick[2*i];
            hit[i]  = hit[2*i + 1] | hit[2*i];
          end
        write_en[q]         = hit[0];
        write_sel[3*q +: 3] = 3'(q) - pick[0];
      end

      for (int b = 0; b < 8; b++) begin
        logic [GROUPS-1:0]      hit;
        logic [GROUPS-1:0][3:0] rank;
        logic [GROUPS-1:0][2:0] pick;
        logic [GROUPS-1:0]      member;
        hit    = rd_hit_a[b];
        pick   = rd_shift_a[b];
        member = rd_member_a[b];
        for (int g = 0; g < GROUPS; g++) rank[g] = {3'(g), member[g]};
        for (int width = GROUPS; width > 1; width = width / 2)
          for (int i = 0; i < width / 2; i++) begin
            rank[i] = hit[2*i + 1] ? rank[2*i + 1] : rank[2*i];
            pick[i] = hit[2*i + 1] ? pick[2*i + 1] : pick[2*i];
            hit[i]  = hit[2*i + 1] | hit[2*i];
          end
        read_en[b]          = hit[0];
        read_sel[3*b +: 3]  = 3'(b) + pick[0];
        read_rank[4*b +: 4] = rank[0];
      end

      rsp_write_en[slot_a]  <= write_en;
      rsp_write_sel[slot_a] <= write_sel;
      rsp_read_en[slot_a]   <= read_en;
      rsp_read_sel[slot_a]  <= read_sel;
      rsp_read_rank[slot_a] <= read_rank;
    end

    if (step_pipe[LATENCY-2]) begin
      rsp_index    <= index_late;
      rsp_overflow <= (remain0[SLOTS] | remain1[SLOTS]) != '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) pick_b <= 1'b0;
    else             pick_b <= pick_on != '0;
  end

  assign rsp_step = step_pipe[LATENCY-1];

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Each unrolled round holds one byte for three cycles, and the assembler
  // reads keys, members and late masks that the next byte overwrites eight
  // cycles later.
  int unsigned since_step;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      since_step <= 8;
    end else begin
      if (step) since_step <= 1;
      else if (since_step < 8) since_step <= since_step + 1;
      assert (!step || since_step >= 8)
        else $error("fmmu_bank: steps less than eight cycles apart");
      assert (!step || (dg_start == '0 && dg_step1 == '0 && dg_step2 == '0 && !dg_step3))
        else $error("fmmu_bank: step inside the per-datagram stage");
      assert (dg_start == '0 || dg_start == '1)
        else $error("fmmu_bank: dg_start copies differ");
      assert (!step || step_index == next_index)
        else $error("fmmu_bank: step index %0d out of sequence, %0d expected", step_index, next_index);
      assert ($onehot0(pick_on))
        else $error("fmmu_bank: two accesses in the assembler at once");
    end
  end
`endif

endmodule
