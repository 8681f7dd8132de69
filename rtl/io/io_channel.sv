// ============================================================================
// io_channel.sv
// Encoder channel with filter, counter and event FIFO
// ============================================================================

module io_channel (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Pins, raw
  input  logic        a_pin,
  input  logic        b_pin,
  input  logic        z_pin,

  // System time of the previous cycle minus the filter delay
  input  logic [39:0] latch_time,

  // Applied output record
  input  logic        apply,
  input  logic [7:0]  apply_ack,
  input  logic        apply_clear_overflow,
  input  logic        apply_clear_error,

  // State for the input record
  output logic [31:0] count,
  output logic [2:0]  filtered,
  output logic        overflow,
  output logic        quad_error,
  output logic        head_valid,
  output logic [7:0]  head_sequence,
  output logic [7:0]  level,
  output logic [31:0] head_count,
  output logic [39:0] head_time
);

  // ==========================================================================
  // Synchronizer and filter
  // ==========================================================================

  localparam int FIFO_DEPTH = 512;

  logic [2:0] sample;
  logic [2:0] history [3];
  logic [1:0] settle;
  logic       settled;
  logic [2:0] agree;
  logic [2:0] change;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk_core),
    .d   ({z_pin, b_pin, a_pin}),
    .q   (sample)
  );

  assign settled = settle == 2'd3;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      agree[i]  = sample[i] == history[0][i] && sample[i] == history[1][i]
               && sample[i] == history[2][i];
      change[i] = settled && agree[i] && sample[i] != filtered[i];
    end
  end

  // The filtered levels follow the samples for the first cycles after reset
  // without counting, so a level that is already high at reset release is
  // never taken for an edge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < 3; i++) history[i] <= '0;
      settle   <= '0;
      filtered <= '0;
    end else begin
      history[0] <= sample;
      history[1] <= history[0];
      history[2] <= history[1];
      if (!settled) begin
        settle   <= settle + 2'd1;
        filtered <= sample;
      end else begin
        for (int i = 0; i < 3; i++) if (change[i]) filtered[i] <= sample[i];
      end
    end
  end

  // ==========================================================================
  // Quadrature count
  // ==========================================================================

  logic        step;
  logic        step_up;
  logic        both;
  logic [31:0] count_next;
  logic        z_rise;

  assign both    = change[0] && change[1];
  assign step    = change[0] ^ change[1];
  assign step_up = change[0] ? sample[0] != filtered[1] : sample[1] == filtered[0];

  assign count_next = !step ? count : step_up ? count + 32'd1 : count - 32'd1;
  assign z_rise     = change[2] && sample[2];

  // ==========================================================================
  // Latch
  // ==========================================================================

  logic        latch_q;
  logic [31:0] latch_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count       <= '0;
      latch_q     <= 1'b0;
      latch_count <= '0;
    end else begin
      count       <= count_next;
      latch_q     <= z_rise;
      latch_count <= count_next;
    end
  end

  // ==========================================================================
  // Event FIFO
  // ==========================================================================

  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic [9:0]  used;
  logic [9:0]  shown;
  logic        full;
  logic        push;
  logic [1:0]  push_q;
  logic        pop;
  logic [1:0]  pop_q;
  logic [71:0] block_out;
  logic [71:0] head_entry;

  // Collisions between the two ports are never read, because an entry is
  // counted two cycles after its write.
  (* no_rw_check *)
  logic [71:0] memory [FIFO_DEPTH];

  initial begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) memory[entry] = '0;
  end

  always_ff @(posedge clk_core) begin
    if (push) memory[write_ptr] <= {latch_count, latch_time};
  end

  // The block output takes over 4 ns, so it is registered before it
  // leaves the channel.
  always_ff @(posedge clk_core) begin
    block_out  <= memory[read_ptr];
    head_entry <= block_out;
  end

  assign full = used[9];
  assign push = latch_q && !full;

  // The head is valid from the cycle in which head_entry shows it. A pop
  // moves the read address at its clock edge, so the old entry stays in
  // head_entry for two more cycles, which pop_q covers.
  assign head_valid = shown != 10'd0 && pop_q == 2'b00;
  assign pop        = apply && head_valid && apply_ack == head_sequence;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      used          <= '0;
      shown         <= '0;
      push_q        <= '0;
      pop_q         <= '0;
      head_sequence <= 8'd1;
    end else begin
      push_q <= {push_q[0], push};
      pop_q  <= {pop_q[0], pop};
      if (push) write_ptr <= write_ptr + 9'd1;
      if (pop)  read_ptr  <= read_ptr + 9'd1;
      used  <= used + 10'(push) - 10'(pop);
      shown <= shown + 10'(push_q[1]) - 10'(pop);
      if (pop) head_sequence <= head_sequence == 8'd255 ? 8'd1 : head_sequence + 8'd1;
    end
  end

  assign level      = shown[9:8] != 2'd0 ? 8'd255 : shown[7:0];
  assign head_count = head_entry[71:40];
  assign head_time  = head_entry[39:0];

  // ==========================================================================
  // Flags
  // ==========================================================================

  // Each clear acts on a 0-to-1 change between applied records, never on a
  // level. A flag set in the same cycle as its clear stays set.
  logic clear_overflow_last;
  logic clear_error_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow            <= 1'b0;
      quad_error          <= 1'b0;
      clear_overflow_last <= 1'b0;
      clear_error_last    <= 1'b0;
    end else begin
      if (apply) begin
        clear_overflow_last <= apply_clear_overflow;
        clear_error_last    <= apply_clear_error;
      end

      if (latch_q && full)
        overflow <= 1'b1;
      else if (apply && apply_clear_overflow && !clear_overflow_last)
        overflow <= 1'b0;

      if (both)
        quad_error <= 1'b1;
      else if (apply && apply_clear_error && !clear_error_last)
        quad_error <= 1'b0;
    end
  end

endmodule
