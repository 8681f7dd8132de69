// ============================================================================
// eeprom_24cxx_model.sv
// 24Cxx I2C EEPROM model with two address bytes
// ============================================================================

`timescale 1ns/1ps

module eeprom_24cxx_model #(
  parameter int SIZE_BYTES = 65536,
  parameter int OUTPUT_NS  = 895      // SCL low to data out, below the 1.5 us low time
) (
  input  logic scl,
  input  logic sda,
  output logic sda_pull_low
);

  // ==========================================================================
  // Settings and state seen by the testbench
  // ==========================================================================
  logic [7:0] memory [SIZE_BYTES];
  bit         present = 1'b1;
  int         nack_byte = -1;          // byte index after a START to refuse, -1 none
  bit         nack_read_device;        // refuse 0xA1 after the repeated START
  realtime    write_cycle_ns = 100_000;
  realtime    write_busy_until = 0;
  int         nacked_polls;
  int         writes_done;
  int         protocol_errors;
  string      bus_log = "";

  typedef enum {IDLE, DEVICE, ADDRESS_HIGH, ADDRESS_LOW, WRITE_DATA, READ_DATA, IGNORE} state_t;
  state_t     state = IDLE;
  int         bits;
  logic [7:0] shift;
  logic [7:0] out_byte;
  logic [15:0] address;
  int         byte_index;
  bit         ack_now;
  bit         master_ack;
  logic [7:0] page [$];
  logic [15:0] page_address;

  realtime    own_change_ns = -1;
  int         idle_clocks;

  initial sda_pull_low = 1'b0;

  function automatic void log(string token);
    bus_log = {bus_log, (bus_log == "") ? "" : " ", token};
  endfunction

  // Clocks without a transfer are logged as a count before the next START or STOP
  function automatic void log_idle_clocks();
    if (idle_clocks != 0) log($sformatf("%0dc", idle_clocks));
    idle_clocks = 0;
  endfunction

  task automatic drive(logic low);
    fork
      begin
        #(OUTPUT_NS * 1ns);
        if (sda_pull_low != low) own_change_ns = $realtime;
        sda_pull_low = low;
      end
    join_none
  endtask

  // ==========================================================================
  // START and STOP
  // ==========================================================================
  // Edges made by the model itself are never START or STOP
  always @(negedge sda) begin
    if (scl === 1'b1 && $realtime != own_change_ns) begin
      if (state == READ_DATA && bits != 0) protocol_errors++;
      log_idle_clocks();
      log("S");
      state      = DEVICE;
      bits       = 0;
      byte_index = 0;
      sda_pull_low = 1'b0;
    end
  end

  always @(posedge sda) begin
    if (scl === 1'b1 && $realtime != own_change_ns) begin
      log_idle_clocks();
      log("P");
      if (state == WRITE_DATA && page.size() != 0) begin
        foreach (page[i]) memory[(page_address + 16'(i)) & 16'(SIZE_BYTES - 1)] = page[i];
        page.delete();
        writes_done++;
        write_busy_until = $realtime + write_cycle_ns * 1ns;
      end
      state = IDLE;
      bits  = 0;
      sda_pull_low = 1'b0;
    end
  end

  // ==========================================================================
  // Bits, sampled on the rising SCL edge
  // ==========================================================================
  always @(posedge scl) begin
    if (state == IDLE) begin
      idle_clocks++;
    end else if (state != IGNORE) begin
      bits++;
      if (state == READ_DATA) begin
        if (bits == 9) master_ack = (sda === 1'b0);
      end else if (bits <= 8) begin
        shift = {shift[6:0], sda === 1'b1};
        if (bits == 8) receive_byte();
      end
    end
  end

  task automatic receive_byte();
    bit busy;
    busy    = $realtime < write_busy_until;
    ack_now = present && byte_index != nack_byte;
    case (state)
      DEVICE: begin
        if (shift[7:1] != 7'h50 || busy) ack_now = 1'b0;
        if (shift[0] && nack_read_device) ack_now = 1'b0;
        if (shift[7:1] == 7'h50 && busy && present) nacked_polls++;
      end
      ADDRESS_HIGH: address[15:8] = shift;
      ADDRESS_LOW:  address[7:0]  = shift;
      WRITE_DATA:   if (ack_now) page.push_back(shift);
      default: ;
    endcase
    log($sformatf("%02X%s", shift, ack_now ? "+" : "-"));
  endtask

  // ==========================================================================
  // Outputs, changed after the falling SCL edge
  // ==========================================================================
  always @(negedge scl) begin
    if (state == IDLE || state == IGNORE) begin
      drive(1'b0);
    end else if (bits == 8) begin
      drive(state == READ_DATA ? 1'b0 : ack_now);
    end else if (bits == 9) begin
      bits = 0;
      byte_index++;
      next_byte();
    end else if (state == READ_DATA) begin
      drive(!out_byte[7 - bits]);
    end
  end

  task automatic next_byte();
    if (state != READ_DATA && !ack_now) begin
      state = IGNORE;
      drive(1'b0);
      return;
    end
    case (state)
      DEVICE: begin
        if (shift[0]) begin
          state = READ_DATA;
          start_read_byte();
        end else begin
          state = ADDRESS_HIGH;
          drive(1'b0);
        end
      end
      ADDRESS_HIGH: begin state = ADDRESS_LOW; drive(1'b0); end
      ADDRESS_LOW: begin
        state = WRITE_DATA;
        page.delete();
        page_address = address & 16'(SIZE_BYTES - 1);
        drive(1'b0);
      end
      WRITE_DATA: drive(1'b0);
      READ_DATA: begin
        log($sformatf("r%02X%s", out_byte, master_ack ? "+" : "-"));
        address++;
        if (master_ack) start_read_byte();
        else begin
          state = IGNORE;
          drive(1'b0);
        end
      end
      default: drive(1'b0);
    endcase
  endtask

  task automatic start_read_byte();
    out_byte = memory[address & 16'(SIZE_BYTES - 1)];
    drive(!out_byte[7]);
  endtask

  function automatic void clear_log();
    bus_log = "";
  endfunction

  function automatic bit reading();
    return state == READ_DATA;
  endfunction

  function automatic bit idle();
    return state == IDLE;
  endfunction

endmodule
