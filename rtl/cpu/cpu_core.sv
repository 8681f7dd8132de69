// ============================================================================
// cpu_core.sv
// RV32IM five-stage pipeline, machine mode only
// ============================================================================

module cpu_core #(
  parameter logic [31:0] PROTECT_END = 32'd0
) (
  input  logic        clk_cpu,
  input  logic [4:0]  reset,        // one copy per stage, all equal

  // Instruction fetch, RAM port A
  output logic        fetch_enable,
  output logic [16:2] fetch_word,
  input  logic [31:0] fetch_data,

  // Data RAM, RAM port B
  output logic        ram_enable,
  output logic [3:0]  ram_write,
  output logic [16:2] ram_word,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  // Peripherals, read data registered outside
  output logic        io_enable,
  output logic        io_write,
  output logic [7:2]  io_word,
  output logic [31:0] io_wdata,
  input  logic [31:0] io_rdata,

  // ESC space through the PDI bridge
  output logic        esc_req,
  output logic        esc_we,
  output logic [15:2] esc_word,
  output logic [3:0]  esc_be,
  output logic [31:0] esc_wdata,
  input  logic        esc_done,
  input  logic [31:0] esc_rdata,

  // Interrupt requests
  input  logic        irq_external,
  input  logic        irq_timer
);

  // ==========================================================================
  // Encoding
  // ==========================================================================
  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  localparam logic [3:0] ALU_ADD  = 4'd0;
  localparam logic [3:0] ALU_SUB  = 4'd1;
  localparam logic [3:0] ALU_SLL  = 4'd2;
  localparam logic [3:0] ALU_SLT  = 4'd3;
  localparam logic [3:0] ALU_SLTU = 4'd4;
  localparam logic [3:0] ALU_XOR  = 4'd5;
  localparam logic [3:0] ALU_SRL  = 4'd6;
  localparam logic [3:0] ALU_SRA  = 4'd7;
  localparam logic [3:0] ALU_OR   = 4'd8;
  localparam logic [3:0] ALU_AND  = 4'd9;

  localparam logic [1:0] RESULT_ALU  = 2'd0;
  localparam logic [1:0] RESULT_LINK = 2'd1;
  localparam logic [1:0] RESULT_CSR  = 2'd2;
  localparam logic [1:0] RESULT_MD   = 2'd3;

  localparam logic [1:0] REGION_RAM  = 2'd0;
  localparam logic [1:0] REGION_ESC  = 2'd1;
  localparam logic [1:0] REGION_IO   = 2'd2;
  localparam logic [1:0] REGION_NONE = 2'd3;

  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT      = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT       = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT       = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_STORE_FAULT      = 4'd7;
  localparam logic [3:0] CAUSE_ECALL            = 4'd11;
  localparam logic [3:0] CAUSE_IRQ_TIMER        = 4'd7;
  localparam logic [3:0] CAUSE_IRQ_EXTERNAL     = 4'd11;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  localparam int RESET_FETCH   = 0;
  localparam int RESET_EXECUTE = 1;
  localparam int RESET_CSR     = 2;
  localparam int RESET_MULDIV  = 3;
  localparam int RESET_MEMORY  = 4;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  logic        e_stall;
  logic        m_stall;
  logic        trap;
  logic        redirect;
  logic [31:0] redirect_pc;
  logic        redirect_q;
  logic [31:0] redirect_pc_q;
  logic        squash;
  logic        e_fire;

  // ==========================================================================
  // Fetch
  // ==========================================================================
  // The RAM address register is the fetch stage. The instruction at f_pc
  // appears on fetch_data in the decode stage, and the RAM output holds
  // while fetch_enable is low. Reset leaves f_pc one word below 0, so the
  // first fetch after reset is at address 0.
  //
  // A load-use stall is decided from the decoded instruction, too late for
  // the RAM address, so the fetch goes on and the held instruction waits one
  // cycle in a skid register instead. A redirect from execute reaches the
  // RAM address one cycle later through redirect_q for the same reason, and
  // the instruction fetched in between is squashed.
  logic [31:0] f_pc;
  logic        f_valid;
  logic [31:0] fetch_pc;
  logic        skid_valid;
  logic [31:0] skid_instr;
  logic [31:0] skid_pc;

  assign fetch_pc     = redirect_q ? redirect_pc_q : f_pc + 32'd4;
  assign fetch_enable = !reset[RESET_FETCH] && (redirect_q || (!e_stall && !skid_valid));
  assign squash       = redirect || redirect_q;

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_FETCH]) begin
      redirect_q    <= 1'b0;
      redirect_pc_q <= '0;
    end else begin
      redirect_q    <= redirect;
      redirect_pc_q <= redirect_pc;
    end
  end
  assign fetch_word   = fetch_pc[16:2];

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_FETCH]) begin
      f_pc    <= 32'hFFFF_FFFC;
      f_valid <= 1'b0;
    end else if (fetch_enable) begin
      f_pc    <= fetch_pc;
      f_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [31:0] instr;
  logic [31:0] d_pc;
  logic        d_valid;
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic [4:0]  rs2;

  assign instr   = skid_valid ? skid_instr : fetch_data;
  assign d_pc    = skid_valid ? skid_pc : f_pc;
  assign d_valid = skid_valid || f_valid;
  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign rd     = instr[11:7];
  assign rs1    = instr[19:15];
  assign rs2    = instr[24:20];

  // Immediates
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;

  assign imm_i = {{21{instr[31]}}, instr[30:20]};
  assign imm_s = {{21{instr[31]}}, instr[30:25], instr[11:7]};
  assign imm_b = {{20{instr[31]}}, instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'b0};
  assign imm_j = {{12{instr[31]}}, instr[19:12], instr[20], instr[30:21], 1'b0};

  // Instruction classes
  typedef struct packed {
    logic        legal;
    logic        uses_rs1;
    logic        uses_rs2;
    logic        writes_rd;
    logic [3:0]  alu_op;
    logic        alu_a_pc;
    logic        alu_a_zero;
    logic        alu_b_imm;
    logic [1:0]  result_sel;
    logic        is_load;
    logic        is_store;
    logic        is_branch;
    logic        is_jal;
    logic        is_jalr;
    logic        is_csr;
    logic        is_muldiv;
    logic        is_mret;
    logic        is_ecall;
    logic        is_ebreak;
    logic        is_fence_i;
    logic [31:0] imm;
  } decode_t;

  decode_t dec;

  always_comb begin
    dec = '0;
    dec.alu_op = ALU_ADD;
    case (opcode)
      OP_LUI: begin
        dec.legal     = 1'b1;
        dec.writes_rd = 1'b1;
        dec.imm        = imm_u;
        dec.alu_a_zero = 1'b1;
        dec.alu_b_imm  = 1'b1;
      end
      OP_AUIPC: begin
        dec.legal     = 1'b1;
        dec.writes_rd = 1'b1;
        dec.imm       = imm_u;
        dec.alu_a_pc  = 1'b1;
        dec.alu_b_imm = 1'b1;
      end
      OP_JAL: begin
        dec.legal      = 1'b1;
        dec.writes_rd  = 1'b1;
        dec.is_jal     = 1'b1;
        dec.imm        = imm_j;
        dec.result_sel = RESULT_LINK;
      end
      OP_JALR: begin
        dec.legal      = funct3 == 3'd0;
        dec.uses_rs1   = 1'b1;
        dec.writes_rd  = 1'b1;
        dec.is_jalr    = 1'b1;
        dec.imm        = imm_i;
        dec.result_sel = RESULT_LINK;
      end
      OP_BRANCH: begin
        dec.legal     = funct3 != 3'd2 && funct3 != 3'd3;
        dec.uses_rs1  = 1'b1;
        dec.uses_rs2  = 1'b1;
        dec.is_branch = 1'b1;
        dec.imm       = imm_b;
      end
      OP_LOAD: begin
        dec.legal     = funct3 != 3'd3 && funct3 != 3'd6 && funct3 != 3'd7;
        dec.uses_rs1  = 1'b1;
        dec.writes_rd = 1'b1;
        dec.is_load   = 1'b1;
        dec.imm       = imm_i;
      end
      OP_STORE: begin
        dec.legal    = funct3 == 3'd0 || funct3 == 3'd1 || funct3 == 3'd2;
        dec.uses_rs1 = 1'b1;
        dec.uses_rs2 = 1'b1;
        dec.is_store = 1'b1;
        dec.imm      = imm_s;
      end
      OP_IMM: begin
        dec.uses_rs1  = 1'b1;
        dec.writes_rd = 1'b1;
        dec.alu_b_imm = 1'b1;
        dec.imm       = imm_i;
        dec.legal     = 1'b1;
        case (funct3)
          3'd0: dec.alu_op = ALU_ADD;
          3'd1: begin
            dec.alu_op = ALU_SLL;
            dec.legal  = funct7 == 7'd0;
          end
          3'd2: dec.alu_op = ALU_SLT;
          3'd3: dec.alu_op = ALU_SLTU;
          3'd4: dec.alu_op = ALU_XOR;
          3'd5: begin
            dec.alu_op = funct7[5] ? ALU_SRA : ALU_SRL;
            dec.legal  = funct7 == 7'd0 || funct7 == 7'b0100000;
          end
          3'd6: dec.alu_op = ALU_OR;
          default: dec.alu_op = ALU_AND;
        endcase
      end
      OP_REG: begin
        dec.uses_rs1  = 1'b1;
        dec.uses_rs2  = 1'b1;
        dec.writes_rd = 1'b1;
        if (funct7 == 7'b0000001) begin
          dec.legal      = 1'b1;
          dec.is_muldiv  = 1'b1;
          dec.result_sel = RESULT_MD;
        end else begin
          dec.legal = funct7 == 7'd0 || (funct7 == 7'b0100000 && (funct3 == 3'd0 || funct3 == 3'd5));
          case (funct3)
            3'd0: dec.alu_op = funct7[5] ? ALU_SUB : ALU_ADD;
            3'd1: dec.alu_op = ALU_SLL;
            3'd2: dec.alu_op = ALU_SLT;
            3'd3: dec.alu_op = ALU_SLTU;
            3'd4: dec.alu_op = ALU_XOR;
            3'd5: dec.alu_op = funct7[5] ? ALU_SRA : ALU_SRL;
            3'd6: dec.alu_op = ALU_OR;
            default: dec.alu_op = ALU_AND;
          endcase
        end
      end
      OP_FENCE: begin
        // FENCE orders nothing, because there is one memory stage. FENCE.I
        // refetches the next instruction, which an older store may have
        // changed after it was fetched.
        dec.legal      = funct3 == 3'd0 || funct3 == 3'd1;
        dec.is_fence_i = funct3 == 3'd1;
      end
      OP_SYSTEM: begin
        if (funct3 == 3'd0) begin
          dec.legal     = rd == 5'd0 && rs1 == 5'd0;
          dec.is_ecall  = instr[31:20] == 12'h000;
          dec.is_ebreak = instr[31:20] == 12'h001;
          dec.is_mret   = instr[31:20] == 12'h302;
          // WFI completes at once and waits for nothing
          if (!(dec.is_ecall || dec.is_ebreak || dec.is_mret || instr[31:20] == 12'h105))
            dec.legal = 1'b0;
        end else begin
          dec.legal      = funct3 != 3'd4;
          dec.is_csr     = 1'b1;
          dec.uses_rs1   = !funct3[2];
          dec.writes_rd  = 1'b1;
          dec.result_sel = RESULT_CSR;
          dec.imm        = {20'd0, instr[31:20]};
        end
      end
      default: dec.legal = 1'b0;
    endcase
    if (!dec.legal) dec.writes_rd = 1'b0;
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic [31:0] registers [32];
  logic        w_valid;
  logic        w_writes_rd;
  logic [4:0]  w_rd;
  logic [31:0] w_result;
  logic [31:0] rs1_read;
  logic [31:0] rs2_read;

  always_ff @(posedge clk_cpu) begin
    if (w_valid && w_writes_rd && w_rd != 5'd0) registers[w_rd] <= w_result;
  end

  // Write-back bypass into decode
  always_comb begin
    if (rs1 == 5'd0)                                 rs1_read = '0;
    else if (w_valid && w_writes_rd && w_rd == rs1)  rs1_read = w_result;
    else                                             rs1_read = registers[rs1];
    if (rs2 == 5'd0)                                 rs2_read = '0;
    else if (w_valid && w_writes_rd && w_rd == rs2)  rs2_read = w_result;
    else                                             rs2_read = registers[rs2];
  end

  // ==========================================================================
  // Execute stage registers
  // ==========================================================================
  logic        e_valid;
  logic [31:0] e_pc;
  logic [31:0] e_instr;
  logic        e_fetch_fault;
  decode_t     e_dec;
  logic [4:0]  e_rd;
  logic [4:0]  e_rs1;
  logic [2:0]  e_funct3;
  logic [31:0] e_rs1_value;
  logic [31:0] e_rs2_value;

  // Load-use hazard: the load result is forwarded from write-back only
  logic load_use;

  assign load_use = e_valid && e_dec.is_load && e_rd != 5'd0
                 && ((dec.uses_rs1 && rs1 == e_rd) || (dec.uses_rs2 && rs2 == e_rd));

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_FETCH] || squash) begin
      skid_valid <= 1'b0;
    end else if (!e_stall) begin
      if (d_valid && load_use && !skid_valid) skid_valid <= 1'b1;
      else if (!load_use)                     skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_FETCH]) begin
      skid_instr <= '0;
      skid_pc    <= '0;
    end else if (!skid_valid) begin
      skid_instr <= fetch_data;
      skid_pc    <= f_pc;
    end
  end


  // Forwarding into execute
  logic        m_valid;
  logic        m_writes_rd;
  logic        m_is_load;
  logic [4:0]  m_rd;
  logic [31:0] m_result;
  logic [31:0] op_a;
  logic [31:0] op_b;

  // The forwarding selects are decided one cycle ahead from the stage
  // registers, because the compare of register numbers in execute was on
  // the critical path. While execute waits, the operands are refreshed each
  // cycle and the selects follow the stages that move on.
  logic       fwd_a_m, fwd_a_w;
  logic       fwd_b_m, fwd_b_w;
  logic [4:0] d_rs1;
  logic [4:0] d_rs2;
  logic       e_forwards;

  assign op_a = fwd_a_m ? m_result : (fwd_a_w ? w_result : e_rs1_value);
  assign op_b = fwd_b_m ? m_result : (fwd_b_w ? w_result : e_rs2_value);

  assign d_rs1      = dec.uses_rs1 ? rs1 : 5'd0;
  assign d_rs2      = dec.uses_rs2 ? rs2 : 5'd0;
  assign e_forwards = e_valid && e_dec.writes_rd && !e_dec.is_load && e_rd != 5'd0;

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_EXECUTE]) begin
      fwd_a_m <= 1'b0;
      fwd_a_w <= 1'b0;
      fwd_b_m <= 1'b0;
      fwd_b_w <= 1'b0;
    end else if (e_stall) begin
      fwd_a_m <= m_stall && fwd_a_m;
      fwd_b_m <= m_stall && fwd_b_m;
      fwd_a_w <= !m_stall && fwd_a_m;
      fwd_b_w <= !m_stall && fwd_b_m;
    end else begin
      fwd_a_m <= e_forwards && e_rd == d_rs1;
      fwd_b_m <= e_forwards && e_rd == d_rs2;
      fwd_a_w <= m_valid && m_writes_rd && m_rd == d_rs1 && d_rs1 != 5'd0;
      fwd_b_w <= m_valid && m_writes_rd && m_rd == d_rs2 && d_rs2 != 5'd0;
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_EXECUTE] || squash)  e_valid <= 1'b0;
    else if (!e_stall)    e_valid <= d_valid && !load_use;
  end

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_EXECUTE]) begin
      e_pc          <= '0;
      e_instr       <= '0;
      e_fetch_fault <= 1'b0;
      e_dec         <= '0;
      e_rd          <= '0;
      e_rs1         <= '0;
      e_funct3      <= '0;
      e_rs1_value   <= '0;
      e_rs2_value   <= '0;
    end else if (e_stall) begin
      // Operands forwarded from a stage that moves on are kept
      e_rs1_value <= op_a;
      e_rs2_value <= op_b;
    end else begin
      e_pc          <= d_pc;
      e_instr       <= instr;
      e_fetch_fault <= d_pc[31:17] != '0;
      e_dec         <= dec;
      e_rd          <= rd;
      e_rs1         <= d_rs1;
      e_funct3      <= funct3;
      e_rs1_value   <= rs1_read;
      e_rs2_value   <= rs2_read;
    end
  end

  // ==========================================================================
  // Execute
  // ==========================================================================
  // ALU
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;

  always_comb begin
    if (e_dec.alu_a_pc)        alu_a = e_pc;
    else if (e_dec.alu_a_zero) alu_a = '0;
    else                       alu_a = op_a;
  end

  assign alu_b = e_dec.alu_b_imm ? e_dec.imm : op_b;

  always_comb begin
    case (e_dec.alu_op)
      ALU_SUB:  alu_result = alu_a - alu_b;
      ALU_SLL:  alu_result = alu_a << alu_b[4:0];
      ALU_SLT:  alu_result = {31'd0, $signed(alu_a) < $signed(alu_b)};
      ALU_SLTU: alu_result = {31'd0, alu_a < alu_b};
      ALU_XOR:  alu_result = alu_a ^ alu_b;
      ALU_SRL:  alu_result = alu_a >> alu_b[4:0];
      ALU_SRA:  alu_result = $unsigned($signed(alu_a) >>> alu_b[4:0]);
      ALU_OR:   alu_result = alu_a | alu_b;
      ALU_AND:  alu_result = alu_a & alu_b;
      default:  alu_result = alu_a + alu_b;
    endcase
  end

  // Branches and jumps
  logic        branch_taken;
  logic        jump;
  logic [31:0] jump_target;
  logic [31:0] link;

  always_comb begin
    case (e_funct3)
      3'd0:    branch_taken = op_a == op_b;
      3'd1:    branch_taken = op_a != op_b;
      3'd4:    branch_taken = $signed(op_a) < $signed(op_b);
      3'd5:    branch_taken = $signed(op_a) >= $signed(op_b);
      3'd6:    branch_taken = op_a < op_b;
      default: branch_taken = op_a >= op_b;
    endcase
  end

  assign jump        = e_dec.is_jal || e_dec.is_jalr || (e_dec.is_branch && branch_taken);
  assign jump_target = ((e_dec.is_jalr ? op_a : e_pc) + e_dec.imm) & ~32'd1;
  assign link        = e_pc + 32'd4;

  // Memory address, region and alignment
  logic [31:0] mem_addr;
  logic [1:0]  region;
  logic        misaligned;
  logic        access_fault;
  logic [3:0]  byte_enable;
  logic [31:0] store_data;

  assign mem_addr = op_a + e_dec.imm;

  always_comb begin
    if (mem_addr[31:17] == '0)                region = REGION_RAM;
    else if (mem_addr[31:16] == 16'h1000)     region = REGION_ESC;
    else if (mem_addr[31:8] == 24'h20_0000 && mem_addr[7:2] <= 6'd8) region = REGION_IO;
    else                                      region = REGION_NONE;
  end

  always_comb begin
    case (e_funct3[1:0])
      2'd0: begin
        misaligned  = 1'b0;
        byte_enable = 4'b0001 << mem_addr[1:0];
        store_data  = {4{op_b[7:0]}};
      end
      2'd1: begin
        misaligned  = mem_addr[0];
        byte_enable = mem_addr[1] ? 4'b1100 : 4'b0011;
        store_data  = {2{op_b[15:0]}};
      end
      default: begin
        misaligned  = mem_addr[1:0] != 2'd0;
        byte_enable = 4'b1111;
        store_data  = op_b;
      end
    endcase
  end

  // Stores into the protected image and sub-word stores to the peripherals
  // are refused with an access fault.
  always_comb begin
    access_fault = region == REGION_NONE;
    if (e_dec.is_store && region == REGION_RAM && {15'd0, mem_addr[16:0]} < PROTECT_END)
      access_fault = 1'b1;
    if (e_dec.is_store && region == REGION_IO && e_funct3[1:0] != 2'd2)
      access_fault = 1'b1;
  end

  // ==========================================================================
  // Control and status registers
  // ==========================================================================
  logic        mstatus_mie;
  logic        mstatus_mpie;
  logic        mie_meie;
  logic        mie_mtie;
  logic [31:2] mtvec;
  logic [31:0] mscratch;
  logic [31:2] mepc;
  logic [31:0] mcause;
  logic [31:0] mtval;
  logic [63:0] mcycle;
  logic [63:0] minstret;
  logic        mip_meip;
  logic        mip_mtip;

  logic [11:0] csr_addr;
  logic [31:0] csr_rdata;
  logic        csr_known;
  logic        csr_read_only;
  logic        csr_writes;
  logic [31:0] csr_operand;
  logic [31:0] csr_wdata;

  assign csr_addr      = e_dec.imm[11:0];
  assign csr_read_only = csr_addr[11:10] == 2'b11;
  assign csr_writes    = e_funct3[1:0] == 2'd1 || e_rs1 != 5'd0 || (e_funct3[2] && e_instr[19:15] != 5'd0);
  assign csr_operand   = e_funct3[2] ? {27'd0, e_instr[19:15]} : op_a;

  always_comb begin
    csr_known = 1'b1;
    csr_rdata = '0;
    case (csr_addr)
      12'h300: csr_rdata = {19'd0, 2'b11, 3'd0, mstatus_mpie, 3'd0, mstatus_mie, 3'd0};
      12'h301: csr_rdata = 32'h4000_1100;
      12'h304: csr_rdata = {20'd0, mie_meie, 3'd0, mie_mtie, 7'd0};
      12'h305: csr_rdata = {mtvec, 2'b00};
      12'h310: csr_rdata = '0;
      12'h340: csr_rdata = mscratch;
      12'h341: csr_rdata = {mepc, 2'b00};
      12'h342: csr_rdata = mcause;
      12'h343: csr_rdata = mtval;
      12'h344: csr_rdata = {20'd0, mip_meip, 3'd0, mip_mtip, 7'd0};
      12'hB00, 12'hC00: csr_rdata = mcycle[31:0];
      12'hB02, 12'hC02: csr_rdata = minstret[31:0];
      12'hB80, 12'hC80: csr_rdata = mcycle[63:32];
      12'hB82, 12'hC82: csr_rdata = minstret[63:32];
      12'hF11, 12'hF12, 12'hF13, 12'hF14: csr_rdata = '0;
      default: csr_known = 1'b0;
    endcase
  end

  always_comb begin
    case (e_funct3[1:0])
      2'd1:    csr_wdata = csr_operand;
      2'd2:    csr_wdata = csr_rdata | csr_operand;
      default: csr_wdata = csr_rdata & ~csr_operand;
    endcase
  end

  // ==========================================================================
  // Traps
  // ==========================================================================
  logic        exception;
  logic [3:0]  exception_cause;
  logic [31:0] exception_value;
  logic        interrupt;
  logic [3:0]  interrupt_cause;
  logic        md_busy;
  logic        md_done;
  logic [31:0] md_result;

  always_comb begin
    exception       = 1'b1;
    exception_cause = CAUSE_ILLEGAL;
    exception_value = '0;
    if (e_fetch_fault) begin
      exception_cause = CAUSE_FETCH_FAULT;
      exception_value = e_pc;
    end else if (!e_dec.legal || (e_dec.is_csr && (!csr_known || (csr_read_only && csr_writes)))) begin
      exception_cause = CAUSE_ILLEGAL;
      exception_value = e_instr;
    end else if (e_dec.is_ecall) begin
      exception_cause = CAUSE_ECALL;
    end else if (e_dec.is_ebreak) begin
      exception_cause = CAUSE_BREAKPOINT;
      exception_value = e_pc;
    end else if (jump && jump_target[1]) begin
      exception_cause = CAUSE_FETCH_MISALIGNED;
      exception_value = jump_target;
    end else if ((e_dec.is_load || e_dec.is_store) && misaligned) begin
      exception_cause = e_dec.is_store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;
      exception_value = mem_addr;
    end else if ((e_dec.is_load || e_dec.is_store) && access_fault) begin
      exception_cause = e_dec.is_store ? CAUSE_STORE_FAULT : CAUSE_LOAD_FAULT;
      exception_value = mem_addr;
    end else begin
      exception = 1'b0;
    end
  end

  // An interrupt is taken on the instruction in execute, which is then not
  // executed, and never while a multiply or divide is under way.
  logic irq_pending;

  assign irq_pending     = mstatus_mie && ((mip_meip && mie_meie) || (mip_mtip && mie_mtie));
  assign interrupt_cause = (mip_meip && mie_meie) ? CAUSE_IRQ_EXTERNAL : CAUSE_IRQ_TIMER;
  assign interrupt       = e_valid && !m_stall && !md_busy && irq_pending;

  assign e_stall  = m_stall || (e_valid && e_dec.is_muldiv && !md_done);
  assign trap     = interrupt || (e_valid && !e_stall && exception);
  assign e_fire   = e_valid && !e_stall && !trap;
  assign redirect = trap || (e_fire && (jump || e_dec.is_mret || e_dec.is_fence_i));

  always_comb begin
    if (trap)              redirect_pc = {mtvec, 2'b00};
    else if (e_dec.is_mret) redirect_pc = {mepc, 2'b00};
    else if (e_dec.is_fence_i) redirect_pc = link;
    else                   redirect_pc = jump_target;
  end

  // CSR updates
  logic csr_write_now;

  assign csr_write_now = e_fire && e_dec.is_csr && csr_writes;

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_CSR]) begin
      mstatus_mie  <= 1'b0;
      mstatus_mpie <= 1'b0;
      mie_meie     <= 1'b0;
      mie_mtie     <= 1'b0;
      mtvec        <= '0;
      mscratch     <= '0;
      mepc         <= '0;
      mcause       <= '0;
      mtval        <= '0;
      mcycle       <= '0;
      minstret     <= '0;
      mip_meip     <= 1'b0;
      mip_mtip     <= 1'b0;
    end else begin
      mip_meip <= irq_external;
      mip_mtip <= irq_timer;

      mcycle <= mcycle + 64'd1;
      if (e_fire) minstret <= minstret + 64'd1;

      if (trap) begin
        mepc         <= e_pc[31:2];
        mcause       <= interrupt ? {1'b1, 27'd0, interrupt_cause} : {28'd0, exception_cause};
        mtval        <= interrupt ? '0 : exception_value;
        mstatus_mpie <= mstatus_mie;
        mstatus_mie  <= 1'b0;
      end else if (e_fire && e_dec.is_mret) begin
        mstatus_mie  <= mstatus_mpie;
        mstatus_mpie <= 1'b1;
      end else if (csr_write_now) begin
        case (csr_addr)
          12'h300: begin
            mstatus_mie  <= csr_wdata[3];
            mstatus_mpie <= csr_wdata[7];
          end
          12'h304: begin
            mie_meie <= csr_wdata[11];
            mie_mtie <= csr_wdata[7];
          end
          12'h305: mtvec    <= csr_wdata[31:2];
          12'h340: mscratch <= csr_wdata;
          12'h341: mepc     <= csr_wdata[31:2];
          12'h342: mcause   <= csr_wdata;
          12'h343: mtval    <= csr_wdata;
          12'hB00: mcycle[31:0]    <= csr_wdata;
          12'hB80: mcycle[63:32]   <= csr_wdata;
          12'hB02: minstret[31:0]  <= csr_wdata;
          12'hB82: minstret[63:32] <= csr_wdata;
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Multiply and divide
  // ==========================================================================
  cpu_muldiv muldiv (
    .clk_cpu   (clk_cpu),
    .reset     (reset[RESET_MULDIV]),
    .start     (e_valid && e_dec.is_muldiv && !md_busy && !m_stall && !irq_pending),
    .funct3    (e_funct3),
    .operand_a (op_a),
    .operand_b (op_b),
    .accept    (e_fire),
    .busy      (md_busy),
    .done      (md_done),
    .result    (md_result)
  );

  // ==========================================================================
  // Memory accesses issued from execute
  // ==========================================================================
  logic access_now;

  // A legal load or store can only trap on its own address or on an
  // interrupt, so the RAM enables leave out the branch and CSR terms.
  assign access_now = e_valid && !e_stall && !interrupt && !e_fetch_fault && e_dec.legal
                   && (e_dec.is_load || e_dec.is_store) && !misaligned && !access_fault;

  assign ram_enable = access_now && region == REGION_RAM;
  assign ram_write  = ram_enable && e_dec.is_store ? byte_enable : 4'b0000;
  assign ram_word   = mem_addr[16:2];
  assign ram_wdata  = store_data;

  assign io_enable  = access_now && region == REGION_IO;
  assign io_write   = e_dec.is_store;
  assign io_word    = mem_addr[7:2];
  assign io_wdata   = op_b;

  // ==========================================================================
  // Memory stage
  // ==========================================================================
  logic [1:0]  m_region;
  logic        m_is_store;
  logic [2:0]  m_funct3;
  logic [1:0]  m_offset;
  logic [3:0]  m_be;
  logic [31:0] m_wdata;
  logic [15:2] m_word;
  logic [31:0] e_result;

  always_comb begin
    case (e_dec.result_sel)
      RESULT_LINK: e_result = link;
      RESULT_CSR:  e_result = csr_rdata;
      RESULT_MD:   e_result = md_result;
      RESULT_ALU:  e_result = alu_result;
      default:     e_result = alu_result;
    endcase
  end

  assign m_stall = m_valid && m_region == REGION_ESC && (m_is_load || m_is_store) && !esc_done;

  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_MEMORY]) begin
      m_valid     <= 1'b0;
      m_writes_rd <= 1'b0;
      m_is_load   <= 1'b0;
      m_is_store  <= 1'b0;
      m_rd        <= '0;
      m_result    <= '0;
      m_region    <= REGION_RAM;
      m_funct3    <= '0;
      m_offset    <= '0;
      m_be        <= '0;
      m_wdata     <= '0;
      m_word      <= '0;
    end else if (!m_stall) begin
      m_valid     <= e_fire;
      m_writes_rd <= e_dec.writes_rd && e_rd != 5'd0;
      m_is_load   <= e_dec.is_load;
      m_is_store  <= e_dec.is_store;
      m_rd        <= e_rd;
      m_result    <= e_result;
      m_region    <= region;
      m_funct3    <= e_funct3;
      m_offset    <= mem_addr[1:0];
      m_be        <= byte_enable;
      m_wdata     <= store_data;
      m_word      <= mem_addr[15:2];
    end
  end

  assign esc_req   = m_valid && m_region == REGION_ESC && (m_is_load || m_is_store);
  assign esc_we    = m_is_store;
  assign esc_word  = m_word;
  assign esc_be    = m_be;
  assign esc_wdata = m_wdata;

  // Load data alignment
  logic [31:0] load_word;
  logic [15:0] load_shifted;
  logic [31:0] load_value;

  always_comb begin
    case (m_region)
      REGION_ESC: load_word = esc_rdata;
      REGION_IO:  load_word = io_rdata;
      default:    load_word = ram_rdata;
    endcase
    load_shifted = 16'(load_word >> (8 * m_offset));
    case (m_funct3)
      3'd0:    load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'd1:    load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'd4:    load_value = {24'd0, load_shifted[7:0]};
      3'd5:    load_value = {16'd0, load_shifted[15:0]};
      default: load_value = load_word;
    endcase
  end

  // ==========================================================================
  // Write-back stage
  // ==========================================================================
  always_ff @(posedge clk_cpu) begin
    if (reset[RESET_MEMORY]) begin
      w_valid     <= 1'b0;
      w_writes_rd <= 1'b0;
      w_rd        <= '0;
      w_result    <= '0;
    end else begin
      w_valid     <= m_valid && !m_stall;
      w_writes_rd <= m_writes_rd;
      w_rd        <= m_rd;
      w_result    <= m_is_load ? load_value : m_result;
    end
  end

endmodule
