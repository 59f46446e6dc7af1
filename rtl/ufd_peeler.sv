// ---------------------------------------------------------------------------
// ufd_peeler.sv : spanning forest and peeling of even clusters
// ---------------------------------------------------------------------------

module ufd_peeler
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,
  input  logic                   load,
  input  logic                   bfs_init,
  input  logic                   bfs_step,
  input  logic                   peel_init,
  input  logic                   peel_step,
  input  logic                   report,
  input  logic [8:0]             level,
  input  logic [TILE_CHECKS-1:0] defect,
  input  logic [TILE_EDGES-1:0]  full,
  input  logic [TILE_CHECKS-1:0] cluster_neutral,
  input  logic [TILE_CHECKS-1:0] cluster_lowest,
  input  logic [2*SEAM-1:0]      nbr_w_in,
  input  logic [2*SEAM-1:0]      nbr_e_in,
  input  logic [SPINE-1:0]         nbr_x_in,
  output logic [2*SEAM-1:0]      nbr_w_out,
  output logic [2*SEAM-1:0]      nbr_e_out,
  output logic [SPINE-1:0]         nbr_x_out,
  output logic                   busy,
  output logic                   joined,
  output logic                   rpt_valid,
  output logic [31:0]            rpt_data,
  input  logic                   rpt_take
);

  // ---------------------------------------------------------------------------
  // Tree-edge ranks
  // ---------------------------------------------------------------------------
  localparam int RANK_OWN_W0  = 0;
  localparam int RANK_OWN_W1  = 1;
  localparam int RANK_WEST_E1 = 2;
  localparam int RANK_WEST_E0 = 3;
  localparam int RANK_LOWER_T = 4;
  localparam int RANK_OWN_T   = 5;
  localparam int RANK_OWN_E0  = 6;
  localparam int RANK_OWN_E1  = 7;

  // ---------------------------------------------------------------------------
  // Slot layout of one round
  // ---------------------------------------------------------------------------
  localparam int BASE_E1       = 21;
  localparam int BASE_W0       = 39;
  localparam int BASE_W1       = 46;
  localparam int BASE_T        = 52;
  localparam int LAST_ROUND    = TILE_ROUNDS - 1;
  localparam int LAST_COLUMN   = 2;
  localparam int LAST_ROW      = 6;

  // Corrected edges are kept only for the slots that can be reported: the
  // spatial slots of every round and the T slots of the last local round.
  localparam int REPORT_SLOTS  = BASE_T * LAST_ROUND + ROUND_EDGES;
  localparam int SCAN_DEPTH    = $clog2(REPORT_SLOTS);
  localparam int SCAN_WIDTH    = 1 << SCAN_DEPTH;

  // ---------------------------------------------------------------------------
  // Local numbering
  // ---------------------------------------------------------------------------
  function automatic int vertex_index(int lr, int cc, int k);
    return 21 * lr + 7 * cc + k;
  endfunction

  function automatic int row_seam(int lr, int k);
    return 7 * lr + k;
  endfunction

  function automatic int spine_seam(int cc, int k);
    return 7 * cc + k;
  endfunction

  function automatic int slot_e0(int cc, int k);
    return 7 * cc + k;
  endfunction

  function automatic int slot_e1(int cc, int k);
    return BASE_E1 + 6 * cc + k;
  endfunction

  function automatic int slot_w0(int k);
    return BASE_W0 + k;
  endfunction

  function automatic int slot_w1(int k);
    return BASE_W1 + k;
  endfunction

  function automatic int slot_t(int cc, int k);
    return BASE_T + 7 * cc + k;
  endfunction

  function automatic int edge_index(int lr, int s);
    return ROUND_EDGES * lr + s;
  endfunction

  function automatic int report_index(int lr, int s);
    return BASE_T * lr + s;
  endfunction

  // ---------------------------------------------------------------------------
  // Report word fields per report slot
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       carry;
    logic [1:0] round;
    logic [5:0] base;
  } report_field_t;

  typedef report_field_t [SCAN_WIDTH-1:0] report_table_t;

  // The base is 13*(cc+1) + j for a spatial slot and 7*cc + k for a T slot, so
  // the word needs only the column-group offset added (39*c or 21*c). The
  // table is padded to a power of two so that no read passes its end.
  function automatic report_table_t build_report_table();
    report_table_t table_value;
    int lr;
    int s;
    table_value = '0;
    for (int slot = 0; slot < REPORT_SLOTS; slot++) begin
      lr = (slot / BASE_T < LAST_ROUND) ? slot / BASE_T : LAST_ROUND;
      s  = slot - BASE_T * lr;
      if (s < BASE_E1) begin
        table_value[slot].base = 6'(13 * (s / 7 + 1) + 2 * (s % 7));
      end else if (s < BASE_W0) begin
        table_value[slot].base = 6'(13 * ((s - BASE_E1) / 6 + 1) + 2 * ((s - BASE_E1) % 6) + 1);
      end else if (s < BASE_W1) begin
        table_value[slot].base = 6'(2 * (s - BASE_W0));
      end else if (s < BASE_T) begin
        table_value[slot].base = 6'(2 * (s - BASE_W1) + 1);
      end else begin
        table_value[slot].base = 6'(s - BASE_T);
      end
      table_value[slot].carry = (s >= BASE_T);
      table_value[slot].round = 2'(lr);
    end
    return table_value;
  endfunction

  localparam report_table_t REPORT_TABLE = build_report_table();

  // ---------------------------------------------------------------------------
  // Priority functions
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] first_rank(logic [7:0] candidates);
    logic [2:0] rank;
    rank = '0;
    for (int r = 7; r >= 0; r--) begin
      if (candidates[r]) begin
        rank = 3'(r);
      end
    end
    return rank;
  endfunction

  // Binary tree of 2:1 selects, lowest slot first, one level per index bit.
  function automatic logic [SCAN_DEPTH:0] lowest_slot(logic [REPORT_SLOTS-1:0] slots);
    logic [SCAN_WIDTH-1:0]                 found;
    logic [SCAN_WIDTH-1:0][SCAN_DEPTH-1:0] index;
    found = SCAN_WIDTH'(slots);
    index = '0;
    for (int depth = 0; depth < SCAN_DEPTH; depth++) begin
      for (int node = 0; node < (SCAN_WIDTH >> (depth + 1)); node++) begin
        index[node]        = found[2*node] ? index[2*node] : index[2*node+1];
        index[node][depth] = !found[2*node];
        found[node]        = found[2*node] || found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Strobes and tile position
  // ---------------------------------------------------------------------------
  logic       clear;
  logic       north;
  logic       east_edge;
  logic [2:0] column_odd;
  logic       level_one;
  logic       peel_active;
  logic       strobe;

  // Global column 3c + cc is odd when c + cc is, so local columns 0 and 2
  // take the parity of c and column 1 the other one.
  assign clear       = !rst_n || load;
  assign north       = tile_id[2];
  assign east_edge   = tile_id[1:0] == 2'd3;
  assign column_odd  = {tile_id[0], !tile_id[0], tile_id[0]};
  assign level_one   = level == 9'd1;
  assign peel_active = peel_step && (level != 9'd0);
  assign strobe      = load || bfs_init || bfs_step || peel_init || peel_step || report;

  // ---------------------------------------------------------------------------
  // Vertex state
  // ---------------------------------------------------------------------------
  logic [TILE_CHECKS-1:0]              visited;
  logic [TILE_CHECKS-1:0]              frontier;
  logic [TILE_CHECKS-1:0][LEVEL_W-1:0] vertex_level;
  logic [TILE_CHECKS-1:0][2:0]         tree_rank;
  logic [TILE_CHECKS-1:0]              accumulator;

  logic [TILE_CHECKS-1:0][7:0]         candidate;
  logic [TILE_CHECKS-1:0]              seed;
  logic [TILE_CHECKS-1:0]              joining;
  logic [TILE_CHECKS-1:0]              fresh;
  logic [TILE_CHECKS-1:0][2:0]         join_rank;
  logic [TILE_CHECKS-1:0]              seam_child;
  logic [TILE_CHECKS-1:0]              local_child;
  logic [TILE_CHECKS-1:0]              hit;
  logic [TILE_CHECKS-1:0][7:0]         peel_hit;
  logic [TILE_CHECKS-1:0]              diagonal_mark;
  logic [REPORT_SLOTS-1:0]             mark;

  // Level 0
  assign seed  = bfs_init ? (cluster_lowest & ~cluster_neutral) : '0;
  assign fresh = seed | joining;

  // ---------------------------------------------------------------------------
  // Per-vertex search and peel
  // ---------------------------------------------------------------------------
  for (genvar lr = 0; lr < TILE_ROUNDS; lr++) begin : g_round
    for (genvar cc = 0; cc <= LAST_COLUMN; cc++) begin : g_column
      for (genvar k = 0; k <= LAST_ROW; k++) begin : g_row
        localparam int VERTEX     = vertex_index(lr, cc, k);
        localparam int ROW_SEAM   = row_seam(lr, k);
        localparam int SPINE_SEAM = spine_seam(cc, k);
        localparam int OWN_E0     = edge_index(lr, slot_e0(cc, k));
        localparam int OWN_T      = edge_index(lr, slot_t(cc, k));

        // E1 of an even column joins row k to row k+1 of the next column
        // and takes slot k. In an odd column it joins row k to row k-1 and
        // takes slot k-1. Each vertex holds both forms and selects one by
        // the column parity.
        localparam int E1_EVEN    = edge_index(lr, slot_e1(cc, k));
        localparam int E1_ODD     = edge_index(lr, slot_e1(cc, k) - 1);

        // Children by tree edge: [0] own E0, [1] own E1, [2] own T, [3] west
        // E0, [4] west E1, [5] lower T. Seam children come from the buses.
        logic [5:0] seam_bits;
        logic [5:0] local_bits;
        logic       own_e1_even;
        logic       own_e1_odd;
        logic       child_e1_even;
        logic       child_e1_odd;

        // Rank 0: own W0
        if (cc == 0) begin : g_w0
          assign candidate[VERTEX][RANK_OWN_W0] = full[edge_index(lr, slot_w0(k))] && level_one;
        end else begin : g_no_w0
          assign candidate[VERTEX][RANK_OWN_W0] = 1'b0;
        end

        // Rank 1: own W1
        if (cc == 0 && k < LAST_ROW) begin : g_w1
          assign candidate[VERTEX][RANK_OWN_W1] = full[edge_index(lr, slot_w1(k))] && level_one;
        end else begin : g_no_w1
          assign candidate[VERTEX][RANK_OWN_W1] = 1'b0;
        end

        // Rank 2: the E1 that ends here from the west column, owned by row
        // k-1 there when that column is even and by row k+1 when it is odd
        if (cc == 0) begin : g_seam_west_e1
          assign candidate[VERTEX][RANK_WEST_E1] = nbr_w_in[2*ROW_SEAM+1];
        end else begin : g_west_e1
          logic west_e1_below;
          logic west_e1_above;

          if (k > 0) begin : g_below
            assign west_e1_below = full[edge_index(lr, slot_e1(cc - 1, k - 1))] && frontier[vertex_index(lr, cc - 1, k - 1)];
          end else begin : g_no_below
            assign west_e1_below = 1'b0;
          end
          if (k < LAST_ROW) begin : g_above
            assign west_e1_above = full[edge_index(lr, slot_e1(cc - 1, k))] && frontier[vertex_index(lr, cc - 1, k + 1)];
          end else begin : g_no_above
            assign west_e1_above = 1'b0;
          end
          assign candidate[VERTEX][RANK_WEST_E1] = column_odd[cc] ? west_e1_below : west_e1_above;
        end

        // Rank 3: E0 of the west vertex
        if (cc == 0) begin : g_seam_west_e0
          assign candidate[VERTEX][RANK_WEST_E0] = nbr_w_in[2*ROW_SEAM];
        end else begin : g_west_e0
          assign candidate[VERTEX][RANK_WEST_E0] = full[edge_index(lr, slot_e0(cc - 1, k))] && frontier[vertex_index(lr, cc - 1, k)];
        end

        // Rank 4: T of the vertex one round down
        if (lr == 0) begin : g_seam_lower_t
          assign candidate[VERTEX][RANK_LOWER_T] = north && nbr_x_in[SPINE_SEAM];
        end else begin : g_lower_t
          assign candidate[VERTEX][RANK_LOWER_T] = full[edge_index(lr - 1, slot_t(cc, k))] && frontier[vertex_index(lr - 1, cc, k)];
        end

        // Rank 5: own T
        if (lr == LAST_ROUND) begin : g_seam_own_t
          assign candidate[VERTEX][RANK_OWN_T] = full[OWN_T] && (north ? level_one : nbr_x_in[SPINE_SEAM]);
        end else begin : g_own_t
          assign candidate[VERTEX][RANK_OWN_T] = full[OWN_T] && frontier[vertex_index(lr + 1, cc, k)];
        end

        // Rank 6: own E0
        if (cc == LAST_COLUMN) begin : g_seam_own_e0
          assign candidate[VERTEX][RANK_OWN_E0] = full[OWN_E0] && (east_edge ? level_one : nbr_e_in[2*ROW_SEAM]);
        end else begin : g_own_e0
          assign candidate[VERTEX][RANK_OWN_E0] = full[OWN_E0] && frontier[vertex_index(lr, cc + 1, k)];
        end

        // Rank 7: own E1
        if (k == LAST_ROW) begin : g_no_own_e1_even
          assign own_e1_even = 1'b0;
        end else if (cc == LAST_COLUMN) begin : g_seam_own_e1_even
          assign own_e1_even = full[E1_EVEN] && (east_edge ? level_one : nbr_e_in[2*row_seam(lr, k + 1)]);
        end else begin : g_own_e1_even
          assign own_e1_even = full[E1_EVEN] && frontier[vertex_index(lr, cc + 1, k + 1)];
        end

        if (k == 0) begin : g_no_own_e1_odd
          assign own_e1_odd = 1'b0;
        end else if (cc == LAST_COLUMN) begin : g_seam_own_e1_odd
          assign own_e1_odd = full[E1_ODD] && (east_edge ? level_one : nbr_e_in[2*row_seam(lr, k - 1)]);
        end else begin : g_own_e1_odd
          assign own_e1_odd = full[E1_ODD] && frontier[vertex_index(lr, cc + 1, k - 1)];
        end

        assign candidate[VERTEX][RANK_OWN_E1] = column_odd[cc] ? own_e1_odd : own_e1_even;

        // Join
        assign joining[VERTEX]   = bfs_step && !visited[VERTEX] && (|candidate[VERTEX]);
        assign join_rank[VERTEX] = first_rank(candidate[VERTEX]);

        // Child through own E0
        if (cc == LAST_COLUMN) begin : g_seam_child_e0
          assign seam_bits[0]  = peel_step && nbr_e_in[2*ROW_SEAM];
          assign local_bits[0] = 1'b0;
        end else begin : g_child_e0
          assign seam_bits[0]  = 1'b0;
          assign local_bits[0] = peel_hit[vertex_index(lr, cc + 1, k)][RANK_WEST_E0];
        end

        // Child through own E1
        if (k == LAST_ROW) begin : g_no_child_e1_even
          assign child_e1_even = 1'b0;
        end else if (cc == LAST_COLUMN) begin : g_seam_child_e1_even
          assign child_e1_even = nbr_e_in[2*row_seam(lr, k + 1)+1];
        end else begin : g_child_e1_even
          assign child_e1_even = peel_hit[vertex_index(lr, cc + 1, k + 1)][RANK_WEST_E1];
        end

        if (k == 0) begin : g_no_child_e1_odd
          assign child_e1_odd = 1'b0;
        end else if (cc == LAST_COLUMN) begin : g_seam_child_e1_odd
          assign child_e1_odd = nbr_e_in[2*row_seam(lr, k - 1)+1];
        end else begin : g_child_e1_odd
          assign child_e1_odd = peel_hit[vertex_index(lr, cc + 1, k - 1)][RANK_WEST_E1];
        end

        if (cc == LAST_COLUMN) begin : g_seam_child_e1
          assign seam_bits[1]  = peel_step && (column_odd[cc] ? child_e1_odd : child_e1_even);
          assign local_bits[1] = 1'b0;
        end else begin : g_child_e1
          assign seam_bits[1]  = 1'b0;
          assign local_bits[1] = column_odd[cc] ? child_e1_odd : child_e1_even;
        end

        // Child through own T
        if (lr == LAST_ROUND) begin : g_seam_child_t
          assign seam_bits[2]  = peel_step && !north && nbr_x_in[SPINE_SEAM];
          assign local_bits[2] = 1'b0;
        end else begin : g_child_t
          assign seam_bits[2]  = 1'b0;
          assign local_bits[2] = peel_hit[vertex_index(lr + 1, cc, k)][RANK_LOWER_T];
        end

        // Child through the west vertex's E0
        if (cc == 0) begin : g_seam_child_west_e0
          assign seam_bits[3]  = peel_step && nbr_w_in[2*ROW_SEAM];
          assign local_bits[3] = 1'b0;
        end else begin : g_child_west_e0
          assign seam_bits[3]  = 1'b0;
          assign local_bits[3] = peel_hit[vertex_index(lr, cc - 1, k)][RANK_OWN_E0];
        end

        // Child through the west vertex's E1
        if (cc == 0) begin : g_seam_child_west_e1
          assign seam_bits[4]  = peel_step && nbr_w_in[2*ROW_SEAM+1];
          assign local_bits[4] = 1'b0;
        end else begin : g_child_west_e1
          logic child_west_e1_below;
          logic child_west_e1_above;

          if (k > 0) begin : g_below
            assign child_west_e1_below = peel_hit[vertex_index(lr, cc - 1, k - 1)][RANK_OWN_E1];
          end else begin : g_no_below
            assign child_west_e1_below = 1'b0;
          end
          if (k < LAST_ROW) begin : g_above
            assign child_west_e1_above = peel_hit[vertex_index(lr, cc - 1, k + 1)][RANK_OWN_E1];
          end else begin : g_no_above
            assign child_west_e1_above = 1'b0;
          end
          assign seam_bits[4]  = 1'b0;
          assign local_bits[4] = column_odd[cc] ? child_west_e1_below : child_west_e1_above;
        end

        // Child through the lower vertex's T
        if (lr == 0) begin : g_seam_child_lower_t
          assign seam_bits[5]  = peel_step && north && nbr_x_in[SPINE_SEAM];
          assign local_bits[5] = 1'b0;
        end else begin : g_child_lower_t
          assign seam_bits[5]  = 1'b0;
          assign local_bits[5] = peel_hit[vertex_index(lr - 1, cc, k)][RANK_OWN_T];
        end

        // Parity and peel
        assign seam_child[VERTEX]  = ^seam_bits;
        assign local_child[VERTEX] = ^local_bits;
        assign hit[VERTEX]         = peel_active && (vertex_level[VERTEX] == level) && (defect[VERTEX] ^ accumulator[VERTEX] ^ seam_child[VERTEX]);
        assign peel_hit[VERTEX]    = hit[VERTEX] ? (8'd1 << tree_rank[VERTEX]) : 8'd0;

        // Corrected own edges
        assign mark[report_index(lr, slot_e0(cc, k))] = peel_hit[VERTEX][RANK_OWN_E0] || seam_bits[0] || local_bits[0];

        // The slot of the own E1 depends on the column parity, so its mark
        // is set below.
        assign diagonal_mark[VERTEX] = peel_hit[VERTEX][RANK_OWN_E1] || seam_bits[1] || local_bits[1];

        if (cc == 0) begin : g_mark_w0
          assign mark[report_index(lr, slot_w0(k))] = peel_hit[VERTEX][RANK_OWN_W0];
        end

        if (cc == 0 && k < LAST_ROW) begin : g_mark_w1
          assign mark[report_index(lr, slot_w1(k))] = peel_hit[VERTEX][RANK_OWN_W1];
        end

        // A T edge of the last round is reported only where it ends on the
        // upper time boundary, so the south tile keeps no mark for it.
        if (lr == LAST_ROUND) begin : g_mark_t
          assign mark[report_index(lr, slot_t(cc, k))] = north && peel_hit[VERTEX][RANK_OWN_T];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Corrected E1 slots
  // ---------------------------------------------------------------------------
  // Slot i is owned by row i of an even column and by row i+1 of an odd one.
  for (genvar lr = 0; lr < TILE_ROUNDS; lr++) begin : g_diagonal_round
    for (genvar cc = 0; cc <= LAST_COLUMN; cc++) begin : g_column
      for (genvar i = 0; i < LAST_ROW; i++) begin : g_slot
        assign mark[report_index(lr, slot_e1(cc, i))] = column_odd[cc] ? diagonal_mark[vertex_index(lr, cc, i + 1)] : diagonal_mark[vertex_index(lr, cc, i)];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vertex registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      visited      <= '0;
      frontier     <= '0;
      vertex_level <= '0;
      tree_rank    <= '0;
    end else begin
      visited <= visited | fresh;
      if (bfs_init || bfs_step) begin
        frontier <= fresh;
      end
      for (int v = 0; v < TILE_CHECKS; v++) begin
        if (joining[v]) begin
          vertex_level[v] <= level;
          tree_rank[v]    <= join_rank[v];
        end
      end
    end
  end

  // Seam children arrive in the step that peels their parent, so they enter
  // the parity directly and never the accumulator.
  always_ff @(posedge clk) begin
    if (clear || peel_init) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator ^ local_child;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined <= 1'b0;
    end else if (strobe) begin
      joined <= |joining;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour bus bits
  // ---------------------------------------------------------------------------
  logic [SEAM-1:0]  east_e0_next;
  logic [SEAM-1:0]  east_e1_next;
  logic [SEAM-1:0]  west_e0_next;
  logic [SEAM-1:0]  west_e1_next;
  logic [SPINE-1:0] spine_next;

  logic [SEAM-1:0]  east_e0;
  logic [SEAM-1:0]  east_e1;
  logic [SEAM-1:0]  west_e0;
  logic [SEAM-1:0]  west_e1;

  // East and west seams
  for (genvar lr = 0; lr < TILE_ROUNDS; lr++) begin : g_row_seam
    for (genvar k = 0; k <= LAST_ROW; k++) begin : g_row
      localparam int ROW_SEAM = row_seam(lr, k);
      localparam int EAST     = vertex_index(lr, LAST_COLUMN, k);
      localparam int WEST     = vertex_index(lr, 0, k);

      assign east_e0_next[ROW_SEAM] = (fresh[EAST] && full[edge_index(lr, slot_e0(LAST_COLUMN, k))]) || peel_hit[EAST][RANK_OWN_E0];
      assign west_e0_next[ROW_SEAM] = fresh[WEST] || peel_hit[WEST][RANK_WEST_E0];
      assign nbr_e_out[2*ROW_SEAM]  = east_e0[ROW_SEAM];
      assign nbr_w_out[2*ROW_SEAM]  = west_e0[ROW_SEAM];

      // The E1 bit of a seam vertex is that of the E1 ending at row k of the
      // east tile, owned by row k-1 of column 2 when that column is even and
      // by row k+1 when it is odd.
      logic east_e1_below;
      logic east_e1_above;

      if (k > 0) begin : g_below
        localparam int OWNER = vertex_index(lr, LAST_COLUMN, k - 1);

        assign east_e1_below = (fresh[OWNER] && full[edge_index(lr, slot_e1(LAST_COLUMN, k - 1))]) || peel_hit[OWNER][RANK_OWN_E1];
      end else begin : g_no_below
        assign east_e1_below = 1'b0;
      end

      if (k < LAST_ROW) begin : g_above
        localparam int OWNER = vertex_index(lr, LAST_COLUMN, k + 1);

        assign east_e1_above = (fresh[OWNER] && full[edge_index(lr, slot_e1(LAST_COLUMN, k))]) || peel_hit[OWNER][RANK_OWN_E1];
      end else begin : g_no_above
        assign east_e1_above = 1'b0;
      end

      assign east_e1_next[ROW_SEAM]  = column_odd[LAST_COLUMN] ? east_e1_above : east_e1_below;
      assign west_e1_next[ROW_SEAM]  = peel_hit[WEST][RANK_WEST_E1];
      assign nbr_e_out[2*ROW_SEAM+1] = east_e1[ROW_SEAM];
      assign nbr_w_out[2*ROW_SEAM+1] = west_e1[ROW_SEAM];
    end
  end

  // Spine
  for (genvar cc = 0; cc <= LAST_COLUMN; cc++) begin : g_spine_seam
    for (genvar k = 0; k <= LAST_ROW; k++) begin : g_row
      localparam int SPINE_SEAM = spine_seam(cc, k);
      localparam int UPPER      = vertex_index(LAST_ROUND, cc, k);
      localparam int LOWER      = vertex_index(0, cc, k);

      logic south_bit;
      logic north_bit;

      assign south_bit              = (fresh[UPPER] && full[edge_index(LAST_ROUND, slot_t(cc, k))]) || peel_hit[UPPER][RANK_OWN_T];
      assign north_bit              = fresh[LOWER] || peel_hit[LOWER][RANK_LOWER_T];
      assign spine_next[SPINE_SEAM] = north ? north_bit : south_bit;
    end
  end

  // Every strobe that changes the bus mode or level reloads the whole bus, so
  // LOAD and PEEL_INIT leave zeros and each PEEL shows its own level only.
  always_ff @(posedge clk) begin
    if (clear) begin
      east_e0   <= '0;
      east_e1   <= '0;
      west_e0   <= '0;
      west_e1   <= '0;
      nbr_x_out <= '0;
    end else if (bfs_init || bfs_step || peel_init || peel_step) begin
      east_e0   <= east_e0_next;
      east_e1   <= east_e1_next;
      west_e0   <= west_e0_next;
      west_e1   <= west_e1_next;
      nbr_x_out <= spine_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Corrected edges
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    REPORT_IDLE  = 2'd0,
    REPORT_FETCH = 2'd1,
    REPORT_OFFER = 2'd2
  } report_state_t;

  report_state_t           report_state;
  logic [REPORT_SLOTS-1:0] corrected;
  logic [REPORT_SLOTS-1:0] sent;
  logic [SCAN_DEPTH:0]     scan;
  logic [SCAN_DEPTH-1:0]   report_slot;
  report_field_t           report_field;
  logic                    offer_free;

  assign sent = (report_state == REPORT_FETCH) ? (REPORT_SLOTS'(1) << report_slot) : '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      corrected <= '0;
    end else begin
      corrected <= (corrected | mark) & ~sent;
    end
  end

  // ---------------------------------------------------------------------------
  // Report words
  // ---------------------------------------------------------------------------
  logic [7:0]  qubit_offset;
  logic [7:0]  check_offset;
  logic [7:0]  report_value;
  logic [2:0]  report_round;
  logic        word_carry;
  logic [2:0]  word_round;
  logic [7:0]  word_value;

  // Scan, fetch and offer take two cycles a word: the scan in the offer cycle
  // already sees the slot that the fetch cleared.
  assign scan       = lowest_slot(corrected);
  assign offer_free = !rpt_valid || rpt_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_state <= REPORT_IDLE;
      report_slot  <= '0;
    end else begin
      case (report_state)
        REPORT_IDLE: begin
          if (report && scan[SCAN_DEPTH]) begin
            report_state <= REPORT_FETCH;
            report_slot  <= scan[SCAN_DEPTH-1:0];
          end
        end
        REPORT_FETCH: begin
          report_state <= REPORT_OFFER;
        end
        default: begin
          if (offer_free && scan[SCAN_DEPTH]) begin
            report_state <= REPORT_FETCH;
            report_slot  <= scan[SCAN_DEPTH-1:0];
          end else if (offer_free) begin
            report_state <= REPORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_field <= '0;
    end else if (report_state == REPORT_FETCH) begin
      report_field <= REPORT_TABLE[report_slot];
    end
  end

  // Word assembly
  assign qubit_offset = 8'd39 * 8'(tile_id[1:0]);
  assign check_offset = 8'd21 * 8'(tile_id[1:0]);
  assign report_value = 8'(report_field.base) + (report_field.carry ? check_offset : qubit_offset);
  assign report_round = north ? 3'(report_field.round) + 3'(TILE_ROUNDS) : 3'(report_field.round);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid  <= 1'b0;
      word_carry <= 1'b0;
      word_round <= '0;
      word_value <= '0;
    end else if (report_state == REPORT_OFFER && offer_free) begin
      rpt_valid  <= 1'b1;
      word_carry <= report_field.carry;
      word_round <= report_field.carry ? 3'd0 : report_round;
      word_value <= report_field.carry ? {1'b0, report_value[6:0]} : report_value;
    end else if (rpt_take) begin
      rpt_valid <= 1'b0;
    end
  end

  assign rpt_data = {word_carry ? RPT_CARRY : RPT_CORRECTION, 19'd0, word_round, word_value};

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------
  assign busy = (report_state != REPORT_IDLE) || rpt_valid;

endmodule
