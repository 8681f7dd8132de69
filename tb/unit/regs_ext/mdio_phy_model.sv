// ============================================================================
// mdio_phy_model.sv
// Clause 22 PHY management model
// ============================================================================

`timescale 1ns/1ps

module mdio_phy_model #(
  parameter int OUTPUT_NS = 290       // MDC rise to MDIO out, inside the 300 ns of clause 22
) (
  input  logic mdc,
  input  logic mdio,
  output logic phy_oe,
  output logic phy_out
);

  // ==========================================================================
  // Settings and the last frame seen
  // ==========================================================================
  logic [4:0]  phy_address = 5'd1;
  logic [15:0] registers [32];

  int          frames;
  int          preamble_ones;
  logic [1:0]  last_start;
  logic [1:0]  last_opcode;
  logic [4:0]  last_phy;
  logic [4:0]  last_register;
  logic [1:0]  last_turnaround;
  logic [15:0] last_data;
  int          frame_errors;

  // Bit position in the frame after the preamble, -1 while counting ones
  int          position = -1;
  int          ones;
  logic [12:0] header;
  logic [17:0] tail;
  bit          answering;

  initial begin
    phy_oe  = 1'b0;
    phy_out = 1'b1;
  end

  task automatic drive(logic enable, logic value);
    fork
      begin
        #(OUTPUT_NS * 1ns);
        phy_oe  = enable;
        phy_out = value;
      end
    join_none
  endtask

  // ==========================================================================
  // Frame decode on the rising MDC edge
  // ==========================================================================
  always @(posedge mdc) begin
    logic bit_value;
    bit_value = (mdio === 1'b1);

    if (position < 0) begin
      if (bit_value) ones++;
      else if (ones >= 1) begin
        // the 0 of the start field
        preamble_ones = ones;
        position      = 1;
        header        = 13'b0;
      end
    end else begin
      position++;
      if (position <= 14) header = {header[11:0], bit_value};
      else tail = {tail[16:0], bit_value};

      // header complete: start, opcode, PHY and register address
      if (position == 14) begin
        last_start    = {1'b0, header[12]};
        last_opcode   = header[11:10];
        last_phy      = header[9:5];
        last_register = header[4:0];
        answering     = last_opcode == 2'b10 && last_phy == phy_address;
      end

      // turnaround 0, then read data, each after a rising edge
      if (answering && position == 15) drive(1'b1, 1'b0);
      if (answering && position >= 16 && position <= 31)
        drive(1'b1, registers[last_register][31 - position]);
      if (answering && position == 32) drive(1'b0, 1'b1);

      if (position == 32) begin
        last_turnaround = tail[17:16];
        last_data       = tail[15:0];
        frames++;
        if (last_opcode == 2'b01 && last_phy == phy_address) begin
          if (last_turnaround != 2'b10) frame_errors++;
          else registers[last_register] = last_data;
        end
        position  = -1;
        ones      = 0;
        answering = 1'b0;
      end
    end
  end

endmodule
