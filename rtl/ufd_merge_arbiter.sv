// ---------------------------------------------------------------------------
// ufd_merge_arbiter.sv : link grant, root data and adds
// ---------------------------------------------------------------------------

module ufd_merge_arbiter
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  input  logic                   load,
  input  logic [TILE_CHECKS-1:0] load_defect,

  input  logic [TILE_CHECKS-1:0] root,

  input  logic                   local_link_valid,
  input  logic [5:0]             local_link_loser,
  input  logic [VID_W-1:0]       local_link_winner,
  output logic                   local_link_done,

  input  logic                   remote_link_valid,
  input  logic [5:0]             remote_link_loser,
  input  logic [VID_W-1:0]       remote_link_winner,
  output logic                   remote_link_done,

  output logic                   link_granted,
  input  logic                   notice_ready,
  output logic                   notice_valid,
  output logic [VID_W-1:0]       notice_root,

  output logic                   link_write,
  output logic [5:0]             link_index,
  output logic [VID_W-1:0]       link_winner,

  input  logic                   remote_add_valid,
  input  logic [5:0]             remote_add_root,
  input  logic [STATS_W-1:0]     remote_add_stats,
  input  logic                   local_add_valid,
  input  logic [5:0]             local_add_root,
  input  logic [STATS_W-1:0]     local_add_stats,
  output logic                   local_add_done,

  output logic                   lost_valid,
  output logic [5:0]             lost_vertex,
  input  logic                   lost_take,

  input  logic [5:0]             engine_index,
  output logic [STATS_W-1:0]     engine_stats,
  input  logic [5:0]             server_index,
  output logic [STATS_W-1:0]     server_stats,

  output logic                   busy
);

  localparam int GROUPS = (TILE_CHECKS + 15) / 16;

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
  // Link grant
  // ---------------------------------------------------------------------------
  logic             prefer_remote;
  logic             take_local;
  logic             take_remote;
  logic [5:0]       loser;
  logic [VID_W-1:0] winner;

  assign take_local  = local_link_valid && notice_ready && (!remote_link_valid || !prefer_remote);
  assign take_remote = remote_link_valid && notice_ready && (!local_link_valid || prefer_remote);

  assign loser  = take_remote ? remote_link_loser : local_link_loser;
  assign winner = take_remote ? remote_link_winner : local_link_winner;

  assign link_granted     = (loser < 6'(TILE_CHECKS)) && root[loser];
  assign local_link_done  = take_local;
  assign remote_link_done = take_remote;

  assign link_write   = (take_local || take_remote) && link_granted;
  assign link_index   = loser;
  assign link_winner  = winner;
  assign notice_valid = link_write;
  assign notice_root  = {tile_id, loser};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_remote <= 1'b0;
    end else if (take_local || take_remote) begin
      prefer_remote <= take_local;
    end
  end

  // ---------------------------------------------------------------------------
  // Root data
  // ---------------------------------------------------------------------------
  logic [SIZE_W-1:0]      size   [TILE_CHECKS];
  logic [VID_W-1:0]       lowest [TILE_CHECKS];
  logic [TILE_CHECKS-1:0] parity;
  logic [TILE_CHECKS-1:0] neutral;
  logic [TILE_CHECKS-1:0] lost;

  function automatic logic [STATS_W-1:0] stats_of(logic [5:0] v);
    return (v < 6'(TILE_CHECKS)) ? {size[v], parity[v], neutral[v], lowest[v]} : '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Adds
  // ---------------------------------------------------------------------------
  logic                   add_valid;
  logic [TILE_CHECKS-1:0] add_select;
  logic [5:0]             add_root;
  logic [STATS_W-1:0]     add_stats;
  logic [STATS_W-1:0]     target_stats;
  logic [SIZE_W-1:0]      add_size;
  logic                   add_parity;
  logic                   add_neutral;
  logic [VID_W-1:0]       add_lowest;
  logic [SIZE_W-1:0]      target_size;
  logic                   target_parity;
  logic                   target_neutral;
  logic [VID_W-1:0]       target_lowest;
  logic [SIZE_W-1:0]      sum_size;
  logic [VID_W-1:0]       min_lowest;

  // Adds pass one register, with the target decoded, before the
  // read-modify-write. Remote adds come from the response port, which drains
  // every cycle, so they take the slot and a local add waits.
  assign local_add_done = local_add_valid && !remote_add_valid;
  assign add_root       = remote_add_valid ? remote_add_root : local_add_root;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid  <= 1'b0;
      add_select <= '0;
      add_stats  <= '0;
    end else begin
      add_valid <= remote_add_valid || local_add_valid;
      for (int v = 0; v < TILE_CHECKS; v++) begin
        add_select[v] <= (remote_add_valid || local_add_valid) && add_root == 6'(v);
      end
      add_stats <= remote_add_valid ? remote_add_stats : local_add_stats;
    end
  end

  always_comb begin
    target_stats = '0;
    for (int v = 0; v < TILE_CHECKS; v++) begin
      target_stats = target_stats | ({STATS_W{add_select[v]}} & stats_of(6'(v)));
    end
  end

  assign {add_size, add_parity, add_neutral, add_lowest}             = add_stats;
  assign {target_size, target_parity, target_neutral, target_lowest} = target_stats;

  assign sum_size   = target_size + add_size;
  assign min_lowest = (add_lowest < target_lowest) ? add_lowest : target_lowest;

  assign busy = add_valid;

  // Adds land on roots only, because no link happens in the ADD phase.
  add_on_root: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    remote_add_valid |-> remote_add_root < 6'(TILE_CHECKS) && root[remote_add_root])
    else $error("unexpected message: ADD at tile %0d on vertex %0d, which is not a root", tile_id, $sampled(remote_add_root));

  // ---------------------------------------------------------------------------
  // Per-vertex registers
  // ---------------------------------------------------------------------------
  for (genvar v = 0; v < TILE_CHECKS; v++) begin : g_vertex
    localparam logic [5:0] LOCAL = 6'(v);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        size[v]    <= '0;
        parity[v]  <= 1'b0;
        neutral[v] <= 1'b0;
        lowest[v]  <= '0;
      end else if (load) begin
        size[v]    <= SIZE_W'(1);
        parity[v]  <= load_defect[v];
        neutral[v] <= 1'b0;
        lowest[v]  <= {tile_id, LOCAL};
      end else if (add_select[v]) begin
        size[v]    <= sum_size;
        parity[v]  <= target_parity ^ add_parity;
        neutral[v] <= target_neutral || add_neutral;
        lowest[v]  <= min_lowest;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost[v] <= 1'b0;
      end else if (load || (lost_take && lost_vertex == LOCAL)) begin
        lost[v] <= 1'b0;
      end else if (link_write && link_index == LOCAL) begin
        lost[v] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  always_comb begin
    engine_stats = stats_of(engine_index);
    server_stats = stats_of(server_index);
  end

  // ---------------------------------------------------------------------------
  // Lowest lost root
  // ---------------------------------------------------------------------------
  logic [16*GROUPS-1:0] lost_padded;
  logic [GROUPS-1:0]    lost_group;
  logic [3:0]           lost_offset [4];
  logic [4:0]           group_pick;
  logic [4:0]           offset_pick;

  assign lost_padded = {{(16*GROUPS-TILE_CHECKS){1'b0}}, lost};

  always_comb begin
    lost_offset = '{default: '0};
    for (int g = 0; g < GROUPS; g++) begin
      offset_pick    = lowest16(lost_padded[16*g +: 16]);
      lost_group[g]  = offset_pick[4];
      lost_offset[g] = offset_pick[3:0];
    end
    group_pick = lowest16(16'(lost_group));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid  <= 1'b0;
      lost_vertex <= '0;
    end else begin
      lost_valid  <= group_pick[4] && !lost_take && !load;
      lost_vertex <= 6'({group_pick[3:0], lost_offset[group_pick[1:0]]});
    end
  end

endmodule
