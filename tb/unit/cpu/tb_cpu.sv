// ============================================================================
// tb_cpu.sv
// Unit testbench of cpu_subsystem running test programs
// ============================================================================

`timescale 1ns/1ps

module tb_cpu;
  import unit_report_pkg::*;

  localparam int PROTECT_END = 32'h1000;

  // Bench controls, word addresses of RAM stores made by the program
  localparam logic [16:2] TOHOST      = 15'h7FC0;
  localparam logic [16:2] TB_IRQ      = 15'h7FC1;
  localparam logic [16:2] TB_REFUSE   = 15'h7FC2;
  localparam logic [16:2] TB_PERR     = 15'h7FC3;
  localparam logic [16:2] TB_CORE_RST = 15'h7FC4;
  localparam logic [16:2] TB_LATENCY  = 15'h7FC5;
  localparam logic [16:2] TB_CPU_RST  = 15'h7FC6;
  localparam logic [16:2] TB_PIN_RST  = 15'h7FC7;
  localparam logic [16:2] TB_MARK     = 15'h7FC8;

  localparam logic [15:2] ESC_DIAG    = 14'h3FFC;

  // Values of a failed check, kept by the program
  localparam int RECORD_GOT  = 32'h1FE50 >> 2;
  localparam int RECORD_WANT = 32'h1FE54 >> 2;

  string program_name = "program";

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Both clocks come from one VCO, so the phase stays fixed for a run.
  logic clk_cpu  = 1'b0;
  logic clk_core = 1'b0;
  int   core_phase_ps = 3000;

  initial forever #10 clk_cpu = ~clk_cpu;
  initial begin
    void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
    #(core_phase_ps * 1ps);
    forever #5 clk_core = ~clk_core;
  end

  logic rst_cpu_n  = 1'b0;
  logic rst_core_n = 1'b0;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic        pb_req, pb_we;
  logic [15:0] pb_addr;
  logic [3:0]  pb_be;
  logic [31:0] pb_wdata;
  logic        pb_ack     = 1'b0;
  logic [31:0] pb_rdata   = '0;
  logic [3:0]  pb_refused = '0;
  logic [3:0]  pb_perr    = '0;
  logic        al_irq     = 1'b0;
  logic        cpu_in_reset;

  cpu_subsystem #(
    .FW_HEX         (""),
    .FW_PROTECT_END (PROTECT_END)
  ) dut (
    .clk_cpu      (clk_cpu),
    .rst_cpu_n    (rst_cpu_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pb_req       (pb_req),
    .pb_we        (pb_we),
    .pb_addr      (pb_addr),
    .pb_be        (pb_be),
    .pb_wdata     (pb_wdata),
    .pb_ack       (pb_ack),
    .pb_rdata     (pb_rdata),
    .pb_refused   (pb_refused),
    .pb_perr      (pb_perr),
    .al_irq       (al_irq),
    .cpu_in_reset (cpu_in_reset)
  );

  // ==========================================================================
  // Port B slave: ESC space as plain memory
  // ==========================================================================
  logic [7:0]  esc_mem [65536];
  int          latency      = 3;
  logic [3:0]  refuse_mask  = '0;
  logic [3:0]  perr_mask    = '0;
  bit          busy         = 1'b0;
  bit          acked        = 1'b0;
  int          waited       = 0;
  logic        held_we;
  logic [15:0] held_addr;
  logic [3:0]  held_be;
  logic [31:0] held_wdata;
  logic [3:0]  last_be      = '0;
  logic        last_we      = 1'b0;
  logic [15:0] access_count = '0;
  int          word_writes [int];
  int          unstable     = 0;
  int          req_in_reset = 0;
  int          accesses     = 0;
  bit          reset_on_req = 1'b0;
  int          reset_on_req_cycles;

  initial foreach (esc_mem[a]) esc_mem[a] = '0;

  task automatic serve();
    logic [3:0]  refused;
    logic [31:0] data;
    refused = refuse_mask & held_be;
    data    = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (held_addr[15:2] == ESC_DIAG) begin
        data = {access_count, 11'd0, last_we, last_be};
      end else if (!refused[lane] && held_be[lane]) begin
        if (held_we) esc_mem[{held_addr[15:2], 2'(lane)}] = held_wdata[8*lane +: 8];
        else         data[8*lane +: 8] = esc_mem[{held_addr[15:2], 2'(lane)}];
      end
    end
    if (held_addr[15:2] != ESC_DIAG) begin
      last_be = held_be;
      last_we = held_we;
      access_count++;
      if (held_we) word_writes[int'(held_addr[15:2])]++;
    end
    accesses++;
    pb_ack     <= 1'b1;
    pb_rdata   <= data;
    pb_refused <= held_addr[15:2] == ESC_DIAG ? 4'b0000 : refused;
    pb_perr    <= held_we || held_addr[15:2] == ESC_DIAG ? 4'b0000 : perr_mask & held_be;
  endtask

  // An acknowledge is seen by the bridge one edge later, so the request is
  // still high at the edge after the acknowledge and is not a new one.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy   = 1'b0;
      acked  = 1'b0;
      pb_ack <= 1'b0;
    end else begin
      pb_ack     <= 1'b0;
      pb_refused <= '0;
      pb_perr    <= '0;
      if (acked) begin
        acked = 1'b0;
      end else if (busy) begin
        if (!pb_req || pb_we !== held_we || pb_addr !== held_addr || pb_be !== held_be ||
            (held_we && pb_wdata !== held_wdata))
          unstable++;
        waited++;
        if (waited >= latency - 1) begin
          serve();
          busy  = 1'b0;
          acked = 1'b1;
        end
      end else if (pb_req) begin
        held_we    = pb_we;
        held_addr  = pb_addr;
        held_be    = pb_be;
        held_wdata = pb_wdata;
        waited     = 0;
        if (reset_on_req) begin
          reset_on_req = 1'b0;
          fork cpu_reset(reset_on_req_cycles); join_none
        end
        if (latency <= 1) begin
          serve();
          acked = 1'b1;
        end else begin
          busy = 1'b1;
        end
      end
    end
  end

  // No request may reach port B while clk_core is in reset
  always @(posedge clk_core) if (!rst_core_n && pb_req === 1'b1) req_in_reset++;

  // ==========================================================================
  // Reset drivers
  // ==========================================================================
  // Assertion is asynchronous, release follows the domain clock as the
  // reset synchronizers of clock_reset release it.
  task automatic core_reset(int cycles);
    #1.3;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic cpu_reset(int cycles);
    #0.7;
    rst_cpu_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_cpu);
    rst_cpu_n = 1'b1;
  endtask

  task automatic pin_reset(int cycles);
    #2.1;
    rst_cpu_n  = 1'b0;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cpu);
    rst_cpu_n = 1'b1;
  endtask

  // ==========================================================================
  // Bench controls and result, stores seen at the RAM data port
  // ==========================================================================
  logic [31:0] result      = '0;
  bit          done        = 1'b0;
  bit          mark_valid  = 1'b0;
  realtime     mark_time;
  int          mark_us;
  int          watchdog_checks = 0;

  always @(posedge clk_cpu) begin
    if (dut.ram.data_enable && dut.ram.data_write == 4'b1111) begin
      logic [31:0] value;
      value = dut.ram.data_wdata;
      case (dut.ram.data_word)
        TOHOST:      if (!done) begin result = value; done = 1'b1; end
        TB_IRQ:      fork begin @(negedge clk_core); al_irq = value[0]; end join_none
        TB_REFUSE:   refuse_mask = value[3:0];
        TB_PERR:     perr_mask = value[3:0];
        TB_LATENCY:  latency = value == 0 ? 1 : int'(value);
        TB_CORE_RST: fork core_reset(int'(value)); join_none
        TB_CPU_RST:  begin
                       if (value[31]) begin
                         reset_on_req        = 1'b1;
                         reset_on_req_cycles = int'(value[15:0]);
                       end else begin
                         fork cpu_reset(int'(value[15:0])); join_none
                       end
                     end
        TB_PIN_RST:  fork pin_reset(int'(value)); join_none
        TB_MARK:     begin mark_valid = 1'b1; mark_time = $realtime; mark_us = int'(value); end
        default:     ;
      endcase
    end
  end

  // ==========================================================================
  // RAM enables around every CPU reset
  // ==========================================================================
  // In the cycle before the domain reset rises, while it is high and in the
  // cycle after it falls, no RAM port may be enabled. The enables return in
  // the next cycle with a fetch of word 0. Each cycle is judged one cycle
  // late, once the reset of the following cycle is known.
  logic       reset_now, reset_before, reset_before2;
  logic       enable_now, enable_before;
  logic       fetch_now;
  int         enable_errors  = 0;
  int         return_errors  = 0;
  int         first_fetch_errors = 0;
  int         cpu_resets     = 0;
  bit         widen          = 1'b0;
  logic       reset_before3;

  initial begin
    {reset_before, reset_before2, reset_before3} = 3'b111;
    enable_before = 1'b0;
  end

  always @(posedge clk_cpu) begin
    reset_now  = dut.domain_reset;
    fetch_now  = dut.ram.fetch_enable;
    enable_now = dut.ram.fetch_enable || dut.ram.data_enable || dut.ram.data_write != 4'b0000;

    if (enable_before && (reset_before2 || reset_before || reset_now || (widen && reset_before3))) begin
      enable_errors++;
      if (enable_errors <= 4)
        $display("  RAM port enabled next to the CPU domain reset at %0t", $realtime);
    end
    if (reset_before2 && !reset_before && !reset_now) begin
      if (!fetch_now) return_errors++;
      else if (dut.ram.fetch_word != '0) first_fetch_errors++;
      if (!fetch_now || dut.ram.fetch_word != '0)
        $display("  first fetch after the CPU domain reset at %0t: enable %b, word 0x%0h", $realtime,
                 fetch_now, dut.ram.fetch_word);
    end
    if (reset_now && !reset_before) begin
      cpu_resets++;
      if (mark_valid) begin
        realtime delay;
        delay      = $realtime - mark_time;
        mark_valid = 1'b0;
        watchdog_checks++;
        check($sformatf("%s.watchdog_time", program_name),
              delay >= mark_us * 1000.0 && delay <= mark_us * 1000.0 + 1200.0,
              $sformatf("CPU reset %0.1f ns after the watchdog was started with %0d us", delay, mark_us));
      end
    end

    reset_before3     = reset_before2;
    reset_before2     = reset_before;
    reset_before      = reset_now;
    enable_before     = enable_now;
  end

  // cpu_in_reset follows the domain with two clk_core flip-flops
  int in_reset_errors = 0;
  int reset_run       = 0;

  always @(posedge clk_core) begin
    reset_run = dut.domain_reset ? reset_run + 1 : 0;
    if (reset_run > 3 && cpu_in_reset !== 1'b1) in_reset_errors++;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int timeout_us = 3000;
    int want_resets = -1;
    int once_word = -1;
    string path;

    start("cpu");
    widen = perturb_name == "ram_enable_window";
    if (widen) perturb_used = 1'b1;
    void'($value$plusargs("program=%s", program_name));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("resets=%d", want_resets));
    void'($value$plusargs("once_word=%h", once_word));
    if (!$value$plusargs("firmware=%s", path)) begin
      check($sformatf("%s.image", program_name), 1'b0, "no +firmware image given");
      finish();
    end
    $display("program %s image %s core phase %0d ps", program_name, path, core_phase_ps);

    // Power-up, as the reset pin gives it
    repeat (30) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cpu);
    rst_cpu_n = 1'b1;

    fork
      wait (done);
      #(timeout_us * 1us);
    join_any
    disable fork;
    repeat (50) @(posedge clk_cpu);

    if (!done)
      check(program_name, 1'b0, $sformatf("no result within %0d us", timeout_us));
    else
      check(program_name, result == 32'd1,
            $sformatf("check %0d failed, found 0x%08h, expected 0x%08h", result >> 8,
                      dut.ram.memory[RECORD_GOT], dut.ram.memory[RECORD_WANT]));

    check($sformatf("%s.ram_enables", program_name), enable_errors == 0,
          $sformatf("%0d cycles with a RAM port enabled next to the CPU domain reset", enable_errors));
    check($sformatf("%s.ram_enables_return", program_name), return_errors == 0 && first_fetch_errors == 0,
          $sformatf("%0d resets without a fetch in the cycle after, %0d first fetches not from word 0",
                    return_errors, first_fetch_errors));
    check($sformatf("%s.pb_request_held", program_name), unstable == 0,
          $sformatf("%0d cycles with the port B request dropped or changed before its acknowledge",
                    unstable));
    check($sformatf("%s.pb_idle_in_core_reset", program_name), req_in_reset == 0,
          $sformatf("%0d clk_core cycles with pb_req in reset", req_in_reset));
    check($sformatf("%s.cpu_in_reset", program_name), in_reset_errors == 0 && cpu_in_reset === 1'b0,
          $sformatf("%0d clk_core cycles of CPU domain reset without cpu_in_reset, %b at the end",
                    in_reset_errors, cpu_in_reset));
    if (want_resets >= 0)
      check($sformatf("%s.cpu_resets", program_name), cpu_resets == want_resets,
            $sformatf("%0d CPU resets seen, %0d expected", cpu_resets, want_resets));
    if (once_word >= 0)
      check($sformatf("%s.write_once", program_name), word_writes[once_word >> 2] == 1,
            $sformatf("ESC word 0x%04h written %0d times, once expected", once_word,
                      word_writes[once_word >> 2]));
    $display("port B accesses %0d, CPU resets %0d, cycles %0d", accesses, cpu_resets,
             int'($realtime / 20.0));
    finish();
  end

endmodule
