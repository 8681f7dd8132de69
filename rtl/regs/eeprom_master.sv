// ============================================================================
// eeprom_master.sv
// I2C master for the SII EEPROM
// ============================================================================

module eeprom_master (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Command
  input  logic        start,
  input  logic        write,
  input  logic [15:0] byte_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic        done_error,
  output logic [63:0] read_data,

  // Open-drain pins, an oe of 1 pulls the line low
  output logic        scl_oe,
  output logic        sda_oe,
  input  logic        sda_in
);

  // 52 cycles keep SCL below 400 kHz with the oscillator 100 ppm fast and
  // leave 1.04 us of SCL high for a 300 ns rise
  localparam int          SEGMENT_CYCLES = 52;     // 520 ns, five per SCL period
  localparam int          POLL_LIMIT     = 400;    // about 12.5 ms of write polling
  localparam logic [7:0]  DEVICE_WRITE   = 8'hA0;
  localparam logic [7:0]  DEVICE_READ    = 8'hA1;
  localparam logic [3:0]  LAST_READ_STEP = 4'd11;

  // ==========================================================================
  // Symbols
  // ==========================================================================

  // Every symbol starts with SCL low and SDA held for one segment, then SDA
  // takes its first value for two low and two high segments. START and STOP
  // add a second SDA value while SCL stays high.
  typedef enum logic [1:0] {SYMBOL_BIT, SYMBOL_START, SYMBOL_STOP} symbol_t;

  symbol_t    symbol;
  logic       symbol_active;
  logic       symbol_value;
  logic [5:0] segment_count;
  logic [2:0] segment;
  logic       sda_held;
  logic       segment_end;
  logic       symbol_end;
  logic       sample;
  logic [2:0] last_segment;

  logic       launch;
  symbol_t    launch_symbol;
  logic       launch_value;

  always_comb begin
    case (symbol)
      SYMBOL_START: last_segment = 3'd6;
      SYMBOL_STOP:  last_segment = 3'd7;
      default:      last_segment = 3'd4;
    endcase
  end

  assign segment_end = segment_count == 6'(SEGMENT_CYCLES - 1);
  assign symbol_end  = symbol_active && segment_end && segment == last_segment;
  assign sample      = symbol_active && segment_end && segment == 3'd3 && symbol == SYMBOL_BIT;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbol        <= SYMBOL_BIT;
      symbol_active <= 1'b0;
      symbol_value  <= 1'b1;
      segment_count <= '0;
      segment       <= '0;
      sda_held      <= 1'b1;
    end else if (launch) begin
      symbol        <= launch_symbol;
      symbol_active <= 1'b1;
      symbol_value  <= launch_value;
      segment_count <= '0;
      segment       <= '0;
      if (symbol_active) sda_held <= symbol == SYMBOL_BIT ? symbol_value : !symbol_value;
    end else if (symbol_active) begin
      segment_count <= segment_end ? 6'd0 : segment_count + 6'd1;
      if (segment_end) segment <= segment + 3'd1;
      if (symbol_end) begin
        symbol_active <= 1'b0;
        sda_held      <= 1'b1;
      end
    end
  end

  // Pins, one register stage
  logic sda_level;

  always_comb begin
    if (!symbol_active)     sda_level = 1'b1;
    else if (segment == 0)  sda_level = sda_held;
    else if (segment <= 4)  sda_level = symbol_value;
    else                    sda_level = !symbol_value;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scl_oe <= 1'b0;
      sda_oe <= 1'b0;
    end else begin
      scl_oe <= symbol_active && segment <= 3'd2;
      sda_oe <= !sda_level;
    end
  end

  // Pin synchronizer, released level after reset
  (* async_reg = "true" *) logic sda_meta;
  (* async_reg = "true" *) logic sda_stable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sda_meta   <= 1'b1;
      sda_stable <= 1'b1;
    end else begin
      sda_meta   <= sda_in;
      sda_stable <= sda_meta;
    end
  end

  // ==========================================================================
  // Transfer
  // ==========================================================================

  // Read steps: 0 device write, 1 and 2 address, repeated START, 3 device
  // read, 4 to 11 data. Write steps: 0 to 2 as for a read, 3 and 4 data,
  // STOP, then device-write polls until the EEPROM acknowledges.
  typedef enum logic [2:0] {
    STATE_IDLE, STATE_CLEAR, STATE_CLEAR_STOP, STATE_START, STATE_BYTE, STATE_STOP
  } state_t;

  state_t      state;
  logic        clear_pending;
  logic        write_command;
  logic [15:0] address;
  logic [15:0] data_out;
  logic [3:0]  step;
  logic [3:0]  bit_index;
  logic [7:0]  byte_value;
  logic [7:0]  receive_shift;
  logic        nack;
  logic        error;
  logic        polling;
  logic [8:0]  poll_count;
  logic        receiving;

  function automatic logic [7:0] transmit_byte(input logic [3:0] index, input logic is_write,
                                               input logic is_polling, input logic [15:0] byte_address_in,
                                               input logic [15:0] data_in);
    if (is_polling) return DEVICE_WRITE;
    case (index)
      4'd0:    return DEVICE_WRITE;
      4'd1:    return byte_address_in[15:8];
      4'd2:    return byte_address_in[7:0];
      4'd3:    return is_write ? data_in[7:0] : DEVICE_READ;
      default: return data_in[15:8];
    endcase
  endfunction

  assign receiving = !write_command && !polling && step >= 4'd4;

  // Value of bit k of the current byte: data MSB first, then the acknowledge
  function automatic logic bit_value(input logic [3:0] index, input logic [7:0] value,
                                     input logic is_receiving, input logic last_byte);
    if (index == 4'd8)  return is_receiving ? last_byte : 1'b1;
    if (is_receiving)   return 1'b1;
    return value[3'(7 - index)];
  endfunction

  logic       last_byte;
  logic       byte_end;
  logic       stop_end;
  logic       poll_give_up;
  logic       first_bit;
  logic [7:0] next_byte;

  assign last_byte    = step == LAST_READ_STEP;
  assign byte_end     = state == STATE_BYTE && symbol_end && bit_index == 4'd8;
  assign stop_end     = state == STATE_STOP && symbol_end;
  assign poll_give_up = poll_count == 9'(POLL_LIMIT);
  assign first_bit    = 1'(transmit_byte(step, write_command, polling, address, data_out) >> 7);
  assign next_byte    = transmit_byte(step + 4'd1, write_command, polling, address, data_out);

  // A write that was acknowledged throughout ends only when a poll is
  // acknowledged, so busy covers the EEPROM's internal write time.
  logic more_polls;

  assign more_polls = write_command && !error && !(polling && !nack) && !poll_give_up;
  assign busy       = state != STATE_IDLE;
  assign done       = stop_end && !more_polls;
  assign done_error = error || (write_command && !(polling && !nack));

  always_comb begin
    launch        = 1'b0;
    launch_symbol = SYMBOL_BIT;
    launch_value  = 1'b1;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          launch        = 1'b1;
          launch_symbol = symbol_t'(clear_pending ? SYMBOL_BIT : SYMBOL_START);
        end
      end
      STATE_CLEAR: begin
        if (symbol_end) begin
          launch        = 1'b1;
          launch_symbol = symbol_t'(bit_index == 4'd8 ? SYMBOL_STOP : SYMBOL_BIT);
          launch_value  = bit_index == 4'd8 ? 1'b0 : 1'b1;
        end
      end
      STATE_CLEAR_STOP: begin
        if (symbol_end) begin
          launch        = 1'b1;
          launch_symbol = SYMBOL_START;
        end
      end
      STATE_START: begin
        if (symbol_end) begin
          launch       = 1'b1;
          launch_value = first_bit;
        end
      end
      STATE_BYTE: begin
        if (symbol_end) begin
          launch = 1'b1;
          if (bit_index != 4'd8) begin
            launch_value = bit_value(bit_index + 4'd1, byte_value, receiving, last_byte);
          end else if (polling || (!receiving && nack) || last_byte
                       || (write_command && step == 4'd4)) begin
            launch_symbol = SYMBOL_STOP;
            launch_value  = 1'b0;
          end else if (!write_command && step == 4'd2) begin
            launch_symbol = SYMBOL_START;
          end else begin
            launch_value  = !write_command && step >= 4'd3 ? 1'b1 : next_byte[7];
          end
        end
      end
      STATE_STOP: begin
        if (symbol_end && more_polls) begin
          launch        = 1'b1;
          launch_symbol = SYMBOL_START;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state         <= STATE_IDLE;
      clear_pending <= 1'b1;
      write_command <= 1'b0;
      address       <= '0;
      data_out      <= '0;
      step          <= '0;
      bit_index     <= '0;
      byte_value    <= '0;
      receive_shift <= '0;
      nack          <= 1'b0;
      error         <= 1'b0;
      polling       <= 1'b0;
      poll_count    <= '0;
      read_data     <= '0;
    end else begin
      if (sample) begin
        if (bit_index == 4'd8) nack <= sda_stable;
        else                   receive_shift <= {receive_shift[6:0], sda_stable};
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state         <= state_t'(clear_pending ? STATE_CLEAR : STATE_START);
            write_command <= write;
            address       <= byte_address;
            data_out      <= write_data;
            step          <= '0;
            bit_index     <= '0;
            error         <= 1'b0;
            polling       <= 1'b0;
            poll_count    <= '0;
          end
        end

        // Nine clocks with SDA released, then STOP
        STATE_CLEAR: begin
          if (symbol_end) begin
            bit_index <= bit_index + 4'd1;
            if (bit_index == 4'd8) state <= STATE_CLEAR_STOP;
          end
        end

        STATE_CLEAR_STOP: begin
          if (symbol_end) begin
            clear_pending <= 1'b0;
            state         <= STATE_START;
          end
        end

        STATE_START: begin
          if (symbol_end) begin
            state      <= STATE_BYTE;
            bit_index  <= '0;
            byte_value <= transmit_byte(step, write_command, polling, address, data_out);
          end
        end

        STATE_BYTE: begin
          if (symbol_end && bit_index != 4'd8) begin
            bit_index <= bit_index + 4'd1;
          end else if (byte_end) begin
            if (receiving) read_data <= {receive_shift, read_data[63:8]};
            bit_index <= '0;
            if (polling) begin
              state <= STATE_STOP;
            end else if (!receiving && nack) begin
              state <= STATE_STOP;
              error <= 1'b1;
            end else if (last_byte || (write_command && step == 4'd4)) begin
              state <= STATE_STOP;
            end else if (!write_command && step == 4'd2) begin
              state <= STATE_START;
              step  <= 4'd3;
            end else begin
              step       <= step + 4'd1;
              byte_value <= next_byte;
            end
          end
        end

        STATE_STOP: begin
          if (stop_end) begin
            if (more_polls) begin
              state      <= STATE_START;
              polling    <= 1'b1;
              poll_count <= poll_count + 9'd1;
              step       <= '0;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
