// ============================================================================
// ecp5_gate_cells.v
// DP16KD and MULT18X18D models for the gate-level run
// ============================================================================

// Yosys installs only black boxes for these two cells. The models cover the
// configurations that synth_ecp5 writes: DP16KD at widths 1, 9, 18 and 36,
// with or without the output register and in either reset mode, and
// MULT18X18D without registers. Any other configuration stops the run rather than
// simulate something unknown.
// cells_sim.v declares an empty DP16KD, so the netlist names the block RAM
// dp16kd_model for simulation.

`timescale 1ps / 1ps

// ----------------------------------------------------------------------------
// Block RAM
// ----------------------------------------------------------------------------
module dp16kd_model (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter WID                 = 0;

  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  // Each INITVAL holds 16 rows of 18 bits, every row in a 20-bit field.
  // The rows are copied one INITVAL at a time, because indexing one
  // 20480-bit vector bit by bit takes Icarus minutes per block.
  function [319:0] initval(input integer index);
    case (index)
       0: initval = INITVAL_00;
       1: initval = INITVAL_01;
       2: initval = INITVAL_02;
       3: initval = INITVAL_03;
       4: initval = INITVAL_04;
       5: initval = INITVAL_05;
       6: initval = INITVAL_06;
       7: initval = INITVAL_07;
       8: initval = INITVAL_08;
       9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 0;
    endcase
  endfunction

  // The array holds 1024 rows of 18 bits, bit b of row r at r * 18 + b
  reg         bits [0:18431];
  reg [319:0] slice;
  integer     v, r, b;

  initial begin
    for (v = 0; v < 64; v = v + 1) begin
      slice = initval(v);
      for (r = 0; r < 16; r = r + 1)
        for (b = 0; b < 18; b = b + 1) bits[(v * 16 + r) * 18 + b] = slice[r * 20 + b];
    end
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B)) begin
      $display("FAIL dp16kd_model %m: width %0d/%0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish(1);
    end
  end

  function width_known(input integer width);
    width_known = width == 1 || width == 9 || width == 18 || width == 36;
  endfunction

  // First array bit of a word. A width-1 word skips the ninth bit of each
  // half row, a width-9 word is half a row, and a width-36 word two rows.
  function integer base(input integer width, input [13:0] address);
    case (width)
      1:       base = address[13:4] * 18 + address[3:0] + (address[3] ? 1 : 0);
      9:       base = address[13:4] * 18 + (address[3] ? 9 : 0);
      18:      base = address[13:4] * 18;
      default: base = address[13:5] * 36;
    endcase
  endfunction

  // Width 18 and 36 words take their byte enables from the low address bits
  function lane_on(input integer width, input [13:0] address, input integer lane);
    lane_on = width < 18 || address[lane];
  endfunction

  wire [35:0] dia = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                     DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                     ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                     ADB3, ADB2, ADB1, ADB0};

  // Chip select against the decode string "0bXYZ"
  function selected(input [8*5-1:0] decode, input [2:0] cs);
    selected = cs == {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  wire clock_a  = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire clock_b  = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire enable_a = CEA && selected(CSDECODE_A, {CSA2, CSA1, CSA0});
  wire enable_b = CEB && selected(CSDECODE_B, {CSB2, CSB1, CSB0});

  reg [35:0] latch_a = 0, latch_b = 0, out_a = 0, out_b = 0;
  reg [35:0] old_a, new_a, old_b, new_b;
  integer    i, j, start_a, start_b;

  // Writes are nonblocking, so a read on the other port in the same edge
  // sees the old contents, as the RTL does. In width 36 port A writes and
  // port B reads, with DOB carrying the upper half of the word.
  always @(posedge clock_a) begin
    if (enable_a && !RSTA) begin
      start_a = base(DATA_WIDTH_A, ada);
      for (i = 0; i < DATA_WIDTH_A; i = i + 1) begin
        old_a[i] = bits[start_a + i];
        new_a[i] = lane_on(DATA_WIDTH_A, ada, i / 9) ? dia[i] : old_a[i];
        if (WEA) bits[start_a + i] <= new_a[i];
      end
      if (DATA_WIDTH_A != 36) begin
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= old_a;
        else if (WRITEMODE_A == "WRITETHROUGH")       latch_a <= new_a;
      end
    end else if (RSTA) begin
      latch_a <= 0;
    end
    if (RSTA)      out_a <= 0;
    else if (OCEA) out_a <= latch_a;
  end

  always @(posedge clock_b) begin
    if (enable_b && !RSTB) begin
      start_b = base(DATA_WIDTH_B, adb);
      for (j = 0; j < DATA_WIDTH_B; j = j + 1) begin
        old_b[j] = bits[start_b + j];
        new_b[j] = (j < 18 && lane_on(DATA_WIDTH_B, adb, j / 9)) ? dib[j % 18] : old_b[j];
        if (WEB && DATA_WIDTH_B != 36) bits[start_b + j] <= new_b[j];
      end
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE" || DATA_WIDTH_B == 36) latch_b <= old_b;
      else if (WRITEMODE_B == "WRITETHROUGH")                             latch_b <= new_b;
    end else if (RSTB) begin
      latch_b <= 0;
    end
    if (RSTB)      out_b <= 0;
    else if (OCEB) out_b <= latch_b;
  end

  // An asynchronous reset clears the output at once
  always @(posedge RSTA) if (RESETMODE == "ASYNC") begin latch_a <= 0; out_a <= 0; end
  always @(posedge RSTB) if (RESETMODE == "ASYNC") begin latch_b <= 0; out_b <= 0; end

  wire [35:0] word_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  wire [35:0] word_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;
  wire [17:0] doa    = DATA_WIDTH_B == 36 ? word_b[17:0] : word_a[17:0];
  wire [17:0] dob    = DATA_WIDTH_B == 36 ? word_b[35:18] : word_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule

// ----------------------------------------------------------------------------
// Multiplier
// ----------------------------------------------------------------------------
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter GSR              = "ENABLED";

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE") begin
      $display("FAIL MULT18X18D %m: registered configuration is not modelled");
      $finish(1);
    end
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Each operand is widened by its own sign flag, then multiplied in 36 bits
  wire [35:0] a_wide = {{18{SIGNEDA && a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB && b[17]}}, b};
  wire [35:0] product = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA || SIGNEDB;

endmodule

// ----------------------------------------------------------------------------
// I/O pad
// ----------------------------------------------------------------------------
// The Yosys model compares T with z, which Verilator takes for a tristate
// driven inside the design and refuses. The netlist names the pad
// trellis_io_model, and this model drives B from T alone.
module trellis_io_model (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : input_pad
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidir_pad
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : unknown_pad
      initial begin
        $display("FAIL trellis_io_model %m: direction %0s is not modelled", DIR);
        $finish(1);
      end
    end
  endgenerate

endmodule
