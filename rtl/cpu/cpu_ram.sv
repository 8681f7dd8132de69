// ============================================================================
// cpu_ram.sv
// 128 KB CPU RAM, fetch port and data port
// ============================================================================

module cpu_ram #(
  parameter FW_HEX = ""
) (
  input  logic        clk_cpu,

  // Fetch port
  input  logic        fetch_enable,
  input  logic [16:2] fetch_word,
  output logic [31:0] fetch_data,

  // Data port
  input  logic        data_enable,
  input  logic [3:0]  data_write,
  input  logic [16:2] data_word,
  input  logic [31:0] data_wdata,
  output logic [31:0] data_rdata
);

  // The fetch port only reads and the data port never reads and writes the
  // same word in one cycle from both sides, so no read-write check is needed.
  (* no_rw_check *)
  logic [31:0] memory [32768];

  // --------------------------------------------------------------------------
  // Image
  // --------------------------------------------------------------------------
  initial begin
`ifndef SYNTHESIS
    string path;
    if ($value$plusargs("firmware=%s", path)) $readmemh(path, memory);
    else if (FW_HEX != "")                     $readmemh(FW_HEX, memory);
`else
    if (FW_HEX != "") $readmemh(FW_HEX, memory);
`endif
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_cpu) begin
    if (fetch_enable) fetch_data <= memory[fetch_word];
  end

  always_ff @(posedge clk_cpu) begin
    if (data_enable) begin
      for (int lane = 0; lane < 4; lane++)
        if (data_write[lane]) memory[data_word][8*lane +: 8] <= data_wdata[8*lane +: 8];
      data_rdata <= memory[data_word];
    end
  end

endmodule
