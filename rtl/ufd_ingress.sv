// ---------------------------------------------------------------------------
// ufd_ingress.sv : syndrome input, index check and round buffer
// ---------------------------------------------------------------------------

module ufd_ingress
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   decode_en,
  input  logic                   decode_start,
  input  logic                   index_error_clear,

  input  logic                   syn_valid,
  input  logic [95:0]            syn_data,
  output logic                   syn_ready,

  output logic                   window_ready,
  output logic [WINDOW_BITS-1:0] window_data,
  input  logic                   window_taken,

  output logic                   buffer_full,
  output logic                   index_error,
  output logic [11:0]            round_index,
  output logic [31:0]            index_gaps
);

  localparam int ROW_W = $clog2(ROUNDS);

  logic              rst_n_q;
  logic              ready_q;
  logic              in_valid_q;
  logic [11:0]       in_index_q;
  logic [CHECKS-1:0] in_checks_q;
  logic [CHECKS-1:0] reference_q;
  logic [CHECKS-1:0] round_q [2][ROUNDS];
  logic              fill_half_q;
  logic [ROW_W-1:0]  fill_row_q;
  logic [1:0]        half_full_q;
  logic              load_half_q;
  logic              expected_valid_q;
  logic [11:0]       expected_q;
  logic              index_error_q;
  logic [31:0]       index_gaps_q;

  logic              take;
  logic [3:0]        free_rows;
  logic              ready_if_take;
  logic              ready_if_idle;
  logic              last_row;
  logic              index_miss;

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
  // Port register and flow control
  // ---------------------------------------------------------------------------
  // syn_ready is a flop, so it looks one round ahead: it stays high only while
  // a row is left for the round taken now and the one in the port register.
  assign take = syn_valid & ready_q;

  always_comb begin
    free_rows = '0;
    if (!half_full_q[fill_half_q]) begin
      free_rows = 4'(ROUNDS) - 4'(fill_row_q);
      if (!half_full_q[~fill_half_q]) begin
        free_rows = free_rows + 4'(ROUNDS);
      end
    end
  end

  assign ready_if_take = free_rows >= 4'd2 + 4'(in_valid_q);
  assign ready_if_idle = free_rows >= 4'd1 + 4'(in_valid_q);

  // syn_ready takes the synchronized reset itself, so the port closes as soon
  // as the synchronizer shows the reset, a cycle before the rest of the unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= decode_en & ~decode_start & (take ? ready_if_take : ready_if_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_valid_q  <= 1'b0;
      in_index_q  <= '0;
      in_checks_q <= '0;
    end else begin
      in_valid_q <= take & ~decode_start;
      if (take) begin
        in_index_q  <= syn_data[95:84];
        in_checks_q <= syn_data[CHECKS-1:0];
      end
    end
  end

  assign syn_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Differencing and round buffer
  // ---------------------------------------------------------------------------
  assign last_row = fill_row_q == ROW_W'(ROUNDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reference_q <= '0;
      fill_half_q <= 1'b0;
      fill_row_q  <= '0;
      half_full_q <= '0;
      load_half_q <= 1'b0;
    end else if (decode_start) begin
      reference_q <= '0;
      fill_half_q <= 1'b0;
      fill_row_q  <= '0;
      half_full_q <= '0;
      load_half_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        reference_q <= in_checks_q;
        fill_row_q  <= last_row ? '0 : fill_row_q + 1'b1;
        if (last_row) begin
          fill_half_q <= ~fill_half_q;
        end
      end
      if (window_taken) begin
        load_half_q <= ~load_half_q;
      end
      for (int h = 0; h < 2; h++) begin
        if (in_valid_q && last_row && fill_half_q == h[0]) begin
          half_full_q[h] <= 1'b1;
        end else if (window_taken && load_half_q == h[0]) begin
          half_full_q[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < ROUNDS; r++) begin
          round_q[h][r] <= '0;
        end
      end
    end else if (in_valid_q) begin
      round_q[fill_half_q][fill_row_q] <= in_checks_q ^ reference_q;
    end
  end

  always_comb begin
    for (int r = 0; r < ROUNDS; r++) begin
      window_data[CHECKS*r +: CHECKS] = round_q[load_half_q][r];
    end
  end

  assign window_ready = half_full_q[load_half_q];
  assign buffer_full  = &half_full_q;

  // ---------------------------------------------------------------------------
  // Round index check
  // ---------------------------------------------------------------------------
  assign index_miss = in_valid_q & expected_valid_q & (in_index_q != expected_q);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      expected_valid_q <= 1'b0;
      expected_q       <= '0;
      index_error_q    <= 1'b0;
      index_gaps_q     <= '0;
    end else begin
      if (decode_start) begin
        expected_valid_q <= 1'b0;
        expected_q       <= '0;
      end else if (in_valid_q) begin
        expected_valid_q <= 1'b1;
        expected_q       <= in_index_q + 1'b1;
      end
      if (index_miss) begin
        index_error_q <= 1'b1;
        index_gaps_q  <= index_gaps_q + 1'b1;
      end else if (index_error_clear) begin
        index_error_q <= 1'b0;
      end
    end
  end

  assign index_error = index_error_q;
  assign round_index = expected_q;
  assign index_gaps  = index_gaps_q;

endmodule
