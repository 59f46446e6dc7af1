// ---------------------------------------------------------------------------
// ufd_collector.sv : report inputs, output buffer and window trailer
// ---------------------------------------------------------------------------

module ufd_collector
  import ufd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [TILES-1:0]            port_reset,
  input  logic [TILES-1:0]            rpt_valid,
  input  logic [TILES-1:0][RPT_W-1:0] rpt_data,
  output logic [TILES-1:0]            rpt_credit,

  output logic                        carry_valid,
  output logic [6:0]                  carry_check,

  input  logic                        trailer_request,
  input  logic [STEP_W-1:0]           trailer_steps,
  output logic                        trailer_done,
  output logic                        inputs_idle,

  output logic                        cor_valid,
  output logic [31:0]                 cor_data,
  input  logic                        cor_ready
);

  localparam int PTR_W       = $clog2(OUTPUT_DEPTH);
  localparam int LEVEL_W_OUT = $clog2(OUTPUT_DEPTH + 1);
  localparam int ENTRY_W     = 12;

  logic                    rst_n_q;
  logic [ENTRY_W-1:0]      entry_q [TILES][CREDITS];
  logic [ENTRY_W-1:0]      entry_next [TILES][CREDITS];
  logic [CREDITS-1:0]      held_q [TILES];
  logic [CREDITS-1:0]      shifted_held [TILES];
  logic [CREDITS-1:0]      free_slot [TILES];
  logic [TILES-1:0]        credit_q;

  logic [TILES-1:0]        head_valid;
  logic [ENTRY_W-1:0]      head [TILES];
  logic [TILES-1:0]        eligible;
  logic [TILES-1:0]        grant;
  logic [2:0]              last_q;
  logic                    pop_any;
  logic [ENTRY_W-1:0]      pop_entry;
  logic                    pop_carry;

  logic [31:0]             fifo_q [OUTPUT_DEPTH];
  logic [PTR_W-1:0]        fifo_wr_q;
  logic [PTR_W-1:0]        fifo_rd_q;
  logic [LEVEL_W_OUT-1:0]  fifo_level_q;
  logic                    fifo_space;
  logic                    push;
  logic [31:0]             push_word;
  logic                    push_q;
  logic [31:0]             push_word_q;
  logic [LEVEL_W_OUT-1:0]  level_kept;
  logic                    advance;
  logic                    pop_fifo;
  logic                    out_valid_q;
  logic [31:0]             out_data_q;

  logic [WINDOW_NUM_W-1:0] window_q;
  logic [COUNT_W-1:0]      count_q;
  logic                    carry_valid_q;
  logic [6:0]              carry_check_q;
  logic                    idle_q;

  // ---------------------------------------------------------------------------
  // Unit reset
  // ---------------------------------------------------------------------------
  // The synchronized reset passes a flop of this unit first, so that the unit's
  // reset tree starts beside it and not at the synchronizer in the spine centre.
  // The unit therefore enters and leaves reset one cycle after the APB block.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Report input buffers
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      head_valid[t]   = held_q[t][0];
      head[t]         = entry_q[t][0];
      shifted_held[t] = grant[t] ? (held_q[t] >> 1) : held_q[t];
      free_slot[t]    = ~shifted_held[t] & {shifted_held[t][CREDITS-2:0], 1'b1};
      for (int e = 0; e < CREDITS; e++) begin
        entry_next[t][e] = entry_q[t][e];
        if (grant[t] && e < CREDITS - 1) begin
          entry_next[t][e] = entry_q[t][(e + 1) % CREDITS];
        end
        if (rpt_valid[t] && free_slot[t][e]) begin
          entry_next[t][e] = {rpt_data[t][31:30] == RPT_CARRY, rpt_data[t][10:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int t = 0; t < TILES; t++) begin
        held_q[t] <= '0;
        for (int e = 0; e < CREDITS; e++) begin
          entry_q[t][e] <= '0;
        end
      end
      credit_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (port_reset[t]) begin
          held_q[t]   <= '0;
          credit_q[t] <= 1'b0;
        end else begin
          held_q[t]   <= shifted_held[t] | (rpt_valid[t] ? free_slot[t] : '0);
          credit_q[t] <= grant[t];
        end
        entry_q[t] <= entry_next[t];
      end
    end
  end

  assign rpt_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Round-robin pick of one report a cycle
  // ---------------------------------------------------------------------------
  // A carry word leaves even when the output buffer is full, because it goes
  // to the window controller and not to the port.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      eligible[t] = head_valid[t] & ~trailer_request & (head[t][ENTRY_W-1] | fifo_space);
    end
  end

  always_comb begin
    grant = '0;
    for (int k = TILES; k >= 1; k--) begin
      if (eligible[3'(last_q + 3'(k))]) begin
        grant = '0;
        grant[3'(last_q + 3'(k))] = 1'b1;
      end
    end
  end

  // Granted entry
  always_comb begin
    pop_entry = '0;
    for (int t = 0; t < TILES; t++) begin
      if (grant[t]) begin
        pop_entry = head[t];
      end
    end
  end

  assign pop_any   = |grant;
  assign pop_carry = pop_any & pop_entry[ENTRY_W-1];

  // Last grant
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (grant[t]) begin
          last_q <= 3'(t);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry words to the window controller
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      carry_valid_q <= 1'b0;
      carry_check_q <= '0;
    end else begin
      carry_valid_q <= pop_carry;
      if (pop_carry) begin
        carry_check_q <= pop_entry[6:0];
      end
    end
  end

  assign carry_valid = carry_valid_q;
  assign carry_check = carry_check_q;

  // ---------------------------------------------------------------------------
  // Correction and trailer words
  // ---------------------------------------------------------------------------
  assign trailer_done = trailer_request & fifo_space;
  assign push         = trailer_done | (pop_any & ~pop_entry[ENTRY_W-1]);

  always_comb begin
    if (trailer_request) begin
      push_word = {RPT_TRAILER, window_q, count_q, trailer_steps};
    end else begin
      push_word = {RPT_CORRECTION, window_q, 11'd0, pop_entry[10:0]};
    end
  end

  // Window number and correction count
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      window_q <= '0;
      count_q  <= '0;
    end else if (trailer_done) begin
      window_q <= window_q + 1'b1;
      count_q  <= '0;
    end else if (push) begin
      count_q  <= count_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer and port register
  // ---------------------------------------------------------------------------
  // A word passes a staging register before it is written into the ring, which
  // keeps the arbitration out of the ring's write path. The staged word and the
  // port register count among the 32 words, so the ring never holds more than
  // 31 at once although all 32 rows take turns.
  assign fifo_space = fifo_level_q + LEVEL_W_OUT'(out_valid_q) + LEVEL_W_OUT'(push_q)
                    != LEVEL_W_OUT'(OUTPUT_DEPTH);
  assign advance    = ~out_valid_q | cor_ready;
  assign pop_fifo   = advance & (fifo_level_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      push_q      <= 1'b0;
      push_word_q <= '0;
    end else begin
      push_q <= push;
      if (push) begin
        push_word_q <= push_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        fifo_q[i] <= '0;
      end
    end else if (push_q) begin
      fifo_q[fifo_wr_q] <= push_word_q;
    end
  end

  // The level is found before cor_ready arrives, which then only selects it.
  assign level_kept = fifo_level_q + LEVEL_W_OUT'(push_q);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fifo_wr_q    <= '0;
      fifo_rd_q    <= '0;
      fifo_level_q <= '0;
      out_data_q   <= '0;
    end else begin
      if (push_q) begin
        fifo_wr_q <= fifo_wr_q + 1'b1;
      end
      if (pop_fifo) begin
        fifo_rd_q <= fifo_rd_q + 1'b1;
      end
      fifo_level_q <= pop_fifo ? level_kept - 1'b1 : level_kept;
      if (pop_fifo) begin
        out_data_q <= fifo_q[fifo_rd_q];
      end
    end
  end

  // cor_valid takes the synchronized reset itself, so the port falls as soon
  // as the synchronizer shows the reset, a cycle before the rest of the unit.
  // It also leaves reset a cycle before the ring, whose level is still zero in
  // that cycle, so no word from before the reset is sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= pop_fifo;
    end
  end

  assign cor_valid = out_valid_q;
  assign cor_data  = out_data_q;

  // ---------------------------------------------------------------------------
  // Idle flag for the barrier
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~|head_valid & ~|rpt_valid;
    end
  end

  assign inputs_idle = idle_q;

endmodule
