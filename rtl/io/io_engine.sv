// ============================================================================
// io_engine.sv
// Sixteen encoder channels and their process data records
// ============================================================================

module io_engine
  import floe_esc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Pins
  input  logic [15:0]       ch_a_pin,
  input  logic [15:0]       ch_b_pin,
  input  logic [15:0]       ch_z_pin,
  output logic [15:0]       ch_out_pin,

  // Time and triggers
  input  logic [63:0]       system_time,
  input  logic              sync0_pulse,
  input  logic              sync0_active,
  input  logic              frame_start,

  // SyncManagers
  input  sm_cfg_t           sm_cfg [NUM_SM],
  input  logic [NUM_SM-1:0] sm_pdi_events,

  // Safe state
  input  logic              outputs_enable,

  // Port B client
  output logic              pb_req,
  output logic              pb_we,
  output logic [15:0]       pb_addr,
  output logic [3:0]        pb_be,
  output logic [31:0]       pb_wdata,
  input  logic              pb_ack,
  input  logic [31:0]       pb_rdata,
  input  logic [3:0]        pb_refused,
  input  logic [3:0]        pb_perr
);

  // ==========================================================================
  // Sizes and fixed addresses
  // ==========================================================================

  localparam int CHANNELS = NUM_CHANNELS;

  localparam logic [15:0] INPUT_LENGTH     = 16'd256;
  localparam logic [15:0] OUTPUT_LENGTH    = 16'd64;
  localparam logic [15:0] INPUT_COPY_BASE  = 16'hFE00;
  localparam logic [15:0] OUTPUT_COPY_BASE = 16'hFF00;
  localparam logic [15:0] STATUS_ADDR      = 16'hFF40;

  localparam int INPUT_SM  = 3;
  localparam int OUTPUT_SM = 2;

  // Three 10 ns samples of the synchronizer output follow the first, and
  // the latch cycle is the one that sees the fourth. The pin edge lies in
  // the cycle before the first synchronizer flip-flop takes it.
  localparam logic [39:0] FILTER_DELAY = 40'd50;

  // ==========================================================================
  // Run condition
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    INPUT_WRITE,
    OUTPUT_READ,
    OUTPUT_APPLY,
    OUTPUT_COPY,
    STATUS_WRITE
  } job_state_e;

  job_state_e state;

  // The buffer starts are held while a job runs, so a job never moves
  // between two buffers.
  logic run;
  logic input_ok;
  logic output_ok;
  logic [13:0] input_start;
  logic [13:0] output_start;
  sm_cfg_t     input_cfg;
  sm_cfg_t     output_cfg;

  assign input_cfg  = sm_cfg[INPUT_SM];
  assign output_cfg = sm_cfg[OUTPUT_SM];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_ok     <= 1'b0;
      output_ok    <= 1'b0;
      input_start  <= '0;
      output_start <= '0;
    end else begin
      input_ok     <= input_cfg.enable && !input_cfg.pdi_deactivate
                   && input_cfg.mode == SM_MODE_BUFFERED
                   && input_cfg.direction == SM_DIR_READ
                   && input_cfg.length == INPUT_LENGTH
                   && input_cfg.phys_start[1:0] == 2'b00;
      output_ok    <= output_cfg.enable && !output_cfg.pdi_deactivate
                   && output_cfg.mode == SM_MODE_BUFFERED
                   && output_cfg.direction == SM_DIR_WRITE
                   && output_cfg.irq_pdi
                   && output_cfg.length == OUTPUT_LENGTH
                   && output_cfg.phys_start[1:0] == 2'b00;
      if (state == IDLE) begin
        input_start  <= input_cfg.phys_start[15:2];
        output_start <= output_cfg.phys_start[15:2];
      end
    end
  end

  assign run = input_ok && output_ok;

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [39:0] latch_time;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) latch_time <= '0;
    else             latch_time <= system_time[39:0] - FILTER_DELAY;
  end

  logic [CHANNELS-1:0] apply;
  logic [7:0]          apply_ack [CHANNELS];
  logic [CHANNELS-1:0] apply_clear_overflow;
  logic [CHANNELS-1:0] apply_clear_error;

  logic [31:0] count [CHANNELS];
  logic [2:0]  filtered [CHANNELS];
  logic [CHANNELS-1:0] overflow;
  logic [CHANNELS-1:0] quad_error;
  logic [CHANNELS-1:0] head_valid;
  logic [7:0]  head_sequence [CHANNELS];
  logic [7:0]  level [CHANNELS];
  logic [31:0] head_count [CHANNELS];
  logic [39:0] head_time [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    io_channel u_channel (
      .clk_core             (clk_core),
      .rst_core_n           (rst_core_n),
      .a_pin                (ch_a_pin[c]),
      .b_pin                (ch_b_pin[c]),
      .z_pin                (ch_z_pin[c]),
      .latch_time           (latch_time),
      .apply                (apply[c]),
      .apply_ack            (apply_ack[c]),
      .apply_clear_overflow (apply_clear_overflow[c]),
      .apply_clear_error    (apply_clear_error[c]),
      .count                (count[c]),
      .filtered             (filtered[c]),
      .overflow             (overflow[c]),
      .quad_error           (quad_error[c]),
      .head_valid           (head_valid[c]),
      .head_sequence        (head_sequence[c]),
      .level                (level[c]),
      .head_count           (head_count[c]),
      .head_time            (head_time[c])
    );
  end

  // ==========================================================================
  // Job control
  // ==========================================================================

  logic       trigger;
  logic       input_due;
  logic       output_event;
  logic       output_due;
  logic       output_blocked;
  logic       last_was_output;
  logic       start_input;
  logic       start_output;
  logic [6:0] index;
  logic       record_ok [CHANNELS];

  // Without distributed clocks the records follow the frames
  assign trigger      = sync0_active ? sync0_pulse : frame_start;
  assign output_due   = run && output_event && !output_blocked;
  assign start_input  = state == IDLE && input_due && !(output_due && !last_was_output);
  assign start_output = state == IDLE && output_due && !start_input;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      output_event <= 1'b0;
      input_due    <= 1'b0;
    end else begin
      output_event <= sm_pdi_events[OUTPUT_SM];
      if (!run || start_input) input_due <= 1'b0;
      else if (trigger)        input_due <= 1'b1;
    end
  end

  // ==========================================================================
  // Input record snapshot
  // ==========================================================================

  // Taken in the cycle in which an input job starts, the record time. The
  // registers follow the channels in every idle cycle and hold through a job,
  // which gives the same values as a load at the start and keeps the decode
  // of the job start off their 750 enables. Only an input job reads them.
  logic [31:0] snap_count [CHANNELS];
  logic [6:0]  snap_status [CHANNELS];
  logic [7:0]  snap_level [CHANNELS];
  logic [CHANNELS-1:0] outputs;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        snap_count[c]  <= '0;
        snap_status[c] <= '0;
        snap_level[c]  <= '0;
      end
    end else if (state == IDLE) begin
      for (int c = 0; c < CHANNELS; c++) begin
        snap_count[c]  <= count[c];
        snap_status[c] <= {outputs[c], filtered[c], quad_error[c], overflow[c], head_valid[c]};
        snap_level[c]  <= level[c];
      end
    end
  end

  // ==========================================================================
  // Input word pipeline
  // ==========================================================================

  // Word index i of an input job is channel i[5:2], word i[1:0], and i[6]
  // selects the copy. The two stages run ahead of port B, so the next word
  // is ready when the current access is acknowledged.
  logic [6:0]  fetch_index;
  logic [1:0]  fetch_age;
  logic        fetch_ready;

  logic [31:0] pick_count;
  logic [31:0] pick_head_count;
  logic [39:0] pick_head_time;
  logic [7:0]  pick_sequence;
  logic [6:0]  pick_status;
  logic [7:0]  pick_level;
  logic [1:0]  pick_word;
  logic [15:0] pick_addr;

  logic [31:0] next_word;
  logic [15:0] next_addr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pick_count      <= '0;
      pick_head_count <= '0;
      pick_head_time  <= '0;
      pick_sequence   <= '0;
      pick_status     <= '0;
      pick_level      <= '0;
      pick_word       <= '0;
      pick_addr       <= '0;
      next_word       <= '0;
      next_addr       <= '0;
    end else begin
      pick_count      <= snap_count[fetch_index[5:2]];
      pick_head_count <= head_count[fetch_index[5:2]];
      pick_head_time  <= head_time[fetch_index[5:2]];
      pick_sequence   <= head_sequence[fetch_index[5:2]];
      pick_status     <= snap_status[fetch_index[5:2]];
      pick_level      <= snap_level[fetch_index[5:2]];
      pick_word       <= fetch_index[1:0];
      pick_addr       <= fetch_index[6] ? INPUT_COPY_BASE | {8'd0, fetch_index[5:0], 2'b00}
                                        : {input_start + 14'(fetch_index[5:0]), 2'b00};

      // Head fields are zero unless the snapshot saw a valid head
      case (pick_word)
        2'd0:    next_word <= pick_count;
        2'd1:    next_word <= pick_status[0] ? pick_head_count : 32'd0;
        2'd2:    next_word <= pick_status[0] ? pick_head_time[31:0] : 32'd0;
        default: next_word <= {pick_level, 1'b0, pick_status,
                               pick_status[0] ? {pick_sequence, pick_head_time[39:32]} : 16'd0};
      endcase
      next_addr <= pick_addr;
    end
  end

  assign fetch_ready = fetch_age == 2'd2;

  // ==========================================================================
  // Output records
  // ==========================================================================

  // The read words shift in at the top, so after sixteen reads record c is
  // in entry c. The copy writes rotate the same chain and send entry 0.
  logic [31:0] record [CHANNELS];
  logic        rotate;
  logic        read_done;

  assign read_done = state == OUTPUT_READ && pb_req && pb_ack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        record[c]    <= '0;
        record_ok[c] <= 1'b0;
      end
    end else if (read_done || rotate) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        record[c]    <= record[c + 1];
        record_ok[c] <= record_ok[c + 1];
      end
      record[CHANNELS - 1]    <= read_done ? pb_rdata : record[0];
      record_ok[CHANNELS - 1] <= read_done ? pb_perr == 4'd0 && pb_refused == 4'd0 : record_ok[0];
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      apply[c]                = state == OUTPUT_APPLY && record_ok[c];
      apply_ack[c]            = record[c][15:8];
      apply_clear_overflow[c] = record[c][1];
      apply_clear_error[c]    = record[c][2];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A disabled output drops at once and takes the staging value with it.
  // Without distributed clocks an applied record drives the pins directly
  // and still updates the staging value, so a later change to SYNC0 mode
  // starts from the value on the pins.
  logic [CHANNELS-1:0] staging;
  logic [CHANNELS-1:0] applied_value;
  logic [CHANNELS-1:0] applied_mask;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      applied_value[c] = record[c][0];
      applied_mask[c]  = apply[c];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staging <= '0;
      outputs <= '0;
    end else if (!outputs_enable) begin
      staging <= '0;
      outputs <= '0;
    end else begin
      if (sync0_active && sync0_pulse)
        outputs <= staging;
      else if (!sync0_active)
        outputs <= (outputs & ~applied_mask) | (applied_value & applied_mask);
      staging <= (staging & ~applied_mask) | (applied_value & applied_mask);
    end
  end

  assign ch_out_pin = outputs;

  // ==========================================================================
  // Port B sequence
  // ==========================================================================

  logic [15:0] in_sets;
  logic [15:0] out_applies;
  logic        accepted;
  logic        aborting;

  assign accepted = pb_req && pb_ack;
  assign aborting = !run;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state           <= IDLE;
      index           <= '0;
      fetch_index     <= '0;
      fetch_age       <= '0;
      pb_req          <= 1'b0;
      pb_we           <= 1'b0;
      pb_addr         <= '0;
      pb_be           <= '0;
      pb_wdata        <= '0;
      rotate          <= 1'b0;
      output_blocked  <= 1'b0;
      last_was_output <= 1'b0;
      in_sets         <= '0;
      out_applies     <= '0;
    end else begin
      if (fetch_age != 2'd2) fetch_age <= fetch_age + 2'd1;
      rotate <= 1'b0;

      // A refused first read leaves the event set, so the job waits for the
      // event to drop instead of reading again at once.
      if (!output_event || !run) output_blocked <= 1'b0;

      case (state)
        IDLE: begin
          index <= '0;
          if (start_input) begin
            state           <= INPUT_WRITE;
            fetch_index     <= '0;
            fetch_age       <= '0;
            last_was_output <= 1'b0;
          end else if (start_output) begin
            state           <= OUTPUT_READ;
            last_was_output <= 1'b1;
            pb_req          <= 1'b1;
            pb_we           <= 1'b0;
            pb_be           <= 4'b1111;
            pb_addr         <= {output_start, 2'b00};
          end
        end

        // 64 words into the SyncManager 3 buffer, then 64 into the copy
        INPUT_WRITE: begin
          if (accepted) begin
            index <= index + 7'd1;
            if (aborting) begin
              pb_req <= 1'b0;
              state  <= IDLE;
            end else if (index == 7'd127) begin
              pb_req   <= 1'b1;
              pb_addr  <= STATUS_ADDR;
              pb_wdata <= {in_sets + 16'd1, out_applies};
              in_sets  <= in_sets + 16'd1;
              state    <= STATUS_WRITE;
            end else if (fetch_ready) begin
              pb_addr     <= next_addr;
              pb_wdata    <= next_word;
              fetch_index <= fetch_index + 7'd1;
              fetch_age   <= '0;
            end else begin
              pb_req <= 1'b0;
            end
          end else if (!pb_req && fetch_ready) begin
            pb_req      <= 1'b1;
            pb_we       <= 1'b1;
            pb_be       <= 4'b1111;
            pb_addr     <= next_addr;
            pb_wdata    <= next_word;
            fetch_index <= fetch_index + 7'd1;
            fetch_age   <= '0;
          end
        end

        // Sixteen words of the SyncManager 2 buffer
        OUTPUT_READ: begin
          if (accepted) begin
            index <= index + 7'd1;
            if (aborting || (index == 7'd0 && pb_refused != 4'd0)) begin
              pb_req         <= 1'b0;
              output_blocked <= !aborting;
              state          <= IDLE;
            end else if (index == 7'd15) begin
              pb_req <= 1'b0;
              state  <= OUTPUT_APPLY;
            end else begin
              pb_addr <= {output_start + 14'(index[3:0] + 4'd1), 2'b00};
            end
          end
        end

        OUTPUT_APPLY: begin
          index       <= '0;
          out_applies <= out_applies + 16'd1;
          state       <= OUTPUT_COPY;
        end

        // Applied records only, rotated through entry 0
        OUTPUT_COPY: begin
          if (pb_req) begin
            if (accepted) begin
              pb_req <= 1'b0;
              rotate <= 1'b1;
              index  <= index + 7'd1;
            end
          end else if (!rotate) begin
            if (index == 7'd16) begin
              pb_req   <= 1'b1;
              pb_we    <= 1'b1;
              pb_be    <= 4'b1111;
              pb_addr  <= STATUS_ADDR;
              pb_wdata <= {in_sets, out_applies};
              state    <= STATUS_WRITE;
            end else if (record_ok[0]) begin
              pb_req   <= 1'b1;
              pb_we    <= 1'b1;
              pb_be    <= 4'b1111;
              pb_addr  <= OUTPUT_COPY_BASE | {10'd0, index[3:0], 2'b00};
              pb_wdata <= record[0];
            end else begin
              rotate <= 1'b1;
              index  <= index + 7'd1;
            end
          end
        end

        STATUS_WRITE: begin
          if (accepted) begin
            pb_req <= 1'b0;
            state  <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
