// ============================================================================
// pmem_block.sv
// 2048 x 9 true dual-port block, one DP16KD
// ============================================================================

module pmem_block (
  input  logic        clk,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic [10:0] a_word,
  input  logic [8:0]  a_wdata,
  output logic [8:0]  a_rdata,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [10:0] b_word,
  input  logic [8:0]  b_wdata,
  output logic [8:0]  b_rdata
);

  // Cross-port collisions are undefined in a DP16KD, and port B never lets
  // one happen, so the memory is marked free of read-write checks.
  (* no_rw_check *)
  logic [8:0] memory [2048];

  // Configuration leaves the block cleared
  initial begin
    for (int word = 0; word < 2048; word++) memory[word] = '0;
  end

  // Port A
  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) memory[a_word] <= a_wdata;
      else         a_rdata        <= memory[a_word];
    end
  end

  // Port B
  always_ff @(posedge clk) begin
    if (b_enable) begin
      if (b_write) memory[b_word] <= b_wdata;
      else         b_rdata        <= memory[b_word];
    end
  end

`ifdef SIMULATION
  // Stored bit flip for parity tests
  task automatic flip_bit(input logic [10:0] word, input logic [3:0] bit_index);
    memory[word][bit_index] = ~memory[word][bit_index];
  endtask
`endif

endmodule
