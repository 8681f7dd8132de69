// ============================================================================
// pmem.sv
// 64 KB process memory, 32 blocks with byte parity
// ============================================================================

module pmem
  import floe_esc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Port A, frame side
  input  logic        a_req,
  input  logic        a_we,
  input  logic [15:0] a_addr,
  input  logic [7:0]  a_wdata,
  output logic        a_rvalid,
  output logic [7:0]  a_rdata,
  output logic        a_perr,

  // Port B, 32-bit
  input  logic        b_req,
  input  logic        b_we,
  input  logic [13:0] b_word,
  input  logic [3:0]  b_be,
  input  logic [31:0] b_wdata,
  output logic        b_gnt,
  output logic        b_rvalid,
  output logic [31:0] b_rdata,
  output logic [3:0]  b_perr,

  // Partial writes in flight on port A
  input  logic [RMW_LOCKS-1:0]        rmw_lock_valid,
  input  logic [RMW_LOCKS-1:0][13:0]  rmw_lock_word
);

  // ==========================================================================
  // Port A request stages
  // ==========================================================================

  logic        a1_valid;
  logic        a1_write;
  logic [15:0] a1_addr;
  logic [7:0]  a1_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) a1_valid <= 1'b0;
    else             a1_valid <= a_req;
  end

  always_ff @(posedge clk_core) begin
    a1_write <= a_we;
    a1_addr  <= a_addr;
    a1_wdata <= a_wdata;
  end

  // Second stage, one copy per bank. Each copy loads only on its own bank, so
  // the copies stay separate registers that can be placed beside their blocks.
  logic [PMEM_BANKS-1:0][PMEM_LANES-1:0] a2_lane_enable;
  logic [PMEM_BANKS-1:0]                 a2_write;
  logic [PMEM_BANKS-1:0][10:0]           a2_word;
  logic [PMEM_BANKS-1:0][8:0]            a2_wdata;

  for (genvar bank = 0; bank < PMEM_BANKS; bank++) begin : g_a2
    logic hit;
    assign hit = a1_valid && (a1_addr[15:13] == bank);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) a2_lane_enable[bank] <= '0;
      else             a2_lane_enable[bank] <= hit ? 4'(1 << a1_addr[1:0]) : 4'b0000;
    end

    always_ff @(posedge clk_core) begin
      if (hit) begin
        a2_write[bank] <= a1_write;
        a2_word[bank]  <= a1_addr[12:2];
        a2_wdata[bank] <= {^a1_wdata, a1_wdata};
      end
    end
  end

  // ==========================================================================
  // Port B grant and request stage
  // ==========================================================================

  // A port B access granted in cycle n reaches its blocks together with the
  // port A access issued in cycle n-1. Both the collision with that access
  // and the match against the lock entries are compared one cycle ahead and
  // registered, so the grant is two LUTs behind flip-flops. The compares
  // hold for the grant cycle only while the request is the same one as in
  // the cycle before, so a request is never granted in its first cycle. A
  // lock entry counts from the cycle after it is valid up to the cycle
  // after it drops, so a partial write whose read is issued in cycle r and
  // whose write in cycle w is safe when its rmw_lock_word is valid from
  // cycle r+1 up to cycle w-1.
  logic [3:0]  b_lanes;
  logic        b_held;
  logic        b_collision_q;
  logic        b_locked_q;
  logic        b_locked;

  assign b_lanes = b_we ? b_be : 4'b1111;

  always_comb begin
    b_locked = 1'b0;
    for (int entry = 0; entry < RMW_LOCKS; entry++) begin
      if (rmw_lock_valid[entry] && rmw_lock_word[entry] == b_word) b_locked = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b_held        <= 1'b0;
      b_collision_q <= 1'b0;
      b_locked_q    <= 1'b0;
    end else begin
      b_held        <= b_req && !b_gnt;
      b_collision_q <= a_req && (a_addr[15:2] == b_word) && b_lanes[a_addr[1:0]] && (a_we || b_we);
      b_locked_q    <= b_locked;
    end
  end

  assign b_gnt = b_req && b_held && !b_collision_q && !b_locked_q;

  // The request stage loads on every request of its bank, granted or not,
  // so the grant drives only the lane enables. A block ignores its word and
  // data while its lane enable is low.
  logic [PMEM_BANKS-1:0][PMEM_LANES-1:0]      b1_lane_enable;
  logic [PMEM_BANKS-1:0]                      b1_write;
  logic [PMEM_BANKS-1:0][10:0]                b1_word;
  logic [PMEM_BANKS-1:0][PMEM_LANES-1:0][8:0] b1_wdata;

  for (genvar bank = 0; bank < PMEM_BANKS; bank++) begin : g_b1
    logic selected;
    assign selected = b_word[13:11] == bank;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) b1_lane_enable[bank] <= '0;
      else             b1_lane_enable[bank] <= (b_gnt && selected) ? b_lanes : 4'b0000;
    end

    always_ff @(posedge clk_core) begin
      if (b_req && selected) begin
        b1_write[bank] <= b_we;
        b1_word[bank]  <= b_word[10:0];
        for (int lane = 0; lane < PMEM_LANES; lane++) begin
          b1_wdata[bank][lane] <= {^b_wdata[8*lane +: 8], b_wdata[8*lane +: 8]};
        end
      end
    end
  end

  // ==========================================================================
  // Blocks
  // ==========================================================================

  // Every block output is registered beside its block with no logic in
  // between, because the unregistered DP16KD output leaves too little of the
  // cycle for a mux. A register that did not read in the previous cycle
  // loads zero, so the muxes that follow are plain ORs.
  logic [8:0]                 a_block_out [PMEM_BANKS][PMEM_LANES];
  logic [PMEM_LANES-1:0][8:0] b_block_out [PMEM_BANKS];

  for (genvar bank = 0; bank < PMEM_BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < PMEM_LANES; lane++) begin : g_lane
      logic [8:0] a_stored;
      logic [8:0] b_stored;
      logic       a_read;
      logic       b_read;

      pmem_block u_block (
        .clk      (clk_core),
        .a_enable (a2_lane_enable[bank][lane]),
        .a_write  (a2_write[bank]),
        .a_word   (a2_word[bank]),
        .a_wdata  (a2_wdata[bank]),
        .a_rdata  (a_stored),
        .b_enable (b1_lane_enable[bank][lane]),
        .b_write  (b1_write[bank]),
        .b_word   (b1_word[bank]),
        .b_wdata  (b1_wdata[bank][lane]),
        .b_rdata  (b_stored)
      );

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          a_read <= 1'b0;
          b_read <= 1'b0;
        end else begin
          a_read <= a2_lane_enable[bank][lane] && !a2_write[bank];
          b_read <= b1_lane_enable[bank][lane] && !b1_write[bank];
        end
      end

      always_ff @(posedge clk_core) begin
        a_block_out[bank][lane] <= a_read ? a_stored : 9'd0;
        b_block_out[bank][lane] <= b_read ? b_stored : 9'd0;
      end
    end
  end

  // ==========================================================================
  // Port A read return
  // ==========================================================================

  // Request, two stages, block, block register, bank and lane OR with the
  // parity check
  logic       a2_read;
  logic       a3_read;
  logic       a4_read;
  logic [8:0] a_result;

  always_comb begin
    a_result = '0;
    for (int bank = 0; bank < PMEM_BANKS; bank++) begin
      for (int lane = 0; lane < PMEM_LANES; lane++) begin
        a_result |= a_block_out[bank][lane];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      a2_read  <= 1'b0;
      a3_read  <= 1'b0;
      a4_read  <= 1'b0;
      a_rvalid <= 1'b0;
      a_perr   <= 1'b0;
    end else begin
      a2_read  <= a1_valid && !a1_write;
      a3_read  <= a2_read;
      a4_read  <= a3_read;
      a_rvalid <= a4_read;
      a_perr   <= ^a_result;
    end
  end

  always_ff @(posedge clk_core) begin
    a_rdata <= a_result[7:0];
  end

  // ==========================================================================
  // Port B read return
  // ==========================================================================

  // b_rvalid follows the b_gnt of a read by four cycles: request stage,
  // block, block register and bank OR.
  logic       b1_read;
  logic       b2_read;
  logic       b3_read;
  logic [PMEM_LANES-1:0][8:0] b_result;

  always_comb begin
    b_result = '0;
    for (int bank = 0; bank < PMEM_BANKS; bank++) begin
      b_result |= b_block_out[bank];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b1_read  <= 1'b0;
      b2_read  <= 1'b0;
      b3_read  <= 1'b0;
      b_rvalid <= 1'b0;
    end else begin
      b1_read  <= b_gnt && !b_we;
      b2_read  <= b1_read;
      b3_read  <= b2_read;
      b_rvalid <= b3_read;
    end
  end

  for (genvar lane = 0; lane < PMEM_LANES; lane++) begin : g_b_out
    logic [8:0] lane_result;
    assign lane_result = b_result[lane];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) b_perr[lane] <= 1'b0;
      else             b_perr[lane] <= ^lane_result;
    end

    always_ff @(posedge clk_core) begin
      b_rdata[8*lane +: 8] <= lane_result[7:0];
    end
  end

