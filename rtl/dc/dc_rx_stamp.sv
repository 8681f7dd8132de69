// ============================================================================
// dc_rx_stamp.sv
// Frame start time and receive-time latch detection
// ============================================================================

module dc_rx_stamp
  import floe_esc_pkg::*;
#(
  parameter int TIME_WIDTH = 32,
  parameter bit USE_SOF    = 1'b1
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  nibble_t               stream,
  input  logic                  sof,
  input  logic                  sof_early,    // with sof: RX edge in the earlier half cycle
  input  logic                  frame_bad,
  input  logic [15:0]           station_addr,
  input  logic [TIME_WIDTH-1:0] time_now,

  output logic [TIME_WIDTH-1:0] start_time,   // held from the first strobe to the next frame
  output logic                  done,         // pulse, frame-end marker seen
  output logic                  keep,         // with done: latch frame, ended good
  output logic [2:0]            rounding      // with done: slot rounding and half cycle, 0 if not measured
);

  // --------------------------------------------------------------------------
  // Slot rounding
  // --------------------------------------------------------------------------
  // The elastic buffer puts the first strobe RX_START - 1 to RX_START + 2
  // cycles after rx_sof, RX_START - 1 when the frame meets the slot grid
  // without rounding.
  localparam logic [3:0] SOF_TO_STROBE = 4'(RX_START - 1);

  logic       in_frame;
  logic       sof_seen;
  logic [3:0] since_sof;
  logic       round_ok;
  logic [1:0] round_cycles;
  logic       sof_early_held;
  logic       round_early;
  logic       bad_seen;

  wire first_nibble = stream.stb && stream.dv && !in_frame;
  wire frame_end    = stream.stb && !stream.dv && in_frame;
  wire [3:0] round_raw = since_sof - SOF_TO_STROBE;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sof_seen       <= 1'b0;
      since_sof      <= '0;
      round_ok       <= 1'b0;
      round_cycles   <= '0;
      sof_early_held <= 1'b0;
      round_early    <= 1'b0;
      bad_seen       <= 1'b0;
    end else begin
      if (sof) begin
        sof_seen       <= 1'b1;
        since_sof      <= 4'd1;
        sof_early_held <= sof_early;
      end else if (since_sof != 4'hF && sof_seen) begin
        since_sof <= since_sof + 1'b1;
      end

      if (first_nibble) begin
        round_ok     <= !USE_SOF || (sof_seen && since_sof >= SOF_TO_STROBE && round_raw < 4'd4);
        round_cycles <= USE_SOF ? round_raw[1:0] : 2'd0;
        round_early  <= USE_SOF && sof_seen && sof_early_held;
        sof_seen     <= sof;
      end

      // Errors count from rx_sof to the frame-end marker
      if (sof)            bad_seen <= frame_bad;
      else if (frame_bad) bad_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Byte assembly
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    W_PREAMBLE,
    W_ETHERNET,
    W_HEADER,
    W_SKIP,
    W_DONE
  } walk_e;

  walk_e       walk;
  logic        high_nibble;
  logic [3:0]  low_data;
  logic [4:0]  eth_pos;       // byte index up to the EtherCAT header
  logic        vlan;
  logic [3:0]  field;         // byte of the datagram header
  logic [11:0] skip_left;     // data and WKC bytes still to pass
  logic [7:0]  command;
  logic [15:0] adp;
  logic [7:0]  ado_low;
  logic [7:0]  eth_prev;
  logic [7:0]  len_low;
  logic        target;
  logic        more;
  logic        marked;
  logic        cut_seen;

  wire       byte_strobe = stream.stb && stream.dv && in_frame && high_nibble;
  wire [7:0] byte_value  = {stream.data, low_data};

  // --------------------------------------------------------------------------
  // Header walk
  // --------------------------------------------------------------------------
  wire [4:0]  type_pos     = vlan ? 5'd17 : 5'd13;
  wire [10:0] dg_length = {byte_value[2:0], len_low};
  wire        latch_cmd = command == CMD_BWR || (command == CMD_FPWR && adp == station_addr);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_frame    <= 1'b0;
      walk        <= W_PREAMBLE;
      high_nibble <= 1'b0;
      low_data    <= '0;
      eth_pos     <= '0;
      vlan        <= 1'b0;
      field       <= '0;
      skip_left   <= '0;
      command     <= '0;
      adp         <= '0;
      ado_low     <= '0;
      eth_prev    <= '0;
      len_low     <= '0;
      target      <= 1'b0;
      more        <= 1'b0;
      marked      <= 1'b0;
      cut_seen    <= 1'b0;
      start_time  <= '0;
      done        <= 1'b0;
      keep        <= 1'b0;
      rounding    <= '0;
    end else begin
      done <= 1'b0;
      keep <= 1'b0;

      // Frame start
      if (first_nibble) begin
        in_frame    <= 1'b1;
        start_time  <= time_now;
        walk        <= walk_e'(stream.data == 4'hD ? W_ETHERNET : W_PREAMBLE);
        high_nibble <= 1'b0;
        eth_pos     <= '0;
        vlan        <= 1'b0;
        marked      <= 1'b0;
        cut_seen    <= stream.cut;
      end

      // Frame end
      if (frame_end) begin
        in_frame <= 1'b0;
        done     <= 1'b1;
        keep     <= marked && round_ok && !cut_seen && !bad_seen && !frame_bad;
        rounding <= round_ok ? {round_cycles, round_early} : 3'd0;
        walk     <= W_PREAMBLE;
      end

      // Nibbles of the frame
      if (stream.stb && stream.dv && in_frame) begin
        if (stream.cut) cut_seen <= 1'b1;

        if (walk == W_PREAMBLE) begin
          if (stream.data == 4'hD) begin
            walk        <= W_ETHERNET;
            high_nibble <= 1'b0;
          end
        end else begin
          high_nibble <= !high_nibble;
          low_data    <= stream.data;
        end
      end

      // Bytes of the frame
      if (byte_strobe) begin
        eth_prev <= byte_value;

        unique case (walk)
          W_ETHERNET: begin
            eth_pos <= eth_pos + 1'b1;
            if (eth_pos == type_pos) begin
              if ({eth_prev, byte_value} == ETHERTYPE_VLAN && !vlan) vlan <= 1'b1;
              else if ({eth_prev, byte_value} != ETHERTYPE_ECAT)     walk <= W_DONE;
            end
            if (eth_pos == type_pos + 5'd2) begin
              if (byte_value[7:4] == 4'd1) begin
                walk  <= W_HEADER;
                field <= '0;
              end else begin
                walk <= W_DONE;
              end
            end
          end

          W_HEADER: begin
            field <= field + 1'b1;
            unique case (field)
              4'd0: command     <= byte_value;
              4'd2: adp[7:0]    <= byte_value;
              4'd3: adp[15:8]   <= byte_value;
              4'd4: ado_low     <= byte_value;
              4'd5: target      <= latch_cmd && {byte_value, ado_low} == REG_DC_BASE;
              4'd6: len_low     <= byte_value;
              4'd7: begin
                skip_left <= {1'b0, dg_length} + 12'd2;
                more      <= byte_value[7];
                if (target && dg_length != '0) marked <= 1'b1;
              end
              4'd9: walk <= W_SKIP;
              default: ;
            endcase
          end

          W_SKIP: begin
            skip_left <= skip_left - 1'b1;
            if (skip_left == 12'd1) begin
              walk  <= walk_e'(more ? W_HEADER : W_DONE);
              field <= '0;
            end
          end

          default: ;
        endcase
      end
    end
  end

endmodule
