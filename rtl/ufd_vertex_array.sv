// ---------------------------------------------------------------------------
// ufd_vertex_array.sv : defects, edge weights, growth and full edges
// ---------------------------------------------------------------------------

module ufd_vertex_array
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  input  logic                   load,
  input  logic                   weight_write,
  input  logic                   grow,
  input  logic                   round_start,
  input  logic [TILE_CHECKS-1:0] cmd_data,

  input  logic [TILE_CHECKS-1:0] grow_flag,
  input  logic [2*SEAM-1:0]      nbr_e_in,
  input  logic [SPINE-1:0]       nbr_x_in,

  output logic [TILE_CHECKS-1:0] defect,
  output logic [TILE_EDGES-1:0]  full,
  output logic [2*SEAM-1:0]      nbr_w_grow,
  output logic [SPINE-1:0]       nbr_x_grow,

  output logic                   edge_valid,
  output logic [VID_W-1:0]       edge_end_a,
  output logic [VID_W-1:0]       edge_end_b,
  input  logic                   edge_take,
  input  logic                   edge_drop,

  output logic                   mark_valid,
  output logic [5:0]             mark_vertex,
  input  logic                   mark_take,

  output logic                   became_full,
  output logic                   pending_any,
  output logic                   busy
);

  // ---------------------------------------------------------------------------
  // Slot layout of one round
  // ---------------------------------------------------------------------------
  localparam int SLOT_E0 = 0;
  localparam int SLOT_E1 = 1;
  localparam int SLOT_W0 = 2;
  localparam int SLOT_W1 = 3;
  localparam int SLOT_T  = 4;

  localparam int BASE_E1 = 21;
  localparam int BASE_W0 = 39;
  localparam int BASE_W1 = 46;
  localparam int BASE_T  = 52;

  localparam int LAST_ROUND  = TILE_ROUNDS - 1;
  localparam int LAST_ROW    = 6;
  localparam int EDGE_GROUPS = (TILE_EDGES + 15) / 16;
  localparam int MARK_GROUPS = (TILE_CHECKS + 15) / 16;

  function automatic int slot_kind(int s);
    if (s < BASE_E1) return SLOT_E0;
    if (s < BASE_W0) return SLOT_E1;
    if (s < BASE_W1) return SLOT_W0;
    if (s < BASE_T)  return SLOT_W1;
    return SLOT_T;
  endfunction

  function automatic int slot_column(int s);
    if (s < BASE_E1) return s / 7;
    if (s < BASE_W0) return (s - BASE_E1) / 6;
    if (s < BASE_T)  return 0;
    return (s - BASE_T) / 7;
  endfunction

  function automatic int slot_row(int s);
    if (s < BASE_E1) return s % 7;
    if (s < BASE_W0) return (s - BASE_E1) % 6;
    if (s < BASE_W1) return s - BASE_W0;
    if (s < BASE_T)  return s - BASE_W1;
    return (s - BASE_T) % 7;
  endfunction

  // ---------------------------------------------------------------------------
  // Lowest set bit of 16
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] lowest16(logic [15:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Column parity
  // ---------------------------------------------------------------------------
  // Global column 3c + cc is odd when c + cc is, so local columns 0 and 2
  // take the parity of c and column 1 the other one.
  logic [2:0] column_odd;

  assign column_odd = {tile_id[0], !tile_id[0], tile_id[0]};

  // ---------------------------------------------------------------------------
  // Defects
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect <= '0;
    end else if (load) begin
      defect <= cmd_data[TILE_CHECKS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Grow pipeline
  // ---------------------------------------------------------------------------
  logic                   growing;
  logic                   first_step;
  logic                   flag_stage;
  logic [EDGE_GROUPS-1:0] newly_group;
  logic [TILE_EDGES-1:0]  newly;
  logic [TILE_EDGES-1:0]  newly_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      growing    <= 1'b0;
      first_step <= 1'b0;
      flag_stage <= 1'b0;
    end else begin
      growing    <= grow;
      first_step <= grow && cmd_data[0];
      flag_stage <= growing;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge slots
  // ---------------------------------------------------------------------------
  // Ends of each inner edge, {far tile, own vertex, far vertex}
  localparam int FAR_SAME  = 0;
  localparam int FAR_EAST  = 1;
  localparam int FAR_NORTH = 2;

  logic [TILE_EDGES-1:0] pending;
  logic [TILE_EDGES-1:0] todo;
  logic [13:0]           end_table [TILE_EDGES];
  logic [7:0]            edge_index;
  logic [7:0]            taken_edge;

  for (genvar e = 0; e < TILE_EDGES; e++) begin : g_edge
    localparam int LR   = e / ROUND_EDGES;
    localparam int S    = e % ROUND_EDGES;
    localparam int KIND = slot_kind(S);
    localparam int CC   = slot_column(S);
    localparam int K    = slot_row(S);
    localparam int V    = 21 * LR + 7 * CC + K;

    logic [3:0] weight;
    logic [3:0] remaining;
    logic [1:0] advance;
    logic       present;
    logic       boundary;
    logic       own_grows;
    logic       far_grows;
    logic       reached;

    // Ends of the edge
    if (KIND == SLOT_W0 || KIND == SLOT_W1) begin : g_west
      assign present   = tile_id[1:0] == 2'd0;
      assign boundary  = 1'b1;
      assign own_grows = grow_flag[V];
      assign far_grows = 1'b0;
    end else if (KIND == SLOT_T) begin : g_time
      assign present   = 1'b1;
      assign own_grows = grow_flag[V];
      if (LR < LAST_ROUND) begin : g_inner
        assign boundary  = 1'b0;
        assign far_grows = grow_flag[V+21];
      end else begin : g_spine
        assign boundary  = tile_id[2];
        assign far_grows = !tile_id[2] && nbr_x_in[7*CC+K];
      end
    end else if (KIND == SLOT_E0) begin : g_straight
      assign present   = 1'b1;
      assign own_grows = grow_flag[V];
      if (CC < 2) begin : g_inner
        assign boundary  = 1'b0;
        assign far_grows = grow_flag[V+7];
      end else begin : g_seam
        assign boundary  = tile_id[1:0] == 2'd3;
        assign far_grows = (tile_id[1:0] != 2'd3) && nbr_e_in[2*(7*LR+K)];
      end
    end else begin : g_diagonal
      // E1 slot K joins row K to row K+1 of the next column when the column
      // is even, and row K+1 to row K when it is odd.
      assign present   = 1'b1;
      assign own_grows = column_odd[CC] ? grow_flag[V+1] : grow_flag[V];
      if (CC < 2) begin : g_inner
        assign boundary  = 1'b0;
        assign far_grows = column_odd[CC] ? grow_flag[V+7] : grow_flag[V+8];
      end else begin : g_seam
        assign boundary  = tile_id[1:0] == 2'd3;
        assign far_grows = (tile_id[1:0] != 2'd3) && (column_odd[CC] ? nbr_e_in[2*(7*LR+K)] : nbr_e_in[2*(7*LR+K+1)]);
      end
    end

    // Weight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight <= 4'd2;
      end else if (weight_write && cmd_data[36:32] == 5'(e / 8)) begin
        weight <= cmd_data[4*(e%8) +: 4];
      end
    end

    // Growth
    // The counter is kept as the half-edge steps still missing, the weight
    // less the growth, so that full is a zero test and saturation a borrow.
    assign advance = 2'(own_grows) + 2'(far_grows);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining <= 4'd2;
      end else if (load) begin
        remaining <= weight;
      end else if (grow && !cmd_data[0]) begin
        remaining <= (remaining > 4'(advance)) ? remaining - 4'(advance) : '0;
      end
    end

    // Full and newly full
    assign reached = present && remaining == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[e] <= 1'b0;
      end else begin
        full[e] <= reached;
      end
    end

    assign newly[e]          = growing && reached && (first_step || !full[e]);
    assign newly_boundary[e] = newly[e] && boundary;

    // Pending inner edges
    if (KIND == SLOT_W0 || KIND == SLOT_W1) begin : g_no_pending
      assign pending[e]   = 1'b0;
      assign todo[e]      = 1'b0;
      assign end_table[e] = '0;
    end else begin : g_pending
      localparam bit FAR_SEAM  = (KIND == SLOT_T) ? LR == LAST_ROUND : CC == 2;
      localparam int FAR_TILE  = !FAR_SEAM ? FAR_SAME : (KIND == SLOT_T) ? FAR_NORTH : FAR_EAST;
      localparam int FAR_LOCAL = (KIND == SLOT_T)  ? (FAR_SEAM ? 7 * CC + K : V + 21)
                               : (KIND == SLOT_E0) ? (FAR_SEAM ? 21 * LR + K : V + 7)
                               :                     (FAR_SEAM ? 21 * LR + K + 1 : V + 8);

      // In an odd column the owner of an E1 slot is one row higher and its
      // far end one row lower than in an even column.
      if (KIND == SLOT_E1) begin : g_diagonal_ends
        assign end_table[e] = column_odd[CC] ? {2'(FAR_TILE), 6'(V + 1), 6'(FAR_LOCAL - 1)} : {2'(FAR_TILE), 6'(V), 6'(FAR_LOCAL)};
      end else begin : g_fixed_ends
        assign end_table[e] = {2'(FAR_TILE), 6'(V), 6'(FAR_LOCAL)};
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[e] <= 1'b0;
        end else if (load || (edge_drop && taken_edge == 8'(e))) begin
          pending[e] <= 1'b0;
        end else if (newly[e] && !boundary) begin
          pending[e] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          todo[e] <= 1'b0;
        end else if (load || (edge_take && edge_index == 8'(e))) begin
          todo[e] <= 1'b0;
        end else if (round_start) begin
          todo[e] <= pending[e];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Became-full flag
  // ---------------------------------------------------------------------------
  logic [16*EDGE_GROUPS-1:0] newly_padded;

  assign newly_padded = {{(16*EDGE_GROUPS-TILE_EDGES){1'b0}}, newly};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newly_group <= '0;
      became_full <= 1'b0;
    end else begin
      for (int g = 0; g < EDGE_GROUPS; g++) begin
        newly_group[g] <= |newly_padded[16*g +: 16];
      end
      if (flag_stage) begin
        became_full <= |newly_group;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary-add marks
  // ---------------------------------------------------------------------------
  logic [TILE_CHECKS-1:0] mark;
  logic [TILE_CHECKS-1:0] mark_reached;

  for (genvar v = 0; v < TILE_CHECKS; v++) begin : g_vertex
    localparam int LR = v / 21;
    localparam int CC = (v % 21) / 7;
    localparam int K  = v % 7;
    localparam int E0     = ROUND_EDGES * LR + 7 * CC + K;
    localparam int E1     = ROUND_EDGES * LR + BASE_E1 + 6 * CC + K;
    localparam int E1_ODD = E1 - 1;
    localparam int W0     = ROUND_EDGES * LR + BASE_W0 + K;
    localparam int W1     = ROUND_EDGES * LR + BASE_W1 + K;
    localparam int T      = ROUND_EDGES * LR + BASE_T + 7 * CC + K;

    logic west_reached;
    logic diagonal_reached;
    logic space_reached;

    if (CC == 0 && K < LAST_ROW) begin : g_west2
      assign west_reached = newly_boundary[W0] || newly_boundary[W1];
    end else if (CC == 0) begin : g_west1
      assign west_reached = newly_boundary[W0];
    end else begin : g_no_west
      assign west_reached = 1'b0;
    end

    // Own E1: slot K in an even column, slot K-1 in an odd one
    if (K == 0) begin : g_diagonal_even
      assign diagonal_reached = !column_odd[CC] && newly_boundary[E1];
    end else if (K == LAST_ROW) begin : g_diagonal_odd
      assign diagonal_reached = column_odd[CC] && newly_boundary[E1_ODD];
    end else begin : g_diagonal_both
      assign diagonal_reached = column_odd[CC] ? newly_boundary[E1_ODD] : newly_boundary[E1];
    end

    assign space_reached = newly_boundary[E0] || diagonal_reached;

    assign mark_reached[v] = west_reached || space_reached || newly_boundary[T];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark[v] <= 1'b0;
      end else if (load || (mark_take && mark_vertex == 6'(v))) begin
        mark[v] <= 1'b0;
      end else if (mark_reached[v]) begin
        mark[v] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lowest pending edge
  // ---------------------------------------------------------------------------
  logic [16*EDGE_GROUPS-1:0] todo_padded;
  logic [16*EDGE_GROUPS-1:0] pending_padded;
  logic [EDGE_GROUPS-1:0]    todo_group;
  logic [EDGE_GROUPS-1:0]    pending_group;
  logic [3:0]                todo_offset [16];
  logic [4:0]                group_pick;
  logic [4:0]                offset_pick;
  logic [7:0]                edge_next;

  assign todo_padded    = {{(16*EDGE_GROUPS-TILE_EDGES){1'b0}}, todo};
  assign pending_padded = {{(16*EDGE_GROUPS-TILE_EDGES){1'b0}}, pending};

  always_comb begin
    todo_offset = '{default: '0};
    for (int g = 0; g < EDGE_GROUPS; g++) begin
      offset_pick    = lowest16(todo_padded[16*g +: 16]);
      todo_group[g]  = offset_pick[4];
      todo_offset[g] = offset_pick[3:0];
    end
    group_pick = lowest16(16'(todo_group));
    edge_next  = {group_pick[3:0], todo_offset[group_pick[3:0]]};
  end

  // The lowest entry and then its ends are registered, so a take or a new
  // round shows in edge_valid two cycles later.
  logic        list_valid;
  logic [7:0]  list_index;
  logic [13:0] list_entry;
  logic [2:0]  far_tile;

  assign list_entry = (list_index < 8'(TILE_EDGES)) ? end_table[list_index] : '0;

  always_comb begin
    case (list_entry[13:12])
      2'(FAR_EAST):  far_tile = {tile_id[2], tile_id[1:0] + 2'd1};
      2'(FAR_NORTH): far_tile = {1'b1, tile_id[1:0]};
      default:       far_tile = tile_id;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      list_index <= '0;
      edge_valid <= 1'b0;
      edge_index <= '0;
      edge_end_a <= '0;
      edge_end_b <= '0;
    end else begin
      list_valid <= group_pick[4] && !edge_take && !round_start && !load;
      list_index <= edge_next;
      edge_valid <= list_valid && !edge_take && !round_start && !load;
      edge_index <= list_index;
      edge_end_a <= {tile_id, list_entry[11:6]};
      edge_end_b <= {far_tile, list_entry[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_edge <= '0;
    end else if (edge_take) begin
      taken_edge <= edge_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending summary
  // ---------------------------------------------------------------------------
  logic [1:0] pending_settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_group  <= '0;
      pending_any    <= 1'b0;
      pending_settle <= '0;
    end else begin
      for (int g = 0; g < EDGE_GROUPS; g++) begin
        pending_group[g] <= |pending_padded[16*g +: 16];
      end
      pending_any    <= |pending_group;
      pending_settle <= {pending_settle[0], load || growing || edge_drop};
    end
  end

  // ---------------------------------------------------------------------------
  // Lowest marked vertex
  // ---------------------------------------------------------------------------
  logic [16*MARK_GROUPS-1:0] mark_padded;
  logic [MARK_GROUPS-1:0]    mark_group;
  logic [3:0]                mark_offset [4];
  logic [4:0]                mark_group_pick;
  logic [4:0]                mark_offset_pick;

  assign mark_padded = {{(16*MARK_GROUPS-TILE_CHECKS){1'b0}}, mark};

  always_comb begin
    mark_offset = '{default: '0};
    for (int g = 0; g < MARK_GROUPS; g++) begin
      mark_offset_pick = lowest16(mark_padded[16*g +: 16]);
      mark_group[g]    = mark_offset_pick[4];
      mark_offset[g]   = mark_offset_pick[3:0];
    end
    mark_group_pick = lowest16(16'(mark_group));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid  <= 1'b0;
      mark_vertex <= '0;
    end else begin
      mark_valid  <= mark_group_pick[4] && !mark_take && !load;
      mark_vertex <= 6'({mark_group_pick[3:0], mark_offset[mark_group_pick[1:0]]});
    end
  end

  // ---------------------------------------------------------------------------
  // Grow-mode neighbour bits
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < SEAM; i++) begin : g_west_bus
    assign nbr_w_grow[2*i]   = grow_flag[21*(i/7) + i%7];
    assign nbr_w_grow[2*i+1] = 1'b0;
  end

  assign nbr_x_grow = tile_id[2] ? grow_flag[SPINE-1:0] : '0;

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------
  logic weight_settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_settle <= 1'b0;
    end else begin
      weight_settle <= weight_write;
    end
  end

  assign busy = growing || flag_stage || weight_settle || (|pending_settle);

endmodule
