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
  input  logic [3:0]        rmw_lock_valid,
  input  logic [3:0][13:0]  rmw_lock_word
);

endmodule
