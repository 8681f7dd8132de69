// ============================================================================
// tb_env_cpu.svh
// EEPROM and PHY management models
// ============================================================================

// ----------------------------------------------------------------------------
// Command engine ends into the reference model
// ----------------------------------------------------------------------------
// The model starts, refuses and ignores EEPROM and MDIO commands itself, but
// holds no time, so the end of each command and what it read come from the
// engines. Each command's busy length is kept for the tests.
import "DPI-C" function void esc_model_master_done(chandle model, int which, int error, int low,
                                                   int high);

int bridge_status_writes = 0;   // PDI bridge writes of AL status
int eeprom_busy_cycles [$];
int mdio_busy_cycles [$];
int eeprom_busy_count = 0;
int mdio_busy_count   = 0;

always @(posedge dut.clk_core) begin
  if (dut.registers.eeprom_busy) begin
    eeprom_busy_count++;
  end else if (eeprom_busy_count != 0) begin
    eeprom_busy_cycles.push_back(eeprom_busy_count);
    eeprom_busy_count = 0;
  end
  if (dut.registers.mii_busy) begin
    mdio_busy_count++;
  end else if (mdio_busy_count != 0) begin
    mdio_busy_cycles.push_back(mdio_busy_count);
    mdio_busy_count = 0;
  end

  if (dut.client_ack[1] && dut.client_we[1] && dut.client_addr[1] == 16'h0130) bridge_status_writes++;

  if (model != null && dut.registers.rst_core_n) begin
    if (dut.registers.eeprom_done)
      esc_model_master_done(model, 0, int'(dut.registers.eeprom_done_error),
                            int'(dut.registers.eeprom_read_data[31:0]),
                            int'(dut.registers.eeprom_read_data[63:32]));
    if (dut.registers.mii_done)
      esc_model_master_done(model, 1, int'(dut.registers.mii_done_read_error),
                            int'(dut.registers.mii_read_data), 0);
  end
end

// ----------------------------------------------------------------------------
// Port trace
// ----------------------------------------------------------------------------
// +trace_port=p prints the TX_EN, RX_DV and port_up edges of port p
int   trace_port = -1;
logic trace_tx_en = 1'b0, trace_rx_dv = 1'b0, trace_up = 1'b0;

initial void'($value$plusargs("trace_port=%d", trace_port));

always @(posedge dut.clk_core) begin
  if (trace_port >= 0 && trace_port < 4) begin
    if (tx_en[trace_port] !== trace_tx_en) note($sformatf("port %0d TX_EN %0b", trace_port, tx_en[trace_port]));
    if (rx_dv[trace_port] !== trace_rx_dv) note($sformatf("port %0d RX_DV %0b", trace_port, rx_dv[trace_port]));
    if (dut.port_up[trace_port] !== trace_up)
      note($sformatf("port %0d port_up %0b", trace_port, dut.port_up[trace_port]));
    trace_tx_en = tx_en[trace_port];
    trace_rx_dv = rx_dv[trace_port];
    trace_up    = dut.port_up[trace_port];
  end
end

// ----------------------------------------------------------------------------
// SII EEPROM, 24C32 with two address bytes at device address 0xA0
// ----------------------------------------------------------------------------
localparam int EEPROM_BYTES = 4096;
localparam int EEPROM_PAGE  = 32;

typedef enum {
  EE_IDLE,
  EE_DEVICE,
  EE_ADDR_HIGH,
  EE_ADDR_LOW,
  EE_WRITE,
  EE_READ,
  EE_IGNORE
} eeprom_state_e;

logic [7:0]    eeprom_mem [EEPROM_BYTES];
bit            eeprom_loaded     = 1'b0;
logic          eeprom_sda_low    = 1'b0;
eeprom_state_e eeprom_state      = EE_IDLE;
int            eeprom_bit        = 0;
int            eeprom_byte_index = 0;
logic [7:0]    eeprom_shift;
logic [7:0]    eeprom_out;
logic [15:0]   eeprom_address;
bit            eeprom_read_first;
bit            eeprom_master_ack;
logic [7:0]    eeprom_page [$];
longint        eeprom_busy_until = 0;

// Injection and timing, set by the tests
longint        eeprom_write_ps   = 100_000_000;
int            eeprom_nack_at    = 0;       // byte of a transfer to refuse, 1 is the device address
int            eeprom_nack_left  = 0;       // transfers still to refuse
longint        eeprom_stretch_ps = 0;       // low time the EEPROM would add after each acknowledge

// Observations
int            eeprom_reads      = 0;       // sequential read transfers
int            eeprom_writes     = 0;       // committed write transfers
int            eeprom_errors     = 0;       // START or STOP inside a byte
int            eeprom_stretch_overrun = 0;  // SCL raised during a requested stretch
longint        eeprom_scl_high_min = 64'h7FFF_FFFF_FFFF_FFFF;
longint        eeprom_scl_low_min  = 64'h7FFF_FFFF_FFFF_FFFF;
longint        eeprom_scl_rise   = 0;
longint        eeprom_scl_fall   = 0;
longint        eeprom_stretch_end = 0;

assign eeprom_sda = eeprom_sda_low ? 1'b0 : 1'bz;

initial begin
  string path;
  int    file;
  path = SII_HEX;
  foreach (eeprom_mem[a]) eeprom_mem[a] = 8'hFF;
  void'($value$plusargs("sii=%s", path));
  file = $fopen(path, "r");
  if (file != 0) begin
    $fclose(file);
    $readmemh(path, eeprom_mem);
    eeprom_loaded = 1'b1;
  end else begin
    $fatal(1, "SII image '%s' not found for the EEPROM model", path);
  end
end

// START and STOP, SDA changing while SCL is high. The SCL rise of the
// symbol has already counted as bit 1 of a byte.
always @(negedge eeprom_sda) begin
  if (eeprom_scl === 1'b1) begin
    if (eeprom_state != EE_IDLE && eeprom_state != EE_IGNORE && eeprom_bit > 1) eeprom_errors++;
    eeprom_state      = EE_DEVICE;
    eeprom_bit        = 0;
    eeprom_byte_index = 0;
    eeprom_sda_low    = 1'b0;
  end
end

always @(posedge eeprom_sda) begin
  if (eeprom_scl === 1'b1) begin
    if (eeprom_state != EE_IDLE && eeprom_state != EE_IGNORE && eeprom_bit > 1) eeprom_errors++;
    if (eeprom_state == EE_WRITE && eeprom_page.size() != 0) begin
      foreach (eeprom_page[k]) begin
        logic [15:0] target;
        target = {eeprom_address[15:5], 5'(eeprom_address[4:0] + 5'(k))};
        eeprom_mem[int'(target) % EEPROM_BYTES] = eeprom_page[k];
      end
      eeprom_page.delete();
      eeprom_writes++;
      eeprom_busy_until = $time + eeprom_write_ps;
    end
    eeprom_state   = EE_IDLE;
    eeprom_sda_low = 1'b0;
  end
end

function automatic bit eeprom_take(logic [7:0] value);
  eeprom_byte_index++;
  if (eeprom_nack_left > 0 && eeprom_byte_index == eeprom_nack_at) begin
    eeprom_nack_left--;
    eeprom_state = EE_IGNORE;
    return 1'b0;
  end
  case (eeprom_state)
    EE_DEVICE: begin
      if (value[7:1] != 7'h50 || $time < eeprom_busy_until) begin
        eeprom_state = EE_IGNORE;
        return 1'b0;
      end
      if (value[0]) begin
        eeprom_state      = EE_READ;
        eeprom_read_first = 1'b1;
        eeprom_reads++;
      end else begin
        eeprom_state = EE_ADDR_HIGH;
      end
    end
    EE_ADDR_HIGH: begin
      eeprom_address[15:8] = value;
      eeprom_state         = EE_ADDR_LOW;
    end
    EE_ADDR_LOW: begin
      eeprom_address[7:0] = value;
      eeprom_page.delete();
      eeprom_state        = EE_WRITE;
    end
    EE_WRITE: if (eeprom_page.size() < EEPROM_PAGE) eeprom_page.push_back(value);
    default: ;
  endcase
  return 1'b1;
endfunction

always @(posedge eeprom_scl) begin
  eeprom_scl_rise = $time;
  if (eeprom_scl_fall > 0 && $time - eeprom_scl_fall < eeprom_scl_low_min)
    eeprom_scl_low_min = $time - eeprom_scl_fall;
  if ($time < eeprom_stretch_end) eeprom_stretch_overrun++;
  if (eeprom_state != EE_IDLE && eeprom_state != EE_IGNORE) begin
    if (eeprom_bit < 8) begin
      if (eeprom_state != EE_READ) eeprom_shift = {eeprom_shift[6:0], eeprom_sda === 1'b0 ? 1'b0 : 1'b1};
    end else if (eeprom_state == EE_READ) begin
      eeprom_master_ack = eeprom_sda === 1'b0;
    end
    eeprom_bit++;
  end
end

// The EEPROM changes SDA only while SCL is low
always @(negedge eeprom_scl) begin
  eeprom_scl_fall = $time;
  if (eeprom_scl_rise > 0 && $time - eeprom_scl_rise < eeprom_scl_high_min)
    eeprom_scl_high_min = $time - eeprom_scl_rise;
  #(100_000);
  if (eeprom_state == EE_IDLE || eeprom_state == EE_IGNORE) begin
    eeprom_sda_low = 1'b0;
  end else if (eeprom_bit == 8) begin
    if (eeprom_state == EE_READ) eeprom_sda_low = 1'b0;
    else eeprom_sda_low = eeprom_take(eeprom_shift);
    if (eeprom_sda_low && eeprom_stretch_ps > 0) eeprom_stretch_end = $time + eeprom_stretch_ps;
  end else if (eeprom_bit == 9) begin
    eeprom_bit     = 0;
    eeprom_sda_low = 1'b0;
    if (eeprom_state == EE_READ) begin
      if (eeprom_read_first) begin
        eeprom_read_first = 1'b0;
      end else if (eeprom_master_ack) begin
        eeprom_address++;
      end else begin
        eeprom_state = EE_IGNORE;
      end
      if (eeprom_state == EE_READ) begin
        eeprom_out     = eeprom_mem[int'(eeprom_address) % EEPROM_BYTES];
        eeprom_sda_low = !eeprom_out[7];
      end
    end
  end else if (eeprom_state == EE_READ) begin
    eeprom_sda_low = !eeprom_out[7 - eeprom_bit];
  end
end

// ----------------------------------------------------------------------------
// MDIO PHYs, clause 22, registers 0 to 31 at each present address
// ----------------------------------------------------------------------------
logic [15:0] phy_regs [32][32];
bit   [31:0] phy_present   = 32'h0000_000F;
logic        phy_mdio_oe   = 1'b0;
logic        phy_mdio_out  = 1'b0;
int          phy_ones      = 0;
int          phy_state     = 0;     // 0 preamble, 1 start, 2 header, 3 read, 4 write
int          phy_count     = 0;
logic [11:0] phy_header;
logic [17:0] phy_write_bits;
logic [15:0] phy_read_value;
int          phy_frames_read  = 0;
int          phy_frames_write = 0;
int          phy_last_write_address = -1;
longint      mdc_rise = 0, mdc_fall = 0;
longint      mdc_high_min = 64'h7FFF_FFFF_FFFF_FFFF;
longint      mdc_low_min  = 64'h7FFF_FFFF_FFFF_FFFF;

assign mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

initial begin
  for (int p = 0; p < 32; p++)
    for (int r = 0; r < 32; r++)
      phy_regs[p][r] = 16'((p << 8) | r);
  for (int p = 0; p < 32; p++) begin
    phy_regs[p][1] = 16'h7809;
    phy_regs[p][2] = 16'h0022;
    phy_regs[p][3] = 16'h1610 | 16'(p);
  end
end

// The PHY drives MDIO 10 ns after the MDC rising edge on which it decides
task automatic phy_drive(bit enable, bit value);
  #(10_000);
  phy_mdio_oe  = enable;
  phy_mdio_out = value;
endtask

always @(negedge mdc) begin
  mdc_fall = $time;
  if (mdc_rise > 0 && $time - mdc_rise < mdc_high_min) mdc_high_min = $time - mdc_rise;
end

always @(posedge mdc) begin
  bit value;
  value    = mdio !== 1'b0;
  mdc_rise = $time;
  if (mdc_fall > 0 && $time - mdc_fall < mdc_low_min) mdc_low_min = $time - mdc_fall;
  case (phy_state)
    0: begin
      if (value) phy_ones++;
      else if (phy_ones >= 32) phy_state = 1;
      else phy_ones = 0;
    end
    1: begin
      phy_state = value ? 2 : 0;
      phy_count = 0;
      phy_ones  = 0;
    end
    2: begin
      phy_header = {phy_header[10:0], value};
      phy_count++;
      if (phy_count == 12) begin
        phy_count = 0;
        if (phy_header[11:10] == 2'b10 && phy_present[phy_header[9:5]]) begin
          phy_state      = 3;
          phy_read_value = phy_regs[phy_header[9:5]][phy_header[4:0]];
          phy_frames_read++;
        end else if (phy_header[11:10] == 2'b01) begin
          phy_state = 4;
        end else begin
          phy_state = 0;
        end
      end
    end
    3: begin
      phy_count++;
      if (phy_count == 1) fork phy_drive(1'b1, 1'b0); join_none
      else if (phy_count <= 17) fork phy_drive(1'b1, phy_read_value[17 - phy_count]); join_none
      else begin
        fork phy_drive(1'b0, 1'b0); join_none
        phy_state = 0;
      end
    end
    4: begin
      phy_write_bits = {phy_write_bits[16:0], value};
      phy_count++;
      if (phy_count == 18) begin
        if (phy_present[phy_header[9:5]]) begin
          phy_regs[phy_header[9:5]][phy_header[4:0]] = phy_write_bits[15:0];
          phy_last_write_address = int'(phy_header[9:0]);
          phy_frames_write++;
        end
        phy_state = 0;
      end
    end
    default: phy_state = 0;
  endcase
end
