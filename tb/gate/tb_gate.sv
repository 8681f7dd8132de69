// ============================================================================
// tb_gate.sv
// Smoke test of floe_esc_top, netlist or RTL
// ============================================================================

`timescale 1ps / 1ps

module tb_gate #(
  parameter int PROTECT_END = 0
);

  localparam integer MAX_BYTES = 128;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  reg        clk25   = 1'b0;
  reg        reset_n = 1'b0;
  reg        rx_clk  = 1'b0;
  reg        tx_clk  = 1'b0;
  reg        rx_dv   = 1'b0;
  reg  [3:0] rxd     = 4'h0;
  reg        link0   = 1'b0;
  wire       tx_en;
  wire [3:0] txd;
  wire [3:0] tx_en_idle, phy_reset_n, led_link_act;
  wire [3:0] txd_idle [1:3];
  wire       mdc, mdio, eeprom_scl, eeprom_sda, sync0, sync1, led_run, led_err;
  wire [15:0] ch_out;

  pullup (mdio);
  pullup (eeprom_sda);

  // Oscillator 40 ns, PHY clocks a little off it so the phases sweep
  always #20000 clk25  = !clk25;
  always #20002 rx_clk = !rx_clk;
  initial begin
    #7000;
    forever #20000 tx_clk = !tx_clk;
  end

  // The RTL run gets the two counters that the netlist was synthesized with
`ifdef GATE_RTL
  floe_esc_top #(
    .POR_CYCLES      (64),
    .UP_DELAY_CYCLES (500),
    .FW_PROTECT_END  (PROTECT_END)
  ) dut (
`else
  floe_esc_top dut (
`endif
    .clk25          (clk25),
    .reset_n        (reset_n),
    .p0_rx_clk      (rx_clk), .p0_rx_dv (rx_dv), .p0_rx_er (1'b0), .p0_rxd (rxd),
    .p0_tx_clk      (tx_clk), .p0_tx_en (tx_en), .p0_txd   (txd),
    .p0_link        (link0),  .p0_phy_reset_n (phy_reset_n[0]),
    .p1_rx_clk      (1'b0),   .p1_rx_dv (1'b0),  .p1_rx_er (1'b0), .p1_rxd (4'h0),
    .p1_tx_clk      (1'b0),   .p1_tx_en (tx_en_idle[1]), .p1_txd (txd_idle[1]),
    .p1_link        (1'b0),   .p1_phy_reset_n (phy_reset_n[1]),
    .p2_rx_clk      (1'b0),   .p2_rx_dv (1'b0),  .p2_rx_er (1'b0), .p2_rxd (4'h0),
    .p2_tx_clk      (1'b0),   .p2_tx_en (tx_en_idle[2]), .p2_txd (txd_idle[2]),
    .p2_link        (1'b0),   .p2_phy_reset_n (phy_reset_n[2]),
    .p3_rx_clk      (1'b0),   .p3_rx_dv (1'b0),  .p3_rx_er (1'b0), .p3_rxd (4'h0),
    .p3_tx_clk      (1'b0),   .p3_tx_en (tx_en_idle[3]), .p3_txd (txd_idle[3]),
    .p3_link        (1'b0),   .p3_phy_reset_n (phy_reset_n[3]),
    .mdc            (mdc),
    .mdio           (mdio),
    .eeprom_scl     (eeprom_scl),
    .eeprom_sda     (eeprom_sda),
    .sync0          (sync0),
    .sync1          (sync1),
    .latch0         (1'b0),
    .latch1         (1'b0),
    .led_run        (led_run),
    .led_err        (led_err),
    .led_link_act   (led_link_act),
    .ch_a           (16'h0000),
    .ch_b           (16'h0000),
    .ch_z           (16'h0000),
    .ch_out         (ch_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  integer passed = 0;
  integer failed = 0;

  task check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", what);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  reg [7:0] frame [0:MAX_BYTES-1];
  integer   frame_length;
  integer   ecat_length;

  function [31:0] crc_step(input [31:0] crc, input [7:0] data);
    integer bit_index;
    begin
      crc_step = crc ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
    end
  endfunction

  // Ethernet header to a broadcast address with EtherType 0x88A4
  task frame_start();
    integer i;
    begin
      for (i = 0; i < 6; i = i + 1) frame[i] = 8'hFF;
      frame[6]  = 8'h02; frame[7]  = 8'h00; frame[8]  = 8'h00;
      frame[9]  = 8'h00; frame[10] = 8'h00; frame[11] = 8'h01;
      frame[12] = 8'h88; frame[13] = 8'hA4;
      frame_length = 16;
      ecat_length  = 0;
    end
  endtask

  // One datagram with its data and a working counter of zero
  task datagram(input [7:0] command, input [7:0] index, input [15:0] position,
                input [15:0] offset, input integer length, input [63:0] data, input bit more);
    integer i;
    begin
      frame[frame_length + 0] = command;
      frame[frame_length + 1] = index;
      frame[frame_length + 2] = position[7:0];
      frame[frame_length + 3] = position[15:8];
      frame[frame_length + 4] = offset[7:0];
      frame[frame_length + 5] = offset[15:8];
      frame[frame_length + 6] = length[7:0];
      frame[frame_length + 7] = {more, 4'd0, length[10:8]};
      frame[frame_length + 8] = 8'h00;
      frame[frame_length + 9] = 8'h00;
      for (i = 0; i < length; i = i + 1) frame[frame_length + 10 + i] = data[8 * i +: 8];
      frame[frame_length + 10 + length] = 8'h00;
      frame[frame_length + 11 + length] = 8'h00;
      frame_length = frame_length + 12 + length;
      ecat_length  = ecat_length + 12 + length;
    end
  endtask

  // EtherCAT header, padding to 60 bytes and the FCS
  task frame_finish();
    integer i;
    reg [31:0] crc;
    begin
      frame[14] = ecat_length[7:0];
      frame[15] = {4'h1, 1'b0, ecat_length[10:8]};
      while (frame_length < 60) begin
        frame[frame_length] = 8'h00;
        frame_length = frame_length + 1;
      end
      crc = 32'hFFFFFFFF;
      for (i = 0; i < frame_length; i = i + 1) crc = crc_step(crc, frame[i]);
      crc = ~crc;
      for (i = 0; i < 4; i = i + 1) frame[frame_length + i] = crc[8 * i +: 8];
      frame_length = frame_length + 4;
    end
  endtask

  // Preamble, SFD and the frame, low nibble first, driven on the falling
  // RX_CLK edge so the input register samples a settled value
  task send();
    integer i;
    begin
      @(negedge rx_clk);
      rx_dv = 1'b1;
      for (i = 0; i < 15; i = i + 1) begin
        rxd = 4'h5;
        @(negedge rx_clk);
      end
      rxd = 4'hD;
      for (i = 0; i < frame_length; i = i + 1) begin
        @(negedge rx_clk) rxd = frame[i][3:0];
        @(negedge rx_clk) rxd = frame[i][7:4];
      end
      @(negedge rx_clk);
      rx_dv = 1'b0;
      rxd   = 4'h0;
      repeat (24) @(negedge rx_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // TX capture at port 0
  // --------------------------------------------------------------------------
  reg [7:0] received [0:MAX_BYTES-1];
  integer   received_length = 0;
  integer   received_frames = 0;
  integer   nibble_count    = 0;
  reg       in_frame        = 1'b0;
  reg       started         = 1'b0;
  reg [3:0] low_nibble;
  integer   unknown_tx      = 0;

  always @(posedge tx_clk) begin
    if (reset_n && (tx_en === 1'bx || ^txd === 1'bx)) unknown_tx = unknown_tx + 1;
    if (tx_en === 1'b1) begin
      if (!in_frame) begin
        in_frame        = 1'b1;
        started         = 1'b0;
        nibble_count    = 0;
        received_length = 0;
      end
      if (!started) begin
        if (txd == 4'hD) started = 1'b1;
      end else begin
        if (nibble_count[0] == 1'b0) low_nibble = txd;
        else if (received_length < MAX_BYTES) begin
          received[received_length] = {txd, low_nibble};
          received_length = received_length + 1;
        end
        nibble_count = nibble_count + 1;
      end
    end else if (in_frame) begin
      in_frame        = 1'b0;
      received_frames = received_frames + 1;
    end
  end

  task wait_frame(input integer count);
    integer waited;
    begin
      waited = 0;
      while (received_frames < count && waited < 400) begin
        #1000000;
        waited = waited + 1;
      end
    end
  endtask

  // Received frame printed for the comparison of two runs
  task print_received(input integer number);
    integer i;
    string  text;
    begin
      text = "";
      for (i = 0; i < received_length; i = i + 1) text = {text, $sformatf("%02x", received[i])};
      $display("FRAME %0d %0d %s", number, received_length, text);
    end
  endtask

  function bit fcs_good();
    integer i;
    reg [31:0] crc;
    begin
      crc = 32'hFFFFFFFF;
      for (i = 0; i < received_length - 4; i = i + 1) crc = crc_step(crc, received[i]);
      crc = ~crc;
      fcs_good = received_length >= 64 && {received[received_length - 1], received[received_length - 2],
                                            received[received_length - 3], received[received_length - 4]} == crc;
    end
  endfunction

  // Working counter and data of the first datagram
  function [15:0] wkc(input integer length);
    wkc = {received[16 + 11 + length], received[16 + 10 + length]};
  endfunction

  function [63:0] data_of(input integer length);
    integer i;
    begin
      data_of = 0;
      for (i = 0; i < length; i = i + 1) data_of[8 * i +: 8] = received[26 + i];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Smoke sequence
  // --------------------------------------------------------------------------
  localparam [7:0] APWR = 8'd2, FPRD = 8'd4, FPWR = 8'd5, BRD = 8'd7;
  localparam [63:0] PATTERN = 64'h8877_6655_4433_2211;

  integer expected_frames = 0;

  task exchange(input string name);
    begin
      frame_finish();
      send();
      expected_frames = expected_frames + 1;
      wait_frame(expected_frames);
      check(received_frames == expected_frames, {name, ": frame returned at port 0"});
      if (received_frames == expected_frames) begin
        print_received(expected_frames);
        check(received_length == frame_length, {name, ": length unchanged"});
        check(fcs_good(), {name, ": FCS correct"});
      end
    end
  endtask

  initial begin
    #2000000;
    reset_n = 1'b1;
    #3000000;
    link0 = 1'b1;
    #40000000;

    frame_start();
    datagram(BRD, 8'h01, 16'h0000, 16'h0000, 2, 64'h0, 1'b0);
    exchange("BRD 0x0000");
    check(wkc(2) == 16'd1, "BRD 0x0000: working counter 1");

    frame_start();
    datagram(APWR, 8'h02, 16'h0000, 16'h0010, 2, 64'h1001, 1'b0);
    exchange("APWR 0x0010");
    check(wkc(2) == 16'd1, "APWR 0x0010: working counter 1");
    check({received[19], received[18]} == 16'h0001, "APWR 0x0010: position incremented");

    frame_start();
    datagram(FPRD, 8'h03, 16'h1001, 16'h0010, 2, 64'h0, 1'b0);
    exchange("FPRD 0x0010");
    check(wkc(2) == 16'd1, "FPRD 0x0010: working counter 1");
    check(data_of(2) == 64'h1001, "FPRD 0x0010: station address 0x1001 read back");

    frame_start();
    datagram(FPWR, 8'h04, 16'h1001, 16'h1000, 8, PATTERN, 1'b0);
    exchange("FPWR 0x1000");
    check(wkc(8) == 16'd1, "FPWR 0x1000: working counter 1");

    frame_start();
    datagram(FPRD, 8'h05, 16'h1001, 16'h1000, 8, 64'h0, 1'b0);
    exchange("FPRD 0x1000");
    check(wkc(8) == 16'd1, "FPRD 0x1000: working counter 1");
    check(data_of(8) == PATTERN, "FPRD 0x1000: process memory read back");

    frame_start();
    datagram(BRD, 8'h06, 16'h0000, 16'h0130, 2, 64'h0, 1'b0);
    exchange("BRD 0x0130");
    check(wkc(2) == 16'd1, "BRD 0x0130: working counter 1");

    check(unknown_tx == 0, "port 0 TX pins never unknown after reset");
    check(^{sync0, sync1, led_run, led_err, ch_out, mdc, eeprom_scl} !== 1'bx,
          "SYNC, LED, channel, MDC and SCL pins known");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000000;
    $display("FAIL time-out at 400 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
