// ============================================================================
// epu.sv
// Frame processing unit
// ============================================================================

module epu
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Streams
  input  nibble_t           in,
  output nibble_t           out,

  // Configuration
  input  logic [15:0]       station_addr,
  input  fmmu_cfg_t         fmmu_cfg [NUM_FMMU],
  input  logic [15:0]       irq_word,
  input  logic [15:0]       quiet_time,
  input  logic              fwd_rule,        // DL control bit 0, destroy non-EtherCAT frames
  input  logic              port0_open,

  // Port A
  output logic              a_req,
  output logic              a_we,
  output logic [15:0]       a_addr,
  output logic [7:0]        a_wdata,
  input  logic              a_rvalid,
  input  logic [7:0]        a_rdata,
  input  logic              a_perr,
  output logic [RMW_LOCKS-1:0]        rmw_lock_valid,
  output logic [RMW_LOCKS-1:0][13:0]  rmw_lock_word,

  // Registers
  output logic              reg_rd_req,
  output logic [11:0]       reg_rd_addr,
  input  logic              reg_rd_hit,
  input  logic [7:0]        reg_rdata,
  output logic              reg_wr_en,
  output logic [11:0]       reg_wr_addr,
  output logic [7:0]        reg_wr_data,

  // SyncManager check
  output logic              fs_chk_valid,
  output logic [15:0]       fs_chk_addr,
  output logic              fs_chk_write,
  input  logic              fs_res_hit,
  input  logic              fs_res_allow,
  input  logic [15:0]       fs_res_addr,

  // Frame end
  output logic              frame_end_good,
  output logic              frame_end_bad,

  // Events
  output logic              ev_epu_err
);

  localparam int ACCESSES = PHYS_PER_LOG;
  localparam int PAIRS    = ACCESSES * (ACCESSES - 1) / 2;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ST_IDLE,
    ST_PRE,
    ST_ETH,
    ST_ECAT_HDR,
    ST_DG_HDR,
    ST_DG_DATA,
    ST_DG_WKC,
    ST_TAIL,
    ST_FCS,
    ST_OVER,
    ST_PASS
  } state_e;

  typedef enum logic [2:0] {
    K_PASS,
    K_DATA,
    K_ADP,
    K_IRQ,
    K_CIRC,
    K_WKC,
    K_FCS
  } kind_e;

  typedef struct packed {
    logic       stb;
    logic       dv;
    logic [3:0] data;
    kind_e      kind;
    logic [2:0] idx;
    logic       cut;
    logic       crc_first;
    logic       crc_en;
    logic       fcs_last;
    logic       fcs_bad;
    logic       end_good;
    logic       end_bad;
    logic       discard;
  } stage_t;

  typedef struct packed {
    logic        valid;
    logic        rd;
    logic        wr;
    logic        need_rd;
    logic        partial;
    logic        is_reg;
    logic [15:0] addr;
    logic [7:0]  read_en;
    logic [23:0] read_sel;
    logic [7:0]  write_en;
    logic [23:0] write_sel;
    logic        bypass_en;
    logic [1:0]  bypass_sel;
  } access_t;

  typedef struct packed {
    logic                        or_mode;
    logic [PAIRS-1:0][7:0]       read_above;
    access_t [ACCESSES-1:0]      acc;
  } plan_t;

  typedef struct packed {
    logic       issue;
    logic [1:0] slot;
    logic       is_reg;
    logic       bypass_en;
    logic [1:0] bypass_sel;
  } read_meta_t;

  // Bit b of the result is bit sel[b] of value
  function automatic logic [7:0] select_bits(input logic [7:0] value, input logic [23:0] sel);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) result[b] = value[sel[3*b +: 3]];
    return result;
  endfunction

  localparam logic [23:0] IDENTITY_SEL = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // Pair of accesses j < k, in the order (0,1), (0,2), ... (2,3)
  // The loops run to the end, because vvp crashes on a return from inside
  // a loop of an automatic function
  function automatic int pair_index(input int j, input int k);
    int index, found;
    index = 0;
    found = 0;
    for (int a = 0; a < ACCESSES; a++)
      for (int c = a + 1; c < ACCESSES; c++) begin
        if (a == j && c == k) found = index;
        index++;
      end
    return found;
  endfunction

  // --------------------------------------------------------------------------
  // Parser registers
  // --------------------------------------------------------------------------
  state_e      state;
  logic        frame_on;
  logic        high_nibble;
  logic [4:0]  preamble_count;
  logic [11:0] frame_byte;
  logic [11:0] section_byte;
  logic [3:0]  low_data;
  logic [7:0]  type_high;
  logic        vlan_seen;
  logic        not_ecat;
  logic        ecat_frame;
  logic        decoding;
  logic        frame_bad;
  logic        discard;
  logic        cut_pending;
  logic        fcs_ok;
  logic        fcs_pending;
  logic [31:0] crc_in;
  logic [10:0] chain_length;
  logic [11:0] chain_left;

  logic [7:0]  dg_cmd;
  logic [15:0] dg_adp;
  logic [15:0] dg_ado;
  logic [10:0] dg_len;
  logic        dg_more;
  logic        dg_first;
  logic        dg_start;
  logic [15:0] irq_snap;

  logic [15:0] quiet_us;
  logic [6:0]  quiet_div;
  logic        quiet_arm;
  logic        quiet_start;

  logic        ctx_step;
  logic [11:0] ctx_index;
  logic [2:0]  byte_cycle;

  logic        kill;
  logic        late_cut;
  logic        err_input;

  // pipe is a packed array, because Icarus aborts on a struct member of an
  // unpacked array element
  stage_t        tag;
  stage_t [11:1] pipe;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  logic cmd_auto, cmd_fixed, cmd_bcast, cmd_logical, cmd_rmw;
  logic cmd_reads, cmd_writes, cmd_both;

  always_comb begin
    cmd_auto    = dg_cmd == CMD_APRD || dg_cmd == CMD_APWR || dg_cmd == CMD_APRW
               || dg_cmd == CMD_ARMW;
    cmd_fixed   = dg_cmd == CMD_FPRD || dg_cmd == CMD_FPWR || dg_cmd == CMD_FPRW
               || dg_cmd == CMD_FRMW;
    cmd_bcast   = dg_cmd == CMD_BRD || dg_cmd == CMD_BWR || dg_cmd == CMD_BRW;
    cmd_logical = dg_cmd == CMD_LRD || dg_cmd == CMD_LWR || dg_cmd == CMD_LRW;
    cmd_rmw     = dg_cmd == CMD_ARMW || dg_cmd == CMD_FRMW;
    cmd_reads   = dg_cmd == CMD_APRD || dg_cmd == CMD_APRW || dg_cmd == CMD_FPRD
               || dg_cmd == CMD_FPRW || dg_cmd == CMD_BRD || dg_cmd == CMD_BRW
               || dg_cmd == CMD_LRD || dg_cmd == CMD_LRW;
    cmd_writes  = dg_cmd == CMD_APWR || dg_cmd == CMD_APRW || dg_cmd == CMD_FPWR
               || dg_cmd == CMD_FPRW || dg_cmd == CMD_BWR || dg_cmd == CMD_BRW
               || dg_cmd == CMD_LWR || dg_cmd == CMD_LRW;
    cmd_both    = dg_cmd == CMD_APRW || dg_cmd == CMD_FPRW || dg_cmd == CMD_BRW
               || dg_cmd == CMD_LRW;
  end

  // ==========================================================================
  // Input parser
  // ==========================================================================
  logic        nibble_in;
  logic        marker_in;
  logic [7:0]  full_byte;
  logic        byte_done;
  logic [15:0] ether_type;
  logic [11:0] header_end;
  logic        header_type_ok;
  logic        chain_length_ok;
  logic [11:0] datagram_size;
  logic        fits_more, fits_last;
  logic        consistent;
  logic        fcs_residue_ok;

  assign nibble_in       = in.stb && in.dv;
  assign marker_in       = in.stb && !in.dv && frame_on;
  assign byte_done       = high_nibble;
  assign full_byte       = {in.data, low_data};
  assign ether_type      = {type_high, full_byte};
  assign header_end      = vlan_seen ? 12'd19 : 12'd15;
  assign header_type_ok  = !not_ecat && in.data == 4'h1;
  assign consistent      = in.data[3] ? fits_more : fits_last;
  assign fcs_residue_ok  = crc_in == CRC32_RESIDUE;

  // Length checks, registered in two steps. Their operands settle at a low
  // nibble and are used at the high nibble four cycles later.
  logic [11:0] datagram_more;

  always_ff @(posedge clk_core) begin
    chain_length_ok <= chain_length >= 11'd12 && chain_length <= 11'd1498;
    datagram_size   <= {1'b0, dg_len} + 12'd12;
    datagram_more   <= {1'b0, dg_len} + 12'd24;
    fits_more       <= datagram_more <= chain_left;
    fits_last       <= datagram_size == chain_left;
  end

  // A processed frame that ends before its FCS is complete, or with an odd
  // nibble after it
  logic truncated;
  assign truncated = marker_in && ecat_frame && !frame_bad && !(state == ST_OVER && !high_nibble);

  always_comb begin
    tag      = '0;
    tag.stb  = in.stb;
    tag.dv   = in.dv;
    tag.data = in.data;
    tag.kind = K_PASS;
    tag.cut  = in.stb && in.cut;
    late_cut = 1'b0;

    if (nibble_in) begin
      if (cut_pending) tag.cut = 1'b1;

      unique case (state)
        ST_IDLE: begin
          if (quiet_us != 16'd0 && !port0_open) tag.discard = 1'b1;
          else if (in.data != 4'h5 && in.data != 4'hD && fwd_rule) tag.cut = 1'b1;
        end

        ST_PRE: begin
          if (fwd_rule && (preamble_count[4] || (in.data != 4'h5 && in.data != 4'hD)))
            tag.cut = 1'b1;
        end

        ST_ETH, ST_ECAT_HDR, ST_TAIL: begin
          tag.crc_en    = 1'b1;
          tag.crc_first = state == ST_ETH && frame_byte == 12'd0 && !high_nibble;
        end

        ST_DG_HDR: begin
          tag.crc_en = 1'b1;
          if (decoding) begin
            if ((section_byte == 12'd2 || section_byte == 12'd3) && (cmd_auto || cmd_bcast)) begin
              tag.kind = K_ADP;
              tag.idx  = {1'b0, section_byte[0], high_nibble};
            end
            if (section_byte == 12'd7 && high_nibble && dg_first && !port0_open && !in.data[2])
              tag.kind = K_CIRC;
            if (section_byte == 12'd8 || section_byte == 12'd9) begin
              tag.kind = K_IRQ;
              tag.idx  = {1'b0, section_byte[0], high_nibble};
            end
          end
        end

        ST_DG_DATA: begin
          tag.crc_en = 1'b1;
          if (decoding) begin
            tag.kind = K_DATA;
            tag.idx  = {2'b00, high_nibble};
          end
        end

        ST_DG_WKC: begin
          tag.crc_en = 1'b1;
          if (decoding) begin
            tag.kind = K_WKC;
            tag.idx  = {1'b0, section_byte[0], high_nibble};
          end
        end

        ST_FCS: begin
          if (decoding) begin
            tag.kind     = K_FCS;
            tag.idx      = {section_byte[1:0], high_nibble};
            tag.fcs_last = section_byte[1:0] == 2'd3 && high_nibble;
          end
        end

        // The first nibble past the FCS is cut once its byte proves whole,
        // otherwise the frame-end marker is cut.
        ST_OVER: begin
          late_cut = high_nibble;
        end

        ST_PASS: begin
          tag.discard = discard;
        end

        default: ;
      endcase
    end

    // Frame-end marker
    if (marker_in) begin
      tag.discard = discard;
      if (cut_pending || truncated) tag.cut = 1'b1;
      if (!ecat_frame && !frame_bad && fwd_rule
          && (state == ST_PRE || state == ST_ETH || state == ST_ECAT_HDR))
        tag.cut = 1'b1;
      if (!frame_bad && !tag.cut && !high_nibble
          && (ecat_frame ? (state == ST_OVER && fcs_ok) : fcs_residue_ok))
        tag.end_good = 1'b1;
      else
        tag.end_bad = 1'b1;
    end
  end

  // Plans of bytes not yet complete are dropped at the frame end and at a
  // cut, because the cut nibble is not valid data. While decoding, only an
  // input cut or a pending cut can raise tag.cut, so kill is taken from
  // those two directly to keep the parser off the port A issue path.
  assign kill = marker_in || (nibble_in && decoding && (in.cut || cut_pending));

  // The quiet time starts in the cycle in which the cut is raised.
  assign quiet_start = quiet_arm && (nibble_in || marker_in);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state          <= ST_IDLE;
      frame_on       <= 1'b0;
      high_nibble    <= 1'b0;
      preamble_count <= '0;
      frame_byte     <= '0;
      section_byte   <= '0;
      low_data       <= '0;
      type_high      <= '0;
      vlan_seen      <= 1'b0;
      not_ecat       <= 1'b0;
      ecat_frame     <= 1'b0;
      decoding       <= 1'b0;
      frame_bad      <= 1'b0;
      discard        <= 1'b0;
      cut_pending    <= 1'b0;
      fcs_ok         <= 1'b0;
      fcs_pending    <= 1'b0;
      crc_in         <= CRC32_INIT;
      chain_length   <= '0;
      chain_left     <= '0;
      dg_cmd         <= '0;
      dg_adp         <= '0;
      dg_ado         <= '0;
      dg_len         <= '0;
      dg_more        <= 1'b0;
      dg_first       <= 1'b0;
      dg_start       <= 1'b0;
      irq_snap       <= '0;
      quiet_arm      <= 1'b0;
      ctx_step       <= 1'b0;
      ctx_index      <= '0;
      byte_cycle     <= '0;
      err_input      <= 1'b0;
    end else begin
      dg_start    <= 1'b0;
      err_input   <= 1'b0;
      if (quiet_start) quiet_arm <= 1'b0;

      // FCS residue of a processed frame
      fcs_pending <= 1'b0;
      if (fcs_pending) fcs_ok <= fcs_residue_ok;

      // Byte timing
      if (in.stb) byte_cycle <= high_nibble ? 3'd5 : 3'd1;
      else        byte_cycle <= byte_cycle + 3'd1;

      if (nibble_in) begin
        if (state != ST_IDLE && state != ST_PRE) crc_in <= crc32_nibble(crc_in, in.data);
        if (!high_nibble) low_data <= in.data;
        if (high_nibble)  type_high <= full_byte;

        // Plan step context, taken at each low nibble
        if (!high_nibble) begin
          ctx_step <= 1'b0;
          if (decoding && state == ST_DG_HDR && section_byte >= 12'd6) begin
            ctx_step  <= 1'b1;
            ctx_index <= section_byte - 12'd6;
          end
          if (decoding && state == ST_DG_DATA) begin
            ctx_step  <= 1'b1;
            ctx_index <= section_byte + 12'd4;
          end
        end

        unique case (state)
          ST_IDLE: begin
            frame_on       <= 1'b1;
            vlan_seen      <= 1'b0;
            not_ecat       <= 1'b0;
            ecat_frame     <= 1'b0;
            decoding       <= 1'b0;
            frame_bad      <= tag.cut || tag.discard;
            discard        <= tag.discard;
            fcs_ok         <= 1'b0;
            high_nibble    <= 1'b0;
            frame_byte     <= '0;
            preamble_count <= 5'd1;
            crc_in         <= CRC32_INIT;
            if (tag.discard || tag.cut)  state <= ST_PASS;
            else if (in.data == 4'hD)    state <= ST_ETH;
            else if (in.data == 4'h5)    state <= ST_PRE;
            else                         state <= ST_PASS;
          end

          ST_PRE: begin
            preamble_count <= preamble_count + 5'd1;
            if (preamble_count[4] || (in.data != 4'h5 && in.data != 4'hD)) begin
              state     <= ST_PASS;
              frame_bad <= 1'b1;
            end else if (in.data == 4'hD) begin
              state       <= ST_ETH;
              high_nibble <= 1'b0;
              frame_byte  <= '0;
              crc_in      <= CRC32_INIT;
            end
          end

          ST_OVER: ;

          default: begin
            high_nibble <= !high_nibble;
            if (byte_done) frame_byte <= frame_byte + 12'd1;
          end
        endcase

        // Byte-structured sections
        if (byte_done) begin
          unique case (state)
            // Ethernet header and EtherType, one VLAN tag at most
            ST_ETH: begin
              if (frame_byte == 12'd13 && !vlan_seen && ether_type == ETHERTYPE_VLAN) begin
                vlan_seen <= 1'b1;
              end else if (frame_byte == (vlan_seen ? 12'd17 : 12'd13)) begin
                not_ecat <= ether_type != ETHERTYPE_ECAT;
                state    <= ST_ECAT_HDR;
              end
            end

            // EtherCAT header, decided at its last nibble
            ST_ECAT_HDR: begin
              if (frame_byte == header_end - 12'd1) chain_length[7:0] <= full_byte;
              if (frame_byte == header_end) begin
                if (!header_type_ok) begin
                  state       <= ST_PASS;
                  cut_pending <= fwd_rule;
                  frame_bad   <= fwd_rule;
                end else if (!chain_length_ok) begin
                  state       <= ST_PASS;
                  cut_pending <= 1'b1;
                  frame_bad   <= 1'b1;
                  err_input   <= 1'b1;
                end else begin
                  state        <= ST_DG_HDR;
                  section_byte <= '0;
                  chain_left   <= {1'b0, chain_length};
                  ecat_frame   <= 1'b1;
                  decoding     <= 1'b1;
                  dg_first     <= 1'b1;
                end
              end
            end

            ST_DG_HDR: begin
              section_byte <= section_byte + 12'd1;
              unique case (section_byte[3:0])
                4'd0: dg_cmd       <= full_byte;
                4'd2: dg_adp[7:0]  <= full_byte;
                4'd3: dg_adp[15:8] <= full_byte;
                4'd4: dg_ado[7:0]  <= full_byte;
                4'd5: begin
                  dg_ado[15:8] <= full_byte;
                  dg_start     <= decoding;
                end
                4'd6: dg_len[7:0]  <= full_byte;
                4'd7: begin
                  dg_more <= in.data[3];
                  // Circulating frame first, then the chain check
                  if (dg_first && !port0_open && in.data[2]) begin
                    quiet_arm   <= 1'b1;
                    cut_pending <= 1'b1;
                    frame_bad   <= 1'b1;
                    decoding    <= 1'b0;
                    state       <= ST_PASS;
                  end else if (!consistent) begin
                    err_input   <= 1'b1;
                    cut_pending <= 1'b1;
                    frame_bad   <= 1'b1;
                    decoding    <= 1'b0;
                    state       <= ST_PASS;
                  end
                end
                4'd9: begin
                  section_byte <= '0;
                  chain_left   <= chain_left - datagram_size;
                  state        <= state_e'(dg_len == 11'd0 ? ST_DG_WKC : ST_DG_DATA);
                end
                default: ;
              endcase
            end

            ST_DG_DATA: begin
              section_byte <= section_byte + 12'd1;
              if (section_byte == {1'b0, dg_len} - 12'd1) begin
                section_byte <= '0;
                state        <= ST_DG_WKC;
              end
            end

            ST_DG_WKC: begin
              section_byte <= section_byte + 12'd1;
              if (section_byte == 12'd1) begin
                section_byte <= '0;
                dg_first     <= 1'b0;
                if (dg_more)                   state <= ST_DG_HDR;
                else if (frame_byte >= 12'd59) state <= ST_FCS;
                else                           state <= ST_TAIL;
              end
            end

            ST_TAIL: begin
              if (frame_byte == 12'd59) begin
                section_byte <= '0;
                state        <= ST_FCS;
              end
            end

            ST_FCS: begin
              section_byte <= section_byte + 12'd1;
              if (section_byte == 12'd3) begin
                state       <= ST_OVER;
                fcs_pending <= 1'b1;
              end
            end

            default: ;
          endcase
        end

        // Length field high bits and the chain length high bits
        if (!high_nibble && state == ST_DG_HDR && section_byte == 12'd7) dg_len[10:8] <= in.data[2:0];
        if (!high_nibble && state == ST_ECAT_HDR && frame_byte == header_end)
          chain_length[10:8] <= in.data[2:0];

        // IRQ snapshot at the first IRQ nibble
        if (state == ST_DG_HDR && section_byte == 12'd8 && !high_nibble) irq_snap <= irq_word;

        // Frame longer than its headers
        if (state == ST_OVER) begin
          high_nibble <= !high_nibble;
          if (high_nibble) begin
            err_input  <= 1'b1;
            frame_bad  <= 1'b1;
            decoding   <= 1'b0;
            state      <= ST_PASS;
          end
        end

        // A cut ends decoding. It comes last, so it overrides any section
        // change of the same nibble.
        if (tag.cut) begin
          cut_pending <= 1'b0;
          frame_bad   <= 1'b1;
          decoding    <= 1'b0;
          state       <= ST_PASS;
        end
      end

      // Frame end
      if (marker_in) begin
        frame_on    <= 1'b0;
        state       <= ST_IDLE;
        decoding    <= 1'b0;
        cut_pending <= 1'b0;
        discard     <= 1'b0;
        ctx_step    <= 1'b0;
        if (truncated) err_input <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pipeline of the stream, EPU_LATENCY stages
  // ==========================================================================
  logic fcs_bad_now;
  assign fcs_bad_now = pipe[1].fcs_last && !fcs_residue_ok;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 1; s <= 11; s++) pipe[s] <= '0;
    end else begin
      pipe[1] <= tag;
      for (int s = 2; s <= 11; s++) pipe[s] <= pipe[s-1];

      // Late flags
      pipe[2].fcs_bad <= fcs_bad_now;
      pipe[5].cut     <= pipe[4].cut | late_cut;
    end
  end

  // ==========================================================================
  // Datagram decode
  // ==========================================================================
  logic        dg_addressed_now;
  logic        dg_logical, dg_rd, dg_wr, dg_or, dg_weight2;
  logic        wkc_read, wkc_write, wkc_perr;

  always_comb begin
    if (cmd_auto)       dg_addressed_now = dg_adp == 16'd0;
    else if (cmd_fixed) dg_addressed_now = dg_adp == station_addr;
    else                dg_addressed_now = cmd_bcast;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dg_logical <= 1'b0;
      dg_rd      <= 1'b0;
      dg_wr      <= 1'b0;
      dg_or      <= 1'b0;
      dg_weight2 <= 1'b0;
    end else if (dg_start) begin
      dg_logical <= cmd_logical;
      dg_or      <= cmd_bcast && cmd_reads;
      dg_weight2 <= cmd_both;
      if (cmd_rmw) begin
        dg_rd <= dg_addressed_now;
        dg_wr <= !dg_addressed_now;
      end else begin
        dg_rd <= cmd_reads && dg_addressed_now;
        dg_wr <= cmd_writes && dg_addressed_now;
      end
    end
  end

  // ==========================================================================
  // FMMUs
  // ==========================================================================
  logic                      plan_step;
  logic                      map_step;
  logic [11:0]               map_index;
  logic [ACCESSES-1:0]       map_valid;
  logic [ACCESSES-1:0][15:0] map_addr;
  logic [ACCESSES-1:0]       map_read;
  logic [ACCESSES-1:0]       map_write;
  logic [ACCESSES-1:0][7:0]  map_read_en;
  logic [ACCESSES-1:0][23:0] map_read_sel;
  logic [ACCESSES-1:0][31:0] map_read_rank;
  logic [ACCESSES-1:0][7:0]  map_write_en;
  logic [ACCESSES-1:0][23:0] map_write_sel;
  logic                      map_overflow;

  // Step for data byte N at cycle 1 of byte N-4. fmmu_bank answers sixteen
  // cycles later, eight checks follow with their results two cycles after
  // each, and the plan is complete at the end of cycle 5 of byte N-1.
  assign plan_step = byte_cycle == 3'd1 && ctx_step && decoding;

  // dg_start copies
  // Each FMMU pair takes its own copy of dg_start, because the single
  // register reached over a thousand enables. The D input repeats the one
  // write of dg_start in the parser, and the simulation checks compare them.
  localparam int DG_COPIES = 8;

  logic                 dg_start_next;
  logic [DG_COPIES-1:0] dg_start_copy;

  assign dg_start_next = nibble_in && byte_done && state == ST_DG_HDR
                      && section_byte[3:0] == 4'd5 && decoding;

  for (genvar g = 0; g < DG_COPIES; g++) begin : g_dg_start
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) dg_start_copy[g] <= 1'b0;
      else             dg_start_copy[g] <= dg_start_next;
    end
  end

  fmmu_bank #(
    .DG_COPIES     (DG_COPIES)
  ) u_fmmu_bank (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fmmu_cfg      (fmmu_cfg),
    .dg_start      (dg_start_copy),
    .dg_addr       ({dg_ado, dg_adp}),
    .dg_read       (dg_cmd == CMD_LRD || dg_cmd == CMD_LRW),
    .dg_write      (dg_cmd == CMD_LWR || dg_cmd == CMD_LRW),
    .step          (plan_step),
    .step_index    (ctx_index),
    .rsp_step      (map_step),
    .rsp_index     (map_index),
    .rsp_valid     (map_valid),
    .rsp_addr      (map_addr),
    .rsp_read      (map_read),
    .rsp_write     (map_write),
    .rsp_read_en   (map_read_en),
    .rsp_read_sel  (map_read_sel),
    .rsp_read_rank (map_read_rank),
    .rsp_write_en  (map_write_en),
    .rsp_write_sel (map_write_sel),
    .rsp_overflow  (map_overflow)
  );

  // ==========================================================================
  // SyncManager checks
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic        rd;
    logic        wr;
    logic [15:0] addr;
    logic [7:0]  read_en;
    logic [23:0] read_sel;
    logic [7:0]  write_en;
    logic [23:0] write_sel;
  } check_t;

  check_t [ACCESSES-1:0] check_now;
  check_t [ACCESSES-1:0] check_list;
  logic                  check_gate;
  logic [11:0]               check_phase;
  check_t [ACCESSES-1:0]     check_keep;
  logic [ACCESSES-1:0]       read_hit, read_allow;
  logic [ACCESSES-1:0][15:0] read_addr;
  logic [ACCESSES-1:0]       write_hit, write_allow;
  logic [ACCESSES-1:0][15:0] write_addr;
  logic                  err_overflow;
  logic                  overflow_seen;

  // Rank order of the reading accesses per logical bit, bit b of entry
  // (j, k) set when access k reads bit b for a higher FMMU than access j
  logic [PAIRS-1:0][7:0] above_now, above_list, above_keep;

  // Each entry is built whole, because Icarus takes only one variable index
  // on a packed array select
  always_comb begin
    logic [31:0] rank_j, rank_k;
    logic [7:0]  above;
    for (int j = 0; j < ACCESSES; j++)
      for (int k = j + 1; k < ACCESSES; k++) begin
        rank_j = map_read_rank[j];
        rank_k = map_read_rank[k];
        for (int b = 0; b < 8; b++)
          above[b] = dg_logical && rank_k[4*b +: 4] > rank_j[4*b +: 4];
        above_now[pair_index(j, k)] = above;
      end
  end

  always_ff @(posedge clk_core) begin
    if (map_step)       above_list <= above_now;
    if (check_phase[6]) above_keep <= above_list;
  end

  // Responses come with consecutive indices from 0, like the steps, so the
  // length check and the physical address are counted and registered
  // between responses.
  logic [11:0] map_count;
  logic        map_inside;
  logic [15:0] map_phys;

  always_ff @(posedge clk_core) begin
    if (dg_start)      map_count <= '0;
    else if (map_step) map_count <= map_count + 12'd1;
    map_inside <= map_count < {1'b0, dg_len};
    map_phys   <= dg_ado + {4'd0, map_count};
  end

  // Each entry is built in check and stored whole, because Icarus cannot
  // write a member of a packed array element picked by a variable
  always_comb begin
    check_t check;
    check_gate = decoding && map_inside;
    for (int k = 0; k < ACCESSES; k++) begin
      if (dg_logical) begin
        check.valid     = check_gate && map_valid[k] && (map_read[k] || map_write[k]);
        check.rd        = map_read[k];
        check.wr        = map_write[k];
        check.addr      = map_addr[k];
        check.read_en   = map_read_en[k];
        check.read_sel  = map_read_sel[k];
        check.write_en  = map_write_en[k];
        check.write_sel = map_write_sel[k];
      end else begin
        check.valid     = check_gate && k == 0 && (dg_rd || dg_wr);
        check.rd        = dg_rd;
        check.wr        = dg_wr;
        check.addr      = map_phys;
        check.read_en   = 8'hFF;
        check.read_sel  = IDENTITY_SEL;
        check.write_en  = 8'hFF;
        check.write_sel = IDENTITY_SEL;
      end
      check_now[k] = check;
    end
  end

  logic [2*ACCESSES-1:0] chk_on;
  logic                  chk_valid_any;
  logic [15:0]           chk_addr_any;

  assign chk_on = {check_phase[2*ACCESSES-2:0], map_step};

  // At most one slot is on, so the selection is an AND-OR and not a
  // priority chain.
  always_comb begin
    chk_valid_any = 1'b0;
    chk_addr_any  = '0;
    if (map_step) begin
      chk_valid_any = check_now[0].valid && check_now[0].rd;
      chk_addr_any  = check_now[0].addr;
    end
    for (int slot = 1; slot < 2 * ACCESSES; slot++) begin
      if (chk_on[slot]) begin
        chk_valid_any = chk_valid_any | (check_list[slot % ACCESSES].valid && decoding
                                         && (slot >= ACCESSES ? check_list[slot % ACCESSES].wr
                                                              : check_list[slot % ACCESSES].rd));
        chk_addr_any  = chk_addr_any | check_list[slot % ACCESSES].addr;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_phase   <= '0;
      check_list    <= '0;
      fs_chk_valid  <= 1'b0;
      fs_chk_addr   <= '0;
      fs_chk_write  <= 1'b0;
      err_overflow  <= 1'b0;
      overflow_seen <= 1'b0;
      check_keep    <= '0;
      read_hit      <= '0;
      read_allow    <= '0;
      read_addr     <= '0;
      write_hit     <= '0;
      write_allow   <= '0;
      write_addr    <= '0;
    end else begin
      check_phase  <= {check_phase[10:0], map_step};
      err_overflow <= 1'b0;
      if (dg_start) overflow_seen <= 1'b0;
      if (map_step && check_gate && dg_logical && map_overflow && !overflow_seen) begin
        err_overflow  <= 1'b1;
        overflow_seen <= 1'b1;
      end
      if (map_step) check_list <= check_now;

      // The next byte replaces check_list before this one is finished
      if (check_phase[6]) check_keep <= check_list;

      // One check per cycle, the reads of accesses 0 to 3 and then their
      // writes, as a byte reads before it writes
      fs_chk_valid <= chk_valid_any;
      if (chk_on != '0) begin
        fs_chk_addr  <= chk_addr_any;
        fs_chk_write <= chk_on[2*ACCESSES-1:ACCESSES] != '0;
      end

      // Results, two cycles after each check
      for (int k = 0; k < ACCESSES; k++) begin
        if (check_phase[k+2]) begin
          read_hit[k]   <= fs_res_hit;
          read_allow[k] <= fs_res_allow;
          read_addr[k]  <= fs_res_addr;
        end
        if (check_phase[k+2+ACCESSES]) begin
          write_hit[k]   <= fs_res_hit;
          write_allow[k] <= fs_res_allow;
          write_addr[k]  <= fs_res_addr;
        end
      end
    end
  end

  // ==========================================================================
  // Plan registers
  // ==========================================================================
  plan_t plan_next, plan_cur, plan_prev;
  plan_t plan_resolved;
  plan_t plan_built;

  // Icarus takes no variable index on an array inside a struct, so the
  // access lists are read through these copies
  access_t [ACCESSES-1:0] cur_acc, prev_acc, resolved_acc, built_acc;

  assign cur_acc      = plan_cur.acc;
  assign prev_acc     = plan_prev.acc;
  assign resolved_acc = plan_resolved.acc;
  assign built_acc    = plan_built.acc;

  function automatic plan_t without_valid(input plan_t plan);
    access_t [ACCESSES-1:0] accesses;
    access_t                access;
    accesses = plan.acc;
    for (int k = 0; k < ACCESSES; k++) begin
      access       = accesses[k];
      access.valid = 1'b0;
      accesses[k]  = access;
    end
    without_valid     = plan;
    without_valid.acc = accesses;
  endfunction

  // Accesses as the checks left them, in cycle 4 of byte N-1
  logic [ACCESSES-1:0]       resolve_rd, resolve_wr;
  logic [ACCESSES-1:0][15:0] resolve_addr;

  always_comb begin
    for (int k = 0; k < ACCESSES; k++) begin
      resolve_rd[k] = check_keep[k].valid && check_keep[k].rd && read_allow[k];
      resolve_wr[k] = check_keep[k].valid && check_keep[k].wr && write_allow[k];
      if (resolve_wr[k]) resolve_addr[k] = write_hit[k] ? write_addr[k] : check_keep[k].addr;
      else               resolve_addr[k] = read_hit[k]  ? read_addr[k]  : check_keep[k].addr;
    end
  end

  plan_t resolved;

  always_comb begin
    access_t [ACCESSES-1:0] accesses;
    access_t                access;
    resolved            = '0;
    resolved.or_mode    = dg_or;
    resolved.read_above = above_keep;
    for (int k = 0; k < ACCESSES; k++) begin
      access           = '0;
      access.valid     = (resolve_rd[k] || resolve_wr[k]) && decoding;
      access.rd        = resolve_rd[k];
      access.wr        = resolve_wr[k];
      access.addr      = resolve_addr[k];
      access.read_en   = check_keep[k].read_en;
      access.read_sel  = check_keep[k].read_sel;
      access.write_en  = check_keep[k].write_en;
      access.write_sel = check_keep[k].write_sel;
      access.partial   = resolve_wr[k] && check_keep[k].write_en != 8'hFF;
      access.need_rd   = resolve_rd[k] || (resolve_wr[k] && check_keep[k].write_en != 8'hFF);
      access.is_reg    = resolve_addr[k] <= REG_WINDOW_END;
      accesses[k]      = access;
    end
    resolved.acc = accesses;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)          plan_resolved <= '0;
    else if (check_phase[10]) plan_resolved <= resolved;
  end

  // Write bypass against the previous byte, in cycle 5 of byte N-1
  always_comb begin
    access_t [ACCESSES-1:0] accesses;
    access_t                access;
    accesses = resolved_acc;
    for (int k = 0; k < ACCESSES; k++) begin
      access       = accesses[k];
      access.valid = resolved_acc[k].valid && decoding;
      for (int j = 0; j < ACCESSES; j++) begin
        if (cur_acc[j].valid && cur_acc[j].wr && cur_acc[j].addr == resolved_acc[k].addr) begin
          access.bypass_en  = 1'b1;
          access.bypass_sel = 2'(j);
        end
      end
      accesses[k] = access;
    end
    plan_built     = plan_resolved;
    plan_built.acc = accesses;
  end

  // Plans after the write in cycle 5, the shift in cycle 6 and a kill
  plan_t next_plan, current_plan;

  always_comb begin
    next_plan    = check_phase[11] ? plan_built : plan_next;
    current_plan = plan_cur;

    if (byte_cycle == 3'd6) begin
      current_plan = plan_next;
      next_plan    = without_valid(next_plan);
    end

    if (kill) begin
      next_plan    = without_valid(next_plan);
      current_plan = without_valid(current_plan);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      plan_next   <= '0;
      plan_cur    <= '0;
      plan_prev   <= '0;
    end else begin
      plan_next <= next_plan;
      plan_cur  <= current_plan;
      if (byte_cycle == 3'd6) plan_prev <= plan_cur;
    end
  end

  // ==========================================================================
  // Port A
  // ==========================================================================
  logic [7:0]            in_cur, in_prev;
  logic [ACCESSES-1:0][7:0] read_data;
  logic [ACCESSES-1:0][7:0] write_data;
  logic [ACCESSES-1:0]      write_skip;
  read_meta_t [5:0]      read_meta;
  logic                  err_parity;
  logic [1:0]            read_slot, write_slot;

  // Reads of this byte in cycles 0 to 3, writes of the previous byte in 4 to 7
  assign read_slot  = 2'(byte_cycle + 3'd1);
  assign write_slot = 2'(byte_cycle - 3'd3);

  always_ff @(posedge clk_core) begin
    if (in.stb && in.dv) begin
      if (high_nibble) in_cur[7:4] <= in.data;
      else             in_cur[3:0] <= in.data;
    end
    if (byte_cycle == 3'd6) in_prev <= in_cur;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    logic read_issue;
    read_issue = 1'b0;
    if (!rst_core_n) begin
      a_req       <= 1'b0;
      a_we        <= 1'b0;
      a_addr      <= '0;
      a_wdata     <= '0;
      reg_rd_req  <= 1'b0;
      reg_rd_addr <= '0;
      reg_wr_en   <= 1'b0;
      reg_wr_addr <= '0;
      reg_wr_data <= '0;
      for (int s = 0; s <= 5; s++) read_meta[s] <= '0;
    end else begin
      a_req        <= 1'b0;
      a_we         <= 1'b0;
      reg_rd_req   <= 1'b0;
      reg_wr_en    <= 1'b0;
      read_meta[0] <= '0;
      for (int s = 1; s <= 5; s++) read_meta[s] <= read_meta[s-1];

      // Reads of this byte. Only the request bits wait for kill.
      if (byte_cycle == 3'd7 || byte_cycle <= 3'd2) begin
        read_issue              = cur_acc[read_slot].valid && cur_acc[read_slot].need_rd && !kill;
        a_req                   <= read_issue;
        a_addr                  <= cur_acc[read_slot].addr;
        reg_rd_req              <= read_issue && cur_acc[read_slot].is_reg;
        reg_rd_addr             <= cur_acc[read_slot].addr[11:0];
        read_meta[0].issue      <= read_issue;
        read_meta[0].slot       <= read_slot;
        read_meta[0].is_reg     <= cur_acc[read_slot].is_reg;
        read_meta[0].bypass_en  <= cur_acc[read_slot].bypass_en;
        read_meta[0].bypass_sel <= cur_acc[read_slot].bypass_sel;
      // Writes of the previous byte. A partial write whose read had a
      // parity error is not made, so the error stays in memory.
      end else begin
        if (prev_acc[write_slot].valid && prev_acc[write_slot].wr && !write_skip[write_slot]) begin
          a_req       <= 1'b1;
          a_we        <= 1'b1;
          a_addr      <= prev_acc[write_slot].addr;
          a_wdata     <= write_data[write_slot];
          reg_wr_en   <= prev_acc[write_slot].is_reg;
          reg_wr_addr <= prev_acc[write_slot].addr[11:0];
          reg_wr_data <= write_data[write_slot];
        end
      end
    end
  end

  // Read data returns PORTA_LATENCY cycles after the request
  logic [ACCESSES-1:0] read_bad;
  read_meta_t          read_return;

  assign read_return = read_meta[PORTA_LATENCY];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data  <= '0;
      read_bad   <= '0;
      err_parity <= 1'b0;
    end else begin
      err_parity <= 1'b0;
      if (read_return.issue) begin
        read_bad[read_return.slot] <= 1'b0;
        if (read_return.is_reg && reg_rd_hit) begin
          read_data[read_return.slot] <= reg_rdata;
        end else if (read_return.bypass_en) begin
          // A partial write that is not made leaves the bad byte in memory,
          // so a read that takes its data is bad as well
          read_data[read_return.slot] <= write_data[read_return.bypass_sel];
          read_bad[read_return.slot]  <= write_skip[read_return.bypass_sel];
        end else begin
          read_data[read_return.slot] <= a_rdata;
          if (a_perr) begin
            read_bad[read_return.slot] <= 1'b1;
            err_parity                 <= 1'b1;
          end
        end
      end
    end
  end

  // Write data, one access per cycle in cycles 1 to 4 of the next byte
  logic [1:0] merge_slot;
  logic [7:0] inserted;

  assign merge_slot = 2'(byte_cycle - 3'd1);
  assign inserted   = select_bits(in_prev, prev_acc[merge_slot].write_sel);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_data <= '0;
      write_skip <= '0;
    end else if (byte_cycle >= 3'd1 && byte_cycle <= 3'd4) begin
      write_data[merge_slot] <= (read_data[merge_slot] & ~prev_acc[merge_slot].write_en)
                                | (inserted & prev_acc[merge_slot].write_en);
      write_skip[merge_slot] <= prev_acc[merge_slot].partial && read_bad[merge_slot];
    end
  end

  // Output byte of the previous data byte. Read bits are gathered per access
  // in cycle 1 and merged in cycle 2. Each bit comes from the reading access
  // of highest rank, so a refused access or one with a parity error leaves
  // the bit to the next lower FMMU that reads it.
  logic [ACCESSES-1:0][7:0] gathered;
  logic [ACCESSES-1:0][7:0] gathered_en;
  logic [PAIRS-1:0][7:0]    gathered_above;
  logic                     gathered_or;
  logic [7:0]               merge_clear, merge_set;
  logic [7:0]               clear_bits, set_bits;

  always_comb begin
    clear_bits = '0;
    set_bits   = '0;
    for (int k = 0; k < ACCESSES; k++) begin
      logic [7:0] wins;
      wins = gathered_en[k];
      for (int j = 0; j < ACCESSES; j++) begin
        if (j < k) wins = wins & ~(gathered_en[j] & ~gathered_above[pair_index(j, k)]);
        if (j > k) wins = wins & ~(gathered_en[j] & gathered_above[pair_index(k, j)]);
      end
      clear_bits = clear_bits | gathered_en[k];
      set_bits   = set_bits | (gathered[k] & wins);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gathered       <= '0;
      gathered_en    <= '0;
      gathered_above <= '0;
      gathered_or    <= 1'b0;
      merge_clear    <= '0;
      merge_set      <= '0;
    end else begin
      if (byte_cycle == 3'd1) begin
        gathered_or    <= plan_prev.or_mode;
        gathered_above <= plan_prev.read_above;
        for (int k = 0; k < ACCESSES; k++) begin
          gathered[k]    <= select_bits(read_data[k], prev_acc[k].read_sel);
          gathered_en[k] <= (prev_acc[k].valid && prev_acc[k].rd && !read_bad[k])
                            ? prev_acc[k].read_en : 8'h00;
        end
      end
      if (byte_cycle == 3'd2) begin
        merge_clear <= gathered_or ? 8'h00 : clear_bits;
        merge_set   <= set_bits;
      end
    end
  end

  // ==========================================================================
  // Read-modify-write locks
  // ==========================================================================
  // A partial write of slot k holds its word from its read in cycle k to its
  // write in cycle 12+k. pmem needs the lock from two cycles after the read
  // up to the write issue, because its collision check holds port B in the
  // cycle after. The locks of two bytes overlap for four cycles, so up to
  // eight are wanted at once, and each slot of the two bytes has its own
  // entry. A kill can leave a lock one cycle longer than needed, which only
  // delays port B.
  logic [2:0]                 lock_target;
  logic                       lock_shifted;
  access_t [ACCESSES-1:0]     lock_older;
  logic [RMW_LOCKS-1:0]       lock_want;
  logic [RMW_LOCKS-1:0][13:0] lock_want_word;

  if (RMW_LOCKS != 2 * ACCESSES) begin : g_lock_size
    $error("epu: RMW_LOCKS must be twice PHYS_PER_LOG");
  end

  // Plans as they will stand one cycle ahead. The shift at the end of cycle
  // 6 lies between now and the target in cycle 6.
  always_comb begin
    lock_target  = byte_cycle + 3'd1;
    lock_shifted = byte_cycle == 3'd6;
    lock_older   = lock_shifted ? plan_cur.acc : plan_prev.acc;

    for (int k = 0; k < ACCESSES; k++) begin
      lock_want[k]      = lock_older[k].valid && lock_older[k].partial
                          && (lock_shifted || lock_target <= 3'(k + 4));
      lock_want_word[k] = lock_older[k].addr[15:2];
      lock_want[k + ACCESSES]      = cur_acc[k].valid && cur_acc[k].partial
                                     && !lock_shifted && lock_target >= 3'(k);
      lock_want_word[k + ACCESSES] = cur_acc[k].addr[15:2];
    end

    // Slot 3 of the oldest byte writes in cycle 7
    if (lock_shifted) begin
      lock_want[ACCESSES]      = plan_prev.acc[ACCESSES-1].valid && plan_prev.acc[ACCESSES-1].partial;
      lock_want_word[ACCESSES] = plan_prev.acc[ACCESSES-1].addr[15:2];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rmw_lock_valid <= '0;
      rmw_lock_word  <= '0;
    end else begin
      rmw_lock_valid <= lock_want;
      rmw_lock_word  <= lock_want_word;
    end
  end

  // ==========================================================================
  // Working counter flags
  // ==========================================================================
  logic [1:0] wkc_increment;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wkc_read  <= 1'b0;
      wkc_write <= 1'b0;
      wkc_perr  <= 1'b0;
    end else begin
      if (dg_start) begin
        wkc_read  <= 1'b0;
        wkc_write <= 1'b0;
        wkc_perr  <= 1'b0;
      end
      if (check_phase[11]) begin
        for (int k = 0; k < ACCESSES; k++) begin
          if (built_acc[k].valid && built_acc[k].rd) wkc_read  <= 1'b1;
          if (built_acc[k].valid && built_acc[k].wr) wkc_write <= 1'b1;
        end
      end
      if (err_parity) wkc_perr <= 1'b1;
    end
  end

  // Error pulses, one per cycle, so that coinciding errors are all counted
  logic [2:0] err_queue;
  logic       err_parity_first;
  assign err_parity_first = err_parity && !wkc_perr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      err_queue <= '0;
    end else begin
      err_queue <= err_queue + {2'b00, err_input} + {2'b00, err_overflow} + {2'b00, err_parity_first}
                   - {2'b00, err_queue != 3'd0};
    end
  end

  always_comb begin
    wkc_increment = '0;
    if (!wkc_perr) begin
      wkc_increment = {1'b0, wkc_read};
      if (wkc_write) wkc_increment = wkc_increment + (dg_weight2 ? 2'd2 : 2'd1);
    end
  end

  // ==========================================================================
  // Circulating-frame quiet time
  // ==========================================================================
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      quiet_us  <= '0;
      quiet_div <= '0;
    end else if (quiet_start) begin
      // 98 because the first microsecond starts one cycle before the load
      quiet_us  <= quiet_time;
      quiet_div <= 7'd98;
    end else if (port0_open) begin
      quiet_us  <= '0;
    end else if (quiet_us != 16'd0) begin
      if (quiet_div == 7'd0) begin
        quiet_div <= 7'd99;
        quiet_us  <= quiet_us - 16'd1;
      end else begin
        quiet_div <= quiet_div - 7'd1;
      end
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================
  logic [31:0] crc_out;
  logic        crc_out_en;
  logic        crc_out_first;
  logic        cut_sent;
  logic        carry;
  logic [3:0]  out_data;
  logic        out_carry;
  logic [31:0] fcs_word;

  assign fcs_word = ~crc_out;

  // Output value of every kind but data and the two counters, and the decode
  // of the kind, taken from pipe[10] one cycle ahead. The carry of the
  // previous nibble is in by then because nibbles are four cycles apart.
  logic       pre_merge;
  logic       pre_high;
  logic       pre_add;
  logic [3:0] pre_addend;
  logic [3:0] pre_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pre_merge  <= 1'b0;
      pre_high   <= 1'b0;
      pre_add    <= 1'b0;
      pre_addend <= '0;
      pre_data   <= '0;
    end else begin
      pre_merge  <= pipe[10].kind == K_DATA;
      pre_high   <= pipe[10].idx[0];
      pre_add    <= pipe[10].kind == K_ADP || pipe[10].kind == K_WKC;
      pre_addend <= {3'd0, carry};
      if (pipe[10].idx == 3'd0) begin
        if (pipe[10].kind == K_ADP) pre_addend <= 4'd1;
        if (pipe[10].kind == K_WKC) pre_addend <= {2'd0, wkc_increment};
      end

      pre_data <= pipe[10].data;
      unique case (pipe[10].kind)
        K_IRQ:  pre_data <= pipe[10].data | irq_snap[4*pipe[10].idx[1:0] +: 4];
        K_CIRC: pre_data <= pipe[10].data | 4'b0100;
        K_FCS:  pre_data <= (pipe[10].fcs_last && pipe[10].fcs_bad) ? ~fcs_word[4*pipe[10].idx +: 4]
                                                                    : fcs_word[4*pipe[10].idx +: 4];
        default: ;
      endcase
    end
  end

  always_comb begin
    logic [4:0] sum;
    sum       = {1'b0, pipe[11].data} + {1'b0, pre_addend};
    out_data  = pre_data;
    out_carry = 1'b0;
    if (pre_merge) begin
      if (pre_high) out_data = (pipe[11].data & ~merge_clear[7:4]) | merge_set[7:4];
      else          out_data = (pipe[11].data & ~merge_clear[3:0]) | merge_set[3:0];
    end
    if (pre_add) begin
      out_data  = sum[3:0];
      out_carry = sum[4];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out            <= NIBBLE_IDLE;
      crc_out        <= CRC32_INIT;
      crc_out_en     <= 1'b0;
      crc_out_first  <= 1'b0;
      cut_sent       <= 1'b0;
      carry          <= 1'b0;
      frame_end_good <= 1'b0;
      frame_end_bad  <= 1'b0;
      ev_epu_err     <= 1'b0;
    end else begin
      out.stb  <= pipe[11].stb;
      out.dv   <= pipe[11].stb && pipe[11].dv && !pipe[11].discard;
      out.data <= pipe[11].stb ? out_data : 4'h0;
      out.cut  <= pipe[11].stb && pipe[11].cut && !pipe[11].discard && !cut_sent;

      if (pipe[11].stb && pipe[11].dv && pipe[11].cut) cut_sent <= 1'b1;
      if (pipe[11].stb && !pipe[11].dv)            cut_sent <= 1'b0;
      if (pipe[11].stb)                        carry    <= out_carry;

      // Output CRC, one cycle behind the output register
      crc_out_en    <= pipe[11].stb && pipe[11].dv && pipe[11].crc_en;
      crc_out_first <= pipe[11].stb && pipe[11].dv && pipe[11].crc_first;
      if (crc_out_en) crc_out <= crc32_nibble(crc_out_first ? CRC32_INIT : crc_out, out.data);

      frame_end_good <= pipe[11].stb && !pipe[11].dv && pipe[11].end_good;
      frame_end_bad  <= pipe[11].stb && !pipe[11].dv && pipe[11].end_bad;
      ev_epu_err     <= err_queue != 3'd0;
    end
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================
`ifndef SYNTHESIS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
    end else begin
      assert (!map_step || byte_cycle == 3'd1)
        else $error("epu: FMMU response out of step with the byte grid");
      assert (!map_step || !decoding || map_index == map_count)
        else $error("epu: FMMU response index %0d, %0d counted", map_index, map_count);
      assert ($onehot0(chk_on))
        else $error("epu: two SyncManager check slots at once");
      assert (!check_phase[11] || byte_cycle == 3'd5)
        else $error("epu: plan written after cycle 5, too late for the shift in cycle 6");
      assert (!read_meta[PORTA_LATENCY].issue || a_rvalid)
        else $error("epu: port A read data missing");
      assert (kill == (marker_in || (nibble_in && tag.cut && decoding)))
        else $error("epu: short form of kill differs from the parser cut");
      assert (dg_start_copy == {DG_COPIES{dg_start}})
        else $error("epu: dg_start copies differ from dg_start");
    end
  end
`endif

endmodule
