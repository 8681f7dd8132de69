// ============================================================================
// tb_fmmu_bank.sv
// Unit testbench of the FMMU bank bit mapping
// ============================================================================

`timescale 1ns/1ps

module tb_fmmu_bank;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;
  import fmmu_ref_pkg::*;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================
  // Inputs change at the falling edge and are sampled at the rising edge.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  fmmu_cfg_t   cfg [NUM_FMMU];
  logic        dg_start = 0, dg_read = 0, dg_write = 0, step = 0;
  logic [31:0] dg_addr = 0;
  logic [11:0] step_index = 0;

  logic                          rsp_step, rsp_overflow;
  logic [11:0]                   rsp_index;
  logic [PHYS_PER_LOG-1:0]       rsp_valid, rsp_read, rsp_write;
  logic [PHYS_PER_LOG-1:0][15:0] rsp_addr;
  logic [PHYS_PER_LOG-1:0][7:0]  rsp_read_en, rsp_write_en;
  logic [PHYS_PER_LOG-1:0][23:0] rsp_read_sel, rsp_write_sel;
  logic [PHYS_PER_LOG-1:0][31:0] rsp_read_rank;

  fmmu_bank dut (
    .clk_core(clk), .rst_core_n(rst_n), .fmmu_cfg(cfg),
    .dg_start, .dg_addr, .dg_read, .dg_write, .step, .step_index,
    .rsp_step, .rsp_index, .rsp_valid, .rsp_addr, .rsp_read, .rsp_write,
    .rsp_read_en, .rsp_read_sel, .rsp_read_rank, .rsp_write_en, .rsp_write_sel, .rsp_overflow
  );

  initial foreach (cfg[n]) cfg[n] = '0;

  // ==========================================================================
  // Response capture
  // ==========================================================================
  typedef struct {
    logic [PHYS_PER_LOG-1:0]       valid, read, write;
    logic [PHYS_PER_LOG-1:0][15:0] addr;
    logic [PHYS_PER_LOG-1:0][7:0]  read_en, write_en;
    logic [PHYS_PER_LOG-1:0][23:0] read_sel, write_sel;
    logic [PHYS_PER_LOG-1:0][31:0] read_rank;
    logic                          overflow;
  } response_t;

  response_t responses [int];
  int        duplicate_responses;

  always @(posedge clk) begin
    if (rsp_step) begin
      response_t r;
      r.valid = rsp_valid; r.read = rsp_read; r.write = rsp_write; r.addr = rsp_addr;
      r.read_en = rsp_read_en; r.write_en = rsp_write_en;
      r.read_sel = rsp_read_sel; r.write_sel = rsp_write_sel; r.overflow = rsp_overflow;
      r.read_rank = rsp_read_rank;
      if (responses.exists(int'(rsp_index))) duplicate_responses++;
      responses[int'(rsp_index)] = r;
    end
  end

  // ==========================================================================
  // Datagram driver
  // ==========================================================================
  // The header comes 16 cycles ahead of data byte 0 and every data byte takes
  // eight cycles, as in the processing unit.
  task automatic run_datagram(logic [31:0] addr, bit rd, bit wr, int length);
    responses.delete();
    duplicate_responses = 0;
    @(negedge clk);
    dg_start = 1'b1; dg_addr = addr; dg_read = rd; dg_write = wr;
    @(negedge clk);
    dg_start = 1'b0;
    repeat (15) @(negedge clk);
    for (int i = 0; i < length; i++) begin
      step = 1'b1;
      step_index = 12'(i);
      @(negedge clk);
      step = 1'b0;
      repeat (7) @(negedge clk);
    end
    repeat (16) @(negedge clk);
  endtask

  // ==========================================================================
  // Comparison against the mapping of the specification
  // ==========================================================================
  // The response is compared by its effect: the physical addresses in order,
  // the read merge into a random input byte and the value written to each
  // physical byte from random old contents.
  function automatic bit compare_byte(int index, logic [31:0] addr, bit rd, bit wr, output string why);
    access_t   want [$];
    response_t got;
    int        served;
    logic [7:0] input_byte, phys [4], out_want, out_got;
    why = "";
    map_byte(cfg, addr, index, rd, wr, want);
    if (!responses.exists(index)) begin
      why = $sformatf("byte %0d has no response", index);
      return 1'b0;
    end
    got = responses[index];
    served = want.size() > PHYS_PER_LOG ? PHYS_PER_LOG : want.size();
    if (got.overflow !== (want.size() > PHYS_PER_LOG)) begin
      why = $sformatf("byte %0d overflow %b with %0d physical bytes", index, got.overflow, want.size());
      return 1'b0;
    end
    for (int k = 0; k < PHYS_PER_LOG; k++) begin
      if (got.valid[k] !== (k < served)) begin
        why = $sformatf("byte %0d access %0d valid %b, expected %0d accesses", index, k, got.valid[k], served);
        return 1'b0;
      end
      if (k < served && got.addr[k] !== want[k].addr) begin
        why = $sformatf("byte %0d access %0d address 0x%04h, expected 0x%04h", index, k, got.addr[k], want[k].addr);
        return 1'b0;
      end
      if (k < served && (got.read[k] !== want[k].read || got.write[k] !== want[k].write)) begin
        why = $sformatf("byte %0d access %0d read %b write %b, expected %b %b", index, k, got.read[k],
                        got.write[k], want[k].read, want[k].write);
        return 1'b0;
      end
    end
    if (want.size() > PHYS_PER_LOG) return 1'b1;

    for (int trial = 0; trial < 4; trial++) begin
      input_byte = 8'($urandom);
      foreach (phys[k]) phys[k] = 8'($urandom);
      out_want = input_byte;
      out_got  = input_byte;
      for (int k = 0; k < served; k++) out_want = read_merge(want[k], out_want, phys[k]);
      // Each logical bit comes from the access of highest rank that reads it
      for (int j = 0; j < 8; j++) begin
        int best;
        best = -1;
        for (int k = 0; k < served; k++)
          if (got.read_en[k][j] && (best < 0 || got.read_rank[k][4 * j +: 4] > got.read_rank[best][4 * j +: 4]))
            best = k;
        if (best >= 0) out_got[j] = phys[best][got.read_sel[best][3 * j +: 3]];
      end
      if (rd && out_got !== out_want) begin
        why = $sformatf("byte %0d read merge 0x%02h, expected 0x%02h", index, out_got, out_want);
        return 1'b0;
      end
      for (int k = 0; k < served; k++) begin
        logic [7:0] written_want, written_got;
        written_want = write_value(want[k], phys[k], input_byte);
        written_got  = phys[k];
        for (int b = 0; b < 8; b++)
          if (got.write_en[k][b]) written_got[b] = input_byte[got.write_sel[k][3 * b +: 3]];
        if (wr && written_got !== written_want) begin
          why = $sformatf("byte %0d access %0d writes 0x%02h, expected 0x%02h", index, k, written_got, written_want);
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic check_datagram(string name, logic [31:0] addr, bit rd, bit wr, int length);
    string why, first_why;
    int wrong;
    run_datagram(addr, rd, wr, length);
    wrong = 0;
    first_why = "";
    for (int i = 0; i < length; i++)
      if (!compare_byte(i, addr, rd, wr, why)) begin
        wrong++;
        if (first_why == "") first_why = why;
      end
    if (duplicate_responses != 0) begin
      wrong++;
      first_why = "duplicate responses";
    end
    check(name, wrong == 0, $sformatf("%0d bytes wrong, %s", wrong, first_why));
  endtask

  function automatic void set_fmmu(int n, logic [31:0] log_start, int log_bit, int bits, logic [15:0] phys_start,
                                   int phys_bit, bit rd, bit wr);
    cfg[n].log_start      = log_start;
    cfg[n].log_start_bit  = 3'(log_bit);
    cfg[n].length         = 16'((log_bit + bits + 7) / 8);
    cfg[n].log_stop_bit   = 3'((log_bit + bits - 1) % 8);
    cfg[n].phys_start     = phys_start;
    cfg[n].phys_start_bit = 3'(phys_bit);
    cfg[n].type_read      = rd;
    cfg[n].type_write     = wr;
    cfg[n].active         = 1'b1;
  endfunction

  function automatic void clear_fmmus();
    foreach (cfg[n]) cfg[n] = '0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // One FMMU, every start bit pair and a range of lengths
  // --------------------------------------------------------------------------
  task automatic test_bit_offsets();
    int wrong, total;
    string why;
    int lengths [5] = '{1, 3, 8, 13, 24};
    wrong = 0;
    total = 0;
    for (int log_bit = 0; log_bit < 8; log_bit++)
      for (int phys_bit = 0; phys_bit < 8; phys_bit++)
        for (int k = 0; k < 5; k++) begin
          clear_fmmus();
          set_fmmu(0, 32'h0001_0000, log_bit, lengths[k], 16'h1000, phys_bit, 1'b1, 1'b1);
          run_datagram(32'h0000_FFFE, 1'b1, 1'b1, 8);
          if (log_bit == 3 && phys_bit == 5 && k == 2 && perturbed("bit_offset_reference")) cfg[0].phys_start_bit = 3'd6;
          for (int i = 0; i < 8; i++) begin
            total++;
            if (!compare_byte(i, 32'h0000_FFFE, 1'b1, 1'b1, why)) begin
              wrong++;
              if (wrong <= 4) $display("  start bits %0d/%0d, %0d bits: %s", log_bit, phys_bit, lengths[k], why);
            end
          end
        end
    check("bit_offsets_every_start_bit_pair", wrong == 0, $sformatf("%0d of %0d bytes wrong", wrong, total));
  endtask

  // --------------------------------------------------------------------------
  // Four physical bytes per logical byte, the fifth is an overflow
  // --------------------------------------------------------------------------
  task automatic test_four_and_five();
    clear_fmmus();
    for (int n = 0; n < 4; n++) set_fmmu(n, 32'h0002_0000, 2 * n, 2, 16'h2000 + 16'(16 * n), 3, 1'b1, 1'b1);
    check_datagram("four_physical_bytes_per_logical_byte", 32'h0002_0000, 1'b1, 1'b1, 1);
    check_eq("four_physical_bytes_no_overflow", responses.exists(0) ? responses[0].overflow : 1'bx, 1'b0);
    check_eq("four_physical_bytes_all_valid", responses.exists(0) ? responses[0].valid : 4'hx, 4'hF);

    // a straddling FMMU takes two physical bytes, so five are needed
    clear_fmmus();
    for (int n = 0; n < 3; n++) set_fmmu(n, 32'h0002_0000, 2 * n, 2, 16'h2000 + 16'(16 * n), 0, 1'b1, 1'b0);
    set_fmmu(3, 32'h0002_0000, 6, 2, 16'h2100, 7, 1'b1, 1'b0);
    check_datagram("fifth_physical_byte_overflow", 32'h0002_0000, 1'b1, 1'b0, 1);
    check_eq("fifth_physical_byte_flag", responses.exists(0) ? responses[0].overflow : 1'bx, 1'b1);

    // FMMU 7 and FMMU 2 in one physical byte merge into one access
    clear_fmmus();
    set_fmmu(7, 32'h0003_0000, 0, 4, 16'h3000, 4, 1'b0, 1'b1);
    set_fmmu(2, 32'h0003_0000, 4, 4, 16'h3000, 0, 1'b0, 1'b1);
    check_datagram("merge_shared_physical_byte", 32'h0003_0000, 1'b0, 1'b1, 1);
    check_eq("merge_shared_physical_byte_one_access", responses.exists(0) ? responses[0].valid : 4'hx, 4'b0001);

    // FMMU 2 shares the physical byte of FMMU 0 and overrides FMMU 1,
    // whose byte comes later in the access order
    clear_fmmus();
    set_fmmu(0, 32'h0003_1000, 0, 8, 16'h3100, 0, 1'b1, 1'b0);
    set_fmmu(1, 32'h0003_1000, 7, 1, 16'h3200, 0, 1'b1, 1'b0);
    set_fmmu(2, 32'h0003_1000, 7, 1, 16'h3100, 5, 1'b1, 1'b0);
    check_datagram("read_priority_higher_fmmu_in_earlier_access", 32'h0003_1000, 1'b1, 1'b0, 1);

    // type bits decide by command
    clear_fmmus();
    set_fmmu(0, 32'h0004_0000, 0, 16, 16'h4000, 0, 1'b1, 1'b0);
    set_fmmu(1, 32'h0004_0000, 0, 16, 16'h4100, 0, 1'b0, 1'b1);
    check_datagram("type_lrd_reads_read_fmmu", 32'h0004_0000, 1'b1, 1'b0, 2);
    check_datagram("type_lwr_writes_write_fmmu", 32'h0004_0000, 1'b0, 1'b1, 2);
    check_datagram("type_lrw_uses_both", 32'h0004_0000, 1'b1, 1'b1, 2);
  endtask

  // --------------------------------------------------------------------------
  // Configuration change during a datagram
  // --------------------------------------------------------------------------
  task automatic test_config_hold();
    clear_fmmus();
    set_fmmu(0, 32'h0005_0000, 0, 32, 16'h5000, 0, 1'b1, 1'b1);
    fork
      run_datagram(32'h0005_0000, 1'b1, 1'b1, 4);
      begin
        repeat (30) @(negedge clk);
        cfg[0].phys_start = 16'h5800;
      end
    join
    check("config_change_waits_for_next_header",
          responses.exists(3) && responses[3].addr[0] == 16'h5003, $sformatf("byte 3 at 0x%04h", responses.exists(3) ? responses[3].addr[0] : 16'hxxxx));
  endtask

  // --------------------------------------------------------------------------
  // Random FMMU sets against the mapping of the specification
  // --------------------------------------------------------------------------
  task automatic test_random(int datagrams);
    int wrong, wrong_overflow, overflow_bytes, bytes;
    string why, first_why, first_overflow_why;
    wrong = 0; wrong_overflow = 0; overflow_bytes = 0; bytes = 0;
    first_why = "";
    first_overflow_why = "";
    for (int d = 0; d < datagrams; d++) begin
      logic [31:0] addr;
      bit rd, wr;
      int length;
      clear_fmmus();
      for (int n = 0; n < NUM_FMMU; n++) begin
        if ($urandom_range(0, 3) == 0) continue;
        set_fmmu(n, 32'h0006_0000 + $urandom_range(0, 12), $urandom_range(0, 7), $urandom_range(1, 40),
                 16'h6000 + 16'($urandom_range(0, 20)), $urandom_range(0, 7), $urandom_range(0, 1), $urandom_range(0, 1));
        if ($urandom_range(0, 9) == 0) cfg[n].log_stop_bit = 3'($urandom);
        if ($urandom_range(0, 19) == 0) cfg[n].active = 1'b0;
      end
      addr = 32'h0006_0000 - 2 + $urandom_range(0, 8);
      case ($urandom_range(0, 2))
        0: begin rd = 1'b1; wr = 1'b0; end
        1: begin rd = 1'b0; wr = 1'b1; end
        default: begin rd = 1'b1; wr = 1'b1; end
      endcase
      length = $urandom_range(1, 16);
      run_datagram(addr, rd, wr, length);
      for (int i = 0; i < length; i++) begin
        access_t want [$];
        bytes++;
        map_byte(cfg, addr, i, rd, wr, want);
        if (want.size() > PHYS_PER_LOG) overflow_bytes++;
        if (!compare_byte(i, addr, rd, wr, why)) begin
          if (want.size() > PHYS_PER_LOG) begin
            wrong_overflow++;
            if (first_overflow_why == "") first_overflow_why = why;
          end else begin
            wrong++;
            if (first_why == "") first_why = why;
          end
        end
      end
    end
    $display("  %0d bytes of %0d datagrams, %0d with more than four physical bytes", bytes, datagrams, overflow_bytes);
    check("random_fmmu_sets", wrong == 0, $sformatf("%0d bytes wrong, %s", wrong, first_why));
    check("random_fmmu_sets_overflow_bytes", wrong_overflow == 0,
          $sformatf("%0d bytes wrong, %s", wrong_overflow, first_overflow_why));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int long_count;
    start("fmmu_bank");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    test_bit_offsets();
    test_four_and_five();
    test_config_hold();
    test_random(400);
    if ($value$plusargs("long=%d", long_count)) test_random(long_count);
    finish();
  end

endmodule
