// ============================================================================
// fmmu_ref_pkg.sv
// Behavioural FMMU bit mapping for unit testbenches
// ============================================================================

package fmmu_ref_pkg;
  import floe_esc_pkg::*;

  // --------------------------------------------------------------------------
  // One physical access of a logical byte
  // --------------------------------------------------------------------------
  typedef struct {
    int         first_fmmu;
    logic [15:0] addr;
    bit          read;
    bit          write;
    logic [7:0]  read_en;      // per logical bit
    int          read_sel [8]; // physical bit of each read-enabled logical bit
    logic [7:0]  write_en;     // per physical bit
    int          write_sel [8];// logical bit of each write-enabled physical bit
  } access_t;

  typedef access_t access_list_t [$];

  function automatic bit fmmu_empty(fmmu_cfg_t cfg);
    longint first, last;
    first = 8 * longint'(cfg.log_start) + cfg.log_start_bit;
    last  = 8 * (longint'(cfg.log_start) + cfg.length - 1) + cfg.log_stop_bit;
    return !cfg.active || !(cfg.type_read || cfg.type_write) || cfg.length == 0 || last < first;
  endfunction

  // --------------------------------------------------------------------------
  // Accesses of data byte index of a datagram at logical address dg_addr
  // --------------------------------------------------------------------------
  // The list is ordered by the lowest FMMU that maps into each physical byte
  // and then by physical address, and is not cut at PHYS_PER_LOG.
  function automatic void map_byte(input fmmu_cfg_t cfg [NUM_FMMU], input logic [31:0] dg_addr,
                                   input int index, input bit dg_read, input bit dg_write,
                                   output access_t list [$]);
    longint x, y, first, last;
    int     slot;
    logic [15:0] byte_addr;
    list.delete();

    for (int n = 0; n < NUM_FMMU; n++) begin
      bit use_read, use_write;
      if (fmmu_empty(cfg[n])) continue;
      use_read  = dg_read  && cfg[n].type_read;
      use_write = dg_write && cfg[n].type_write;
      if (!use_read && !use_write) continue;
      first = 8 * longint'(cfg[n].log_start) + cfg[n].log_start_bit;
      last  = 8 * (longint'(cfg[n].log_start) + cfg[n].length - 1) + cfg[n].log_stop_bit;

      // physical bytes of this FMMU in ascending address order
      for (int pass = 0; pass < 2; pass++) begin
        for (int j = 0; j < 8; j++) begin
          x = 8 * ((longint'(dg_addr) + index) & 64'hFFFF_FFFF) + j;
          if (x < first || x > last) continue;
          y = 8 * longint'(cfg[n].phys_start) + cfg[n].phys_start_bit + (x - first);
          byte_addr = 16'((y >> 3) & 16'hFFFF);
          slot = -1;
          foreach (list[k]) if (list[k].addr == byte_addr) slot = k;
          if (pass == 0) begin
            if (slot < 0) begin
              access_t entry;
              entry.first_fmmu = n;
              entry.addr       = byte_addr;
              entry.read       = 1'b0;
              entry.write      = 1'b0;
              entry.read_en    = '0;
              entry.write_en   = '0;
              foreach (entry.read_sel[b])  entry.read_sel[b]  = 0;
              foreach (entry.write_sel[b]) entry.write_sel[b] = 0;
              list.push_back(entry);
            end
          end else begin
            // a later FMMU replaces the bit chosen by an earlier one
            if (use_read) begin
              foreach (list[k]) list[k].read_en[j] = 1'b0;
              list[slot].read_en[j]  = 1'b1;
              list[slot].read_sel[j] = int'(y & 7);
              list[slot].read        = 1'b1;
            end
            if (use_write) begin
              list[slot].write_en[y & 7]  = 1'b1;
              list[slot].write_sel[y & 7] = j;
              list[slot].write            = 1'b1;
            end
          end
        end
        // ascending physical address among the bytes this FMMU opened
        if (pass == 0) list.sort() with ({item.first_fmmu, item.addr});
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Value written back by one access
  // --------------------------------------------------------------------------
  function automatic logic [7:0] write_value(access_t entry, logic [7:0] old_value, logic [7:0] data);
    logic [7:0] value;
    value = old_value;
    for (int b = 0; b < 8; b++)
      if (entry.write_en[b]) value[b] = data[entry.write_sel[b]];
    return value;
  endfunction

  function automatic logic [7:0] read_merge(access_t entry, logic [7:0] output_byte, logic [7:0] phys);
    logic [7:0] value;
    value = output_byte;
    for (int j = 0; j < 8; j++)
      if (entry.read_en[j]) value[j] = phys[entry.read_sel[j]];
    return value;
  endfunction

endpackage
