// ============================================================================
// mdio_master.sv
// Clause 22 MII management master
// ============================================================================

module mdio_master (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Command
  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic        read_error,
  output logic [15:0] read_data,

  // Pins
  output logic        mdc,
  output logic        mdio_oe,
  output logic        mdio_out,
  input  logic        mdio_in
);

  // 42 cycles keep MDC below 2.5 MHz with the oscillator 100 ppm fast
  localparam int BIT_CYCLES   = 42;    // MDC 2.38 MHz, 21 cycles low then 21 high
  localparam int FRAME_BITS   = 64;
  localparam int READ_RELEASE = 46;    // first turnaround bit of a read
  localparam int READ_TA_ZERO = 47;

  logic [5:0]  bit_cycle;
  logic [5:0]  bit_index;
  logic [63:0] frame;
  logic        write_command;
  logic        bit_end;
  logic        rising;
  logic [15:0] receive_shift;
  logic        turnaround_high;

  assign bit_end = busy && bit_cycle == 6'(BIT_CYCLES - 1);
  assign rising  = busy && bit_cycle == 6'(BIT_CYCLES / 2);
  assign done    = bit_end && bit_index == 6'(FRAME_BITS - 1);

  // Result, valid with done
  assign read_error = !write_command && turnaround_high;
  assign read_data  = receive_shift;

  // Pin synchronizer, released level after reset
  (* async_reg = "true" *) logic mdio_meta;
  (* async_reg = "true" *) logic mdio_stable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mdio_meta   <= 1'b1;
      mdio_stable <= 1'b1;
    end else begin
      mdio_meta   <= mdio_in;
      mdio_stable <= mdio_meta;
    end
  end

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Preamble, start, opcode, PHY, register, turnaround and data, MSB first
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy            <= 1'b0;
      bit_cycle       <= '0;
      bit_index       <= '0;
      frame           <= '1;
      write_command   <= 1'b0;
      receive_shift   <= '0;
      turnaround_high <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy          <= 1'b1;
        bit_cycle     <= '0;
        bit_index     <= '0;
        write_command <= write;
        frame         <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address,
                          write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
      end
    end else begin
      bit_cycle <= bit_end ? 6'd0 : bit_cycle + 6'd1;

      if (rising && !write_command) begin
        if (bit_index == 6'(READ_TA_ZERO)) turnaround_high <= mdio_stable;
        if (bit_index > 6'(READ_TA_ZERO))  receive_shift <= {receive_shift[14:0], mdio_stable};
      end

      if (bit_end) begin
        bit_index <= bit_index + 6'd1;
        frame     <= {frame[62:0], 1'b1};
      end

      if (done) busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // MDIO changes with the falling MDC edge, 210 ns before the rising edge at
  // which the PHY samples it. A read releases MDIO from the turnaround on.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mdc      <= 1'b0;
      mdio_oe  <= 1'b0;
      mdio_out <= 1'b1;
    end else begin
      mdc      <= busy && bit_cycle >= 6'(BIT_CYCLES / 2);
      mdio_oe  <= busy && (write_command || bit_index < 6'(READ_RELEASE));
      mdio_out <= !busy || frame[63];
    end
  end

endmodule
