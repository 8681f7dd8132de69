// ============================================================================
// pb_mux.sv
// Process memory port B for io_engine and the PDI bridge
// ============================================================================

module pb_mux
  import floe_esc_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,

  // Clients, 0 io_engine (priority), 1 PDI bridge
  input  logic [1:0]       client_req,
  input  logic [1:0]       client_we,
  input  logic [1:0][15:0] client_addr,
  input  logic [1:0][3:0]  client_be,
  input  logic [1:0][31:0] client_wdata,
  output logic [1:0]       client_ack,
  output logic [1:0][31:0] client_rdata,
  output logic [1:0][3:0]  client_refused,
  output logic [1:0][3:0]  client_perr,

  // pmem port B
  output logic             b_req,
  output logic             b_we,
  output logic [13:0]      b_word,
  output logic [3:0]       b_be,
  output logic [31:0]      b_wdata,
  input  logic             b_gnt,
  input  logic             b_rvalid,
  input  logic [31:0]      b_rdata,
  input  logic [3:0]       b_perr,

  // sm_bank port B check
  output logic             pb_chk_valid,
  output logic [15:0]      pb_chk_addr,
  output logic [3:0]       pb_chk_be,
  output logic             pb_chk_write,
  input  logic             pb_res_hit,
  input  logic [3:0]       pb_res_lanes,
  input  logic [3:0]       pb_res_allow,
  input  logic [15:0]      pb_res_addr,
  output logic             pb_gnt,

  // esc_regs PDI port
  output logic             regs_req,
  output logic             regs_we,
  output logic [11:2]      regs_addr,
  output logic [3:0]       regs_be,
  output logic [31:0]      regs_wdata,
  input  logic             regs_ack,
  input  logic             regs_hit,
  input  logic [31:0]      regs_rdata,

  // dc_unit PDI port
  output logic             dc_req,
  output logic             dc_we,
  output logic [11:2]      dc_addr,
  output logic [3:0]       dc_be,
  output logic [31:0]      dc_wdata,
  input  logic             dc_ack,
  input  logic             dc_hit,
  input  logic [31:0]      dc_rdata
);

  // ==========================================================================
  // Steps
  // ==========================================================================

  // An access outside the register window runs in rounds. Each round checks
  // the bytes still open, and sm_bank decides those of one SyncManager, or
  // all of them when none is hit. The allowed bytes of a round share one
  // redirection, which can straddle two words, so a round makes one or two
  // pmem accesses. The round ends with pb_gnt on the grant of its last
  // access when a SyncManager decided it, which applies a held completion
  // exactly once.
  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    COMPARE,
    SETTLE,
    RESULT,
    ACCESS,
    RETURN,
    MERGE,
    ACK
  } step_e;

  step_e       step;
  logic        owner;
  logic        write;
  logic [13:0] word;
  logic [3:0]  enables;
  logic [31:0] wdata;
  logic [3:0]  remaining;
  logic        window;

  // Round
  logic [1:0][13:0] part_word;
  logic [1:0]       shift;
  logic [3:0]       allowed;
  logic             guarded;
  logic             part;
  logic [1:0][3:0]  part_be;
  logic [1:0][31:0] part_wdata;
  logic [1:0][31:0] part_rdata;
  logic [1:0][3:0]  part_perr;
  logic             last_part;

  // Result
  logic [31:0] rdata;
  logic [3:0]  refused;
  logic [3:0]  perr;

  // Register answers, taken from the second cycle after the request
  logic        reg_seen;
  logic        reg_hit;
  logic [31:0] reg_rdata;

  // ==========================================================================
  // Round plan from the check result
  // ==========================================================================

  // Byte lane i of the round goes to lane i + shift of the two-word window
  // at the redirected word, so write data and enables shift up by whole
  // bytes. A result that decides no open byte closes them all as refused,
  // which never happens with a consistent bank but keeps the rounds finite.
  logic [3:0]  decided;
  logic [3:0]  granted;
  logic [7:0]  window_be;
  logic [63:0] window_wdata;

  always_comb begin
    decided      = (pb_res_hit && (pb_res_lanes & remaining) != 4'b0000) ? pb_res_lanes & remaining : remaining;
    granted      = pb_res_allow & decided;
    window_be    = 8'({4'b0000, granted} << pb_res_addr[1:0]);
    window_wdata = 64'({32'b0, wdata} << (8 * pb_res_addr[1:0]));
  end

  assign last_part = part || part_be[1] == 4'b0000;

  // Read data shifts back down by the same bytes
  logic [31:0] window_rdata;
  logic [3:0]  window_perr;
  logic [31:0] round_rdata;
  logic [3:0]  round_perr;
  logic [31:0] byte_mask;

  always_comb begin
    window_rdata = 32'({part_rdata[1], part_rdata[0]} >> (8 * shift));
    window_perr  = 4'({part_perr[1], part_perr[0]} >> shift);
    for (int lane = 0; lane < 4; lane++) byte_mask[8*lane +: 8] = {8{allowed[lane]}};
    round_rdata  = window_rdata & byte_mask;
    round_perr   = window_perr & allowed;
    if (window && reg_hit) begin
      round_rdata = reg_rdata & byte_mask;
      round_perr  = 4'b0000;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic        pick;
  logic [15:2] pick_addr;
  logic [3:0]  left;

  assign pick      = !client_req[0];
  assign pick_addr = pick ? client_addr[1][15:2] : client_addr[0][15:2];
  assign left      = remaining & ~decided;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step       <= IDLE;
      owner      <= 1'b0;
      write      <= 1'b0;
      word       <= '0;
      enables    <= '0;
      wdata      <= '0;
      remaining  <= '0;
      window     <= 1'b0;
      part_word  <= '0;
      shift      <= '0;
      allowed    <= '0;
      guarded    <= 1'b0;
      part       <= 1'b0;
      part_be    <= '0;
      part_wdata <= '0;
      part_rdata <= '0;
      part_perr  <= '0;
      rdata      <= '0;
      refused    <= '0;
      perr       <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (|client_req) begin
            owner     <= pick;
            write     <= client_we[pick];
            word      <= pick_addr[15:2];
            enables   <= client_be[pick];
            wdata     <= client_wdata[pick];
            remaining <= pick_addr[15:12] == 4'h0 ? 4'b0000 : client_be[pick];
            window    <= pick_addr[15:12] == 4'h0;
            rdata     <= '0;
            refused   <= '0;
            perr      <= '0;

            // The register window takes the word as it stands, so its
            // round is planned here and goes straight to pmem.
            part_word  <= {14'd0, pick_addr[15:2]};
            shift      <= 2'd0;
            allowed    <= client_be[pick];
            guarded    <= 1'b0;
            part       <= 1'b0;
            part_be    <= {4'b0000, client_be[pick]};
            part_wdata <= {32'b0, client_wdata[pick]};
            part_rdata <= '0;
            part_perr  <= '0;
            if (client_be[pick] == 4'b0000)    step <= ACK;
            else if (pick_addr[15:12] == 4'h0) step <= ACCESS;
            else                               step <= CHECK;
          end
        end

        CHECK:   step <= COMPARE;
        COMPARE: step <= SETTLE;
        SETTLE:  step <= RESULT;

        RESULT: begin
          remaining  <= left;
          refused    <= refused | (decided & ~granted);
          part_word  <= {pb_res_addr[15:2] + 14'd1, pb_res_addr[15:2]};
          shift      <= pb_res_addr[1:0];
          allowed    <= granted;
          guarded    <= pb_res_hit;
          part       <= window_be[3:0] == 4'b0000;
          part_be    <= {window_be[7:4], window_be[3:0]};
          part_wdata <= {window_wdata[63:32], window_wdata[31:0]};
          part_rdata <= '0;
          part_perr  <= '0;
          if (granted != 4'b0000)   step <= ACCESS;
          else if (left != 4'b0000) step <= CHECK;
          else                      step <= ACK;
        end

        ACCESS: begin
          if (b_gnt) begin
            if (!write)         step <= RETURN;
            else if (!last_part) part <= 1'b1;
            else if (remaining != 4'b0000) step <= CHECK;
            else                           step <= ACK;
          end
        end

        RETURN: begin
          if (b_rvalid) begin
            part_rdata[part] <= b_rdata;
            part_perr[part]  <= b_perr;
            if (last_part) step <= MERGE;
            else begin
              part <= 1'b1;
              step <= ACCESS;
            end
          end
        end

        MERGE: begin
          rdata <= rdata | round_rdata;
          perr  <= perr | round_perr;
          step  <= step_e'(remaining != 4'b0000 ? CHECK : ACK);
        end

        default: step <= IDLE;
      endcase
    end
  end

  // The request to esc_regs and dc_unit is issued in the first ACCESS cycle
  // of a register window access, and both units register it before any
  // decode and answer exactly two cycles later. pmem never grants a request
  // in its first cycle and returns read data four cycles after the grant,
  // so a read has its answer at least three cycles before the data. A write
  // reaches ACK two cycles after the request at the earliest, so its answer
  // still falls inside the access and never into the next one.
  logic window_issue;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) window_issue <= 1'b0;
    else             window_issue <= step == IDLE && |client_req
                                     && client_be[pick] != 4'b0000 && pick_addr[15:12] == 4'h0;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_seen  <= 1'b0;
      reg_hit   <= 1'b0;
      reg_rdata <= '0;
    end else if (step == IDLE) begin
      reg_seen  <= 1'b0;
      reg_hit   <= 1'b0;
      reg_rdata <= '0;
    end else if (regs_ack || dc_ack) begin
      reg_seen  <= 1'b1;
      reg_hit   <= (regs_ack && regs_hit) || (dc_ack && dc_hit);
      reg_rdata <= ((regs_ack && regs_hit) ? regs_rdata : 32'b0) | ((dc_ack && dc_hit) ? dc_rdata : 32'b0);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign pb_chk_valid = step == CHECK;
  assign pb_chk_addr  = {word, 2'b00};
  assign pb_chk_be    = remaining;
  assign pb_chk_write = write;
  assign pb_gnt       = step == ACCESS && b_gnt && last_part && guarded;

  assign b_req   = step == ACCESS;
  assign b_we    = write;
  assign b_word  = part_word[part];
  assign b_be    = part_be[part];
  assign b_wdata = part_wdata[part];

  assign regs_req   = window_issue;
  assign regs_we    = write;
  assign regs_addr  = word[9:0];
  assign regs_be    = enables;
  assign regs_wdata = wdata;
  assign dc_req     = window_issue;
  assign dc_we      = write;
  assign dc_addr    = word[9:0];
  assign dc_be      = enables;
  assign dc_wdata   = wdata;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      client_ack[c]     = step == ACK && owner == 1'(c);
      client_rdata[c]   = rdata;
      client_refused[c] = refused;
      client_perr[c]    = perr;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Simulation checks
  // ==========================================================================

  // Both units answer in exactly the second cycle after the request, and
  // a register window read must have that answer before it merges.
  logic [1:0] issue_history;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[0], window_issue};
      assert ((regs_ack == issue_history[1]) && (dc_ack == issue_history[1]))
        else $error("pb_mux: register answer %b%b not two cycles after the request", regs_ack, dc_ack);
      assert (!(issue_history[1] && step == IDLE))
        else $error("pb_mux: register answer after the end of its access");
      assert (!(step == MERGE && window && !reg_seen))
        else $error("pb_mux: register answer missing at the merge");
    end
  end
`endif

endmodule