`ifdef SIMULATION
  // ==========================================================================
  // Parity test hook
  // ==========================================================================

  // Inverts one stored bit (8 is the parity bit) of the byte at byte_address
  task automatic flip_bit(input logic [15:0] byte_address, input logic [3:0] bit_index);
    case ({byte_address[15:13], byte_address[1:0]})
      5'd0 : g_bank[0].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd1 : g_bank[0].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd2 : g_bank[0].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd3 : g_bank[0].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd4 : g_bank[1].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd5 : g_bank[1].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd6 : g_bank[1].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd7 : g_bank[1].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd8 : g_bank[2].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd9 : g_bank[2].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd10: g_bank[2].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd11: g_bank[2].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd12: g_bank[3].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd13: g_bank[3].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd14: g_bank[3].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd15: g_bank[3].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd16: g_bank[4].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd17: g_bank[4].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd18: g_bank[4].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd19: g_bank[4].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd20: g_bank[5].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd21: g_bank[5].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd22: g_bank[5].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd23: g_bank[5].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd24: g_bank[6].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd25: g_bank[6].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd26: g_bank[6].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd27: g_bank[6].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd28: g_bank[7].g_lane[0].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd29: g_bank[7].g_lane[1].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd30: g_bank[7].g_lane[2].u_block.flip_bit(byte_address[12:2], bit_index);
      5'd31: g_bank[7].g_lane[3].u_block.flip_bit(byte_address[12:2], bit_index);
      default: ;
    endcase
  endtask
`endif

endmodule
