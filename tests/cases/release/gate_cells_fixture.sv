// ============================================================================
// gate_cells_fixture.sv
// Block RAM and multiplier shapes for the cell model check
// ============================================================================

module gate_cells_fixture (
  input  logic               clk,
  input  logic               a_enable,
  input  logic               a_write,
  input  logic [10:0]        a_address,
  input  logic [8:0]         a_wdata,
  output logic [8:0]         a_rdata,
  input  logic               b_enable,
  input  logic               b_write,
  input  logic [10:0]        b_address,
  input  logic [8:0]         b_wdata,
  output logic [8:0]         b_rdata,
  input  logic               w_enable,
  input  logic [1:0]         w_write,
  input  logic [9:0]         w_address,
  input  logic [17:0]        w_wdata,
  output logic [17:0]        w_rdata,
  input  logic               d_enable,
  input  logic               d_write,
  input  logic [14:0]        d_address,
  input  logic [1:0]         d_wdata,
  output logic [1:0]         d_rdata,
  input  logic [14:0]        f_address,
  output logic [1:0]         f_rdata,
  input  logic [3:0]         q_write,
  input  logic [8:0]         q_waddress,
  input  logic [35:0]        q_wdata,
  input  logic [8:0]         q_raddress,
  output logic [35:0]        q_rdata,
  input  logic signed [17:0] m_a,
  input  logic signed [17:0] m_b,
  input  logic [17:0]        m_c,
  output logic [35:0]        m_signed,
  output logic [35:0]        m_unsigned
);

  // 2048 x 9, both ports read and write, with initial contents
  (* no_rw_check *)
  logic [8:0] bytes [2048];

  initial for (int i = 0; i < 2048; i++) bytes[i] = 9'((i * 37 + 5) ^ (i >> 3));

  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) bytes[a_address] <= a_wdata;
      a_rdata <= bytes[a_address];
    end
  end

  always_ff @(posedge clk) begin
    if (b_enable) begin
      if (b_write) bytes[b_address] <= b_wdata;
      b_rdata <= bytes[b_address];
    end
  end

  // 1024 x 18 with two byte enables
  logic [17:0] words [1024];

  initial for (int i = 0; i < 1024; i++) words[i] = 18'(i * 613 + 11);

  always_ff @(posedge clk) begin
    if (w_enable) begin
      if (w_write[0]) words[w_address][8:0]  <= w_wdata[8:0];
      if (w_write[1]) words[w_address][17:9] <= w_wdata[17:9];
      w_rdata <= words[w_address];
    end
  end

  // 32768 x 2 with a read-only port, as the CPU RAM, mapped at width 1
  logic [1:0] deep [32768];

  initial begin
    for (int i = 0; i < 32768; i++) deep[i] = 2'(i ^ (i >> 5));
  end

  always_ff @(posedge clk) f_rdata <= deep[f_address];

  always_ff @(posedge clk) begin
    if (d_enable) begin
      if (d_write) deep[d_address] <= d_wdata;
      d_rdata <= deep[d_address];
    end
  end

  // 512 x 36 with four byte enables, as an event FIFO
  logic [35:0] queue [512];

  initial for (int i = 0; i < 512; i++) queue[i] = {i[8:0], 18'(i * 7), i[8:0]};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (q_write[lane]) queue[q_waddress][9*lane +: 9] <= q_wdata[9*lane +: 9];
    q_rdata <= queue[q_raddress];
  end

  // Signed and unsigned products
  always_ff @(posedge clk) begin
    m_signed   <= 36'(m_a * m_b);
    m_unsigned <= 36'({18'd0, m_c} * {18'd0, 18'(m_b)});
  end

endmodule
