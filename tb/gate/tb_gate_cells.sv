// ============================================================================
// tb_gate_cells.sv
// Cell models against the RTL of a small fixture
// ============================================================================

`timescale 1ps / 1ps

module tb_gate_cells;

  localparam integer CYCLES = 4096;

  reg clk = 1'b0;
  always #5000 clk = !clk;

  reg         a_enable, a_write, b_enable, b_write, w_enable;
  reg  [10:0] a_address, b_address;
  reg  [8:0]  a_wdata, b_wdata;
  reg  [1:0]  w_write;
  reg  [9:0]  w_address;
  reg  [17:0] w_wdata, m_a, m_b, m_c;
  reg         d_enable, d_write;
  reg  [14:0] d_address, f_address;
  reg  [1:0]  d_wdata;
  reg  [3:0]  q_write;
  reg  [8:0]  q_waddress, q_raddress;
  reg  [35:0] q_wdata;

  wire [8:0]  a_rdata [2], b_rdata [2];
  wire [17:0] w_rdata [2];
  wire [35:0] m_signed [2], m_unsigned [2];
  wire [1:0]  d_rdata [2], f_rdata [2];
  wire [35:0] q_rdata [2];

  gate_cells_fixture rtl (
    .clk (clk), .a_enable (a_enable), .a_write (a_write), .a_address (a_address), .a_wdata (a_wdata),
    .a_rdata (a_rdata[0]), .b_enable (b_enable), .b_write (b_write), .b_address (b_address),
    .b_wdata (b_wdata), .b_rdata (b_rdata[0]), .w_enable (w_enable), .w_write (w_write),
    .w_address (w_address), .w_wdata (w_wdata), .w_rdata (w_rdata[0]), .m_a (m_a), .m_b (m_b),
    .m_c (m_c), .m_signed (m_signed[0]), .m_unsigned (m_unsigned[0]), .d_enable (d_enable),
    .d_write (d_write), .d_address (d_address), .d_wdata (d_wdata), .d_rdata (d_rdata[0]),
    .f_address (f_address), .f_rdata (f_rdata[0]), .q_write (q_write), .q_waddress (q_waddress),
    .q_wdata (q_wdata), .q_raddress (q_raddress), .q_rdata (q_rdata[0])
  );

  gate_cells_netlist netlist (
    .clk (clk), .a_enable (a_enable), .a_write (a_write), .a_address (a_address), .a_wdata (a_wdata),
    .a_rdata (a_rdata[1]), .b_enable (b_enable), .b_write (b_write), .b_address (b_address),
    .b_wdata (b_wdata), .b_rdata (b_rdata[1]), .w_enable (w_enable), .w_write (w_write),
    .w_address (w_address), .w_wdata (w_wdata), .w_rdata (w_rdata[1]), .m_a (m_a), .m_b (m_b),
    .m_c (m_c), .m_signed (m_signed[1]), .m_unsigned (m_unsigned[1]), .d_enable (d_enable),
    .d_write (d_write), .d_address (d_address), .d_wdata (d_wdata), .d_rdata (d_rdata[1]),
    .f_address (f_address), .f_rdata (f_rdata[1]), .q_write (q_write), .q_waddress (q_waddress),
    .q_wdata (q_wdata), .q_raddress (q_raddress), .q_rdata (q_rdata[1])
  );

  // Both ports never touch one byte in the same cycle, as in pmem
  task randomize_inputs();
    begin
      a_enable  = $random;
      a_write   = $random;
      a_address = $random;
      a_wdata   = $random;
      b_enable  = $random;
      b_write   = $random;
      b_address = $random;
      b_wdata   = $random;
      if (b_address == a_address) b_address = a_address + 1;
      w_enable  = $random;
      w_write   = $random;
      w_address = $random;
      w_wdata   = $random;
      m_a       = $random;
      m_b       = $random;
      m_c       = $random;
      d_enable  = $random;
      d_write   = $random;
      d_address = $random;
      d_wdata   = $random;
      f_address = $random;
      q_write    = $random;
      q_waddress = $random;
      q_wdata    = {$random, $random};
      q_raddress = $random;
      if (q_raddress == q_waddress) q_raddress = q_waddress + 1;
      if (f_address == d_address) f_address = d_address + 1;
    end
  endtask

  // An RTL output register that was never loaded is unknown, while the
  // block RAM output starts at zero, so unknown RTL bits are not compared.
  function differ(input [165:0] reference, input [165:0] netlist);
    integer i;
    begin
      differ = 1'b0;
      for (i = 0; i < 166; i = i + 1)
        if (reference[i] !== 1'bx && reference[i] !== netlist[i]) differ = 1'b1;
    end
  endfunction

  integer errors = 0;
  integer cycle;
  integer started;

  initial begin
    randomize_inputs();
    a_enable = 1'b0; b_enable = 1'b0; w_enable = 1'b0;
    started = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (started && differ({a_rdata[0], b_rdata[0], w_rdata[0], m_signed[0], m_unsigned[0], d_rdata[0],
                             f_rdata[0], q_rdata[0]},
                            {a_rdata[1], b_rdata[1], w_rdata[1], m_signed[1], m_unsigned[1], d_rdata[1],
                             f_rdata[1], q_rdata[1]})) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("FAIL cycle %0d: RTL %h %h %h %h %h, netlist %h %h %h %h %h", cycle,
                   a_rdata[0], b_rdata[0], w_rdata[0], m_signed[0], m_unsigned[0],
                   a_rdata[1], b_rdata[1], w_rdata[1], m_signed[1], m_unsigned[1]);
      end
      started = 1;
      randomize_inputs();
      // The first 2048 cycles read the initial contents in order, so
      // every block is compared before any write.
      if (cycle < 2048) begin
        a_enable = 1'b1; a_write = 1'b0; a_address = cycle;
        b_enable = 1'b0;
        w_enable = 1'b1; w_write = 2'b00; w_address = cycle;
        q_write  = 4'h0; q_raddress = cycle;
        d_enable = 1'b1; d_write = 1'b0; d_address = cycle; f_address = cycle + 16384;
      end
    end
    if (errors == 0) $display("PASS %0d cycles, RTL and netlist outputs equal", CYCLES);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "cell models differ from the RTL");
    $finish;
  end

endmodule
