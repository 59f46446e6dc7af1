// ---------------------------------------------------------------------------
// ufd_window_ctrl.sv : window and step sequencing, barriers and carry
// ---------------------------------------------------------------------------

module ufd_window_ctrl
  import ufd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              decode_en,
  input  logic                              decode_start,

  input  logic                              window_ready,
  input  logic [WINDOW_BITS-1:0]            window_data,
  output logic                              window_taken,

  input  logic                              weight_request,
  input  logic [2:0]                        weight_tile,
  input  logic [4:0]                        weight_word,
  input  logic [31:0]                       weight_data,
  output logic                              weight_done,

  output logic [TILES-1:0]                  cmd_valid,
  output logic [3:0]                        cmd_op,
  output logic [TILES-1:0][TILE_CHECKS-1:0] cmd_data,

  input  logic [TILES-1:0]                  sts_busy,
  input  logic [TILES-1:0]                  sts_odd,
  input  logic [TILES-1:0]                  sts_flag,
  input  logic                              xbar_idle,
  input  logic                              collector_idle,

  input  logic                              carry_valid,
  input  logic [6:0]                        carry_check,

  output logic                              trailer_request,
  output logic [STEP_W-1:0]                 trailer_steps,
  input  logic                              trailer_done,

  input  logic                              max_cycles_clear,
  output logic                              busy,
  output logic [31:0]                       windows,
  output logic [31:0]                       last_cycles,
  output logic [31:0]                       max_cycles
);

  localparam int ARG_W = 37;

  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_TRAILER
  } state_t;

  logic                   rst_n_q;
  state_t                state_q;
  logic [3:0]             phase_q;
  logic [TILES-1:0]       cmd_valid_q;
  logic                   cmd_load_q;
  logic [ARG_W-1:0]       cmd_arg_q;
  logic [2:0]             settle_q;
  logic [3:0]             idle_run_q;
  logic [LEVEL_W-1:0]     level_q;
  logic [STEP_W-1:0]      step_q;
  logic [CHECKS-1:0]      carry_q;
  logic                   carry_discard_q;
  logic                   busy_q;
  logic [31:0]            cycles_q;
  logic [31:0]            windows_q;
  logic [31:0]            last_cycles_q;
  logic [31:0]            max_cycles_q;
  logic                   max_cycles_clear_q;

  logic                   all_idle;
  logic                   pass;
  logic                   any_flag;
  logic                   any_odd;
  logic                   issue;
  logic [3:0]             issue_op;
  logic [TILES-1:0]       issue_mask;
  logic [ARG_W-1:0]       issue_arg;
  logic [LEVEL_W-1:0]     issue_level;
  logic                   to_trailer;
  logic [31:0]            cycles_next;
  logic [31:0]            max_base;
  logic [WINDOW_BITS-1:0] load_rounds_q;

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
  // Barrier
  // ---------------------------------------------------------------------------
  // Idle cycles count only from the sixth cycle after a command, because the
  // tiles' busy flags need that long to come back through the registers.
  assign all_idle = ~|sts_busy & xbar_idle & collector_idle;
  assign pass     = (state_q == S_WAIT) & (settle_q == 3'(BARRIER_SETTLE - 1))
                  & all_idle & (idle_run_q == 4'(BARRIER_IDLE - 1));
  assign any_flag = |sts_flag;
  assign any_odd  = |sts_odd;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      settle_q   <= '0;
      idle_run_q <= '0;
    end else if (issue) begin
      settle_q   <= '0;
      idle_run_q <= '0;
    end else if (settle_q != 3'(BARRIER_SETTLE - 1)) begin
      settle_q   <= settle_q + 1'b1;
    end else if (all_idle) begin
      idle_run_q <= idle_run_q + 1'b1;
    end else begin
      idle_run_q <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Next command
  // ---------------------------------------------------------------------------
  // No LOAD starts in the cycle that sets DECODE_EN, because the round buffer
  // still shows the halves that the same edge discards.
  always_comb begin
    issue       = 1'b0;
    issue_op    = phase_q;
    issue_mask  = '1;
    issue_arg   = '0;
    issue_level = level_q;
    to_trailer  = 1'b0;
    case (state_q)
      S_IDLE: begin
        if (weight_request) begin
          issue      = 1'b1;
          issue_op   = CMD_WEIGHT;
          issue_mask = TILES'(1) << weight_tile;
          issue_arg  = {weight_word, weight_data};
        end else if (decode_en && !decode_start && window_ready) begin
          issue      = 1'b1;
          issue_op   = CMD_LOAD;
        end
      end
      S_WAIT: begin
        if (pass) begin
          issue = 1'b1;
          case (phase_q)
            CMD_LOAD: begin
              issue_op  = CMD_GROW;
              issue_arg = ARG_W'(1);
            end
            CMD_GROW: begin
              if (any_flag) begin
                issue_op = CMD_FIND;
              end else if (any_odd) begin
                issue_op = CMD_GROW;
              end else begin
                issue_op = CMD_BFS_INIT;
              end
            end
            CMD_FIND: begin
              issue_op = CMD_UNION;
            end
            CMD_UNION: begin
              issue_op = any_flag ? CMD_UNION : CMD_ADD;
            end
            CMD_ADD: begin
              issue_op = CMD_REFRESH;
            end
            CMD_REFRESH: begin
              issue_op = any_odd ? CMD_GROW : CMD_BFS_INIT;
            end
            CMD_BFS_INIT: begin
              issue_op    = CMD_BFS;
              issue_level = LEVEL_W'(1);
            end
            CMD_BFS: begin
              if (any_flag) begin
                issue_op    = CMD_BFS;
                issue_level = level_q + 1'b1;
              end else begin
                issue_op    = CMD_PEEL_INIT;
                issue_level = level_q - 1'b1;
              end
            end
            CMD_PEEL_INIT: begin
              issue_op = CMD_PEEL;
            end
            CMD_PEEL: begin
              if (level_q == '0) begin
                issue_op = CMD_REPORT;
              end else begin
                issue_op    = CMD_PEEL;
                issue_level = level_q - 1'b1;
              end
            end
            default: begin
              issue      = 1'b0;
              to_trailer = phase_q == CMD_REPORT;
            end
          endcase
          if (issue_op == CMD_BFS || issue_op == CMD_PEEL) begin
            issue_arg = ARG_W'(issue_level);
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign weight_done = pass & (phase_q == CMD_WEIGHT);

  // Command issue and state
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state_q     <= S_IDLE;
      phase_q     <= '0;
      cmd_valid_q <= '0;
      cmd_load_q  <= 1'b0;
      cmd_arg_q   <= '0;
      level_q     <= '0;
    end else begin
      cmd_valid_q <= issue ? issue_mask : '0;
      if (issue) begin
        state_q    <= S_WAIT;
        phase_q    <= issue_op;
        cmd_load_q <= issue_op == CMD_LOAD;
        cmd_arg_q  <= issue_arg;
        level_q    <= issue_level;
      end else if (to_trailer) begin
        state_q    <= S_TRAILER;
      end else if (weight_done || trailer_done) begin
        state_q    <= S_IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command buses
  // ---------------------------------------------------------------------------
  // The round buffer is read into a register here at the centre of the spine,
  // so that its path from the west end and the path out to the tile boundaries
  // take one cycle each. The register takes the half to be loaded in the cycle
  // that issues LOAD, the command leaves with it in the next, and the half is
  // freed at the same edge as the tile boundary takes it.
  always_ff @(posedge clk) begin
    load_rounds_q <= {window_data[WINDOW_BITS-1:CHECKS], window_data[CHECKS-1:0] ^ carry_q};
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      cmd_data[t] = {{(TILE_CHECKS - ARG_W){1'b0}}, cmd_arg_q};
      if (cmd_load_q) begin
        cmd_data[t] = '0;
        for (int lr = 0; lr < TILE_ROUNDS; lr++) begin
          cmd_data[t][21*lr +: 21] = load_rounds_q[CHECKS*(TILE_ROUNDS*(t/4) + lr) + 21*(t%4) +: 21];
        end
      end
    end
  end

  assign cmd_valid    = cmd_valid_q;
  assign cmd_op       = phase_q;
  assign window_taken = cmd_load_q & cmd_valid_q[0];

  // ---------------------------------------------------------------------------
  // Carry of the previous window
  // ---------------------------------------------------------------------------
  // After DECODE_EN is set during a window, that window's carry words are
  // dropped, so the next window starts from a clean carry. A window whose
  // trailer is taken in the same cycle has already sent its carry words, so
  // the discard is not set for it.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      carry_q         <= '0;
      carry_discard_q <= 1'b0;
    end else begin
      if (decode_start) begin
        carry_discard_q <= busy_q && !trailer_done;
      end else if (trailer_done) begin
        carry_discard_q <= 1'b0;
      end
      for (int i = 0; i < CHECKS; i++) begin
        if (decode_start || window_taken) begin
          carry_q[i] <= 1'b0;
        end else if (carry_valid && !carry_discard_q && carry_check == 7'(i)) begin
          carry_q[i] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps, cycles and window counters
  // ---------------------------------------------------------------------------
  // The clear comes from the APB block at the west end and is registered here
  // first, for timing, so MAX_CYCLES clears one cycle after the write is taken.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      max_cycles_clear_q <= 1'b0;
    end else begin
      max_cycles_clear_q <= max_cycles_clear;
    end
  end

  assign cycles_next = (&cycles_q) ? cycles_q : cycles_q + 1'b1;
  assign max_base    = max_cycles_clear_q ? '0 : max_cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      step_q        <= '0;
      busy_q        <= 1'b0;
      cycles_q      <= '0;
      windows_q     <= '0;
      last_cycles_q <= '0;
      max_cycles_q  <= '0;
    end else begin
      if (issue && issue_op == CMD_LOAD) begin
        step_q <= '0;
      end else if (issue && issue_op == CMD_GROW && !(&step_q)) begin
        step_q <= step_q + 1'b1;
      end

      if (issue && issue_op == CMD_LOAD) begin
        busy_q   <= 1'b1;
        cycles_q <= '0;
      end else if (busy_q) begin
        cycles_q <= cycles_next;
      end

      max_cycles_q <= max_base;
      if (trailer_done) begin
        busy_q        <= 1'b0;
        windows_q     <= windows_q + 1'b1;
        last_cycles_q <= cycles_next;
        if (cycles_next > max_base) begin
          max_cycles_q <= cycles_next;
        end
      end
    end
  end

  assign trailer_request = state_q == S_TRAILER;
  assign trailer_steps   = step_q;
  assign busy            = busy_q;
  assign windows         = windows_q;
  assign last_cycles     = last_cycles_q;
  assign max_cycles      = max_cycles_q;

endmodule
