// ---------------------------------------------------------------------------
// dunlin_tile.sv : decoder tile of 64 vertex units
// ---------------------------------------------------------------------------

module dunlin_tile
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  input  logic                   cmd_valid,
  input  logic [3:0]             cmd_op,
  input  logic [CMD_W-1:0]       cmd_data,

  output logic                   msg_out_req_valid,
  output logic [MSG_W-1:0]       msg_out_req_data,
  input  logic                   msg_out_req_credit,
  output logic                   msg_out_rsp_valid,
  output logic [MSG_W-1:0]       msg_out_rsp_data,
  input  logic                   msg_out_rsp_credit,
  output logic                   msg_out_ntc_valid,
  output logic [VID_W-1:0]       msg_out_ntc_root,
  input  logic                   msg_out_ntc_credit,
  input  logic                   msg_in_req_valid,
  input  logic [MSG_W-1:0]       msg_in_req_data,
  output logic                   msg_in_req_credit,
  input  logic                   msg_in_rsp_valid,
  input  logic [MSG_W-1:0]       msg_in_rsp_data,
  output logic                   msg_in_rsp_credit,
  input  logic                   msg_in_ntc_valid,
  input  logic [VID_W-1:0]       msg_in_ntc_root,

  output logic                   rpt_valid,
  output logic [RPT_W-1:0]       rpt_data,
  input  logic                   rpt_credit,

  output logic                   sts_busy,
  output logic                   sts_odd,
  output logic                   sts_flag,

  output logic [2*SEAM-1:0]      nbr_w_out,
  input  logic [2*SEAM-1:0]      nbr_w_in,
  output logic [2*SEAM-1:0]      nbr_e_out,
  input  logic [2*SEAM-1:0]      nbr_e_in,
  output logic [SPINE-1:0]       nbr_x_out,
  input  logic [SPINE-1:0]       nbr_x_in,

  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Command strobes
  // ---------------------------------------------------------------------------
  logic             load;
  logic             weight_write;
  logic             grow;
  logic             find;
  logic             union_round;
  logic             add;
  logic             refresh;
  logic             bfs_init;
  logic             bfs_step;
  logic             peel_init;
  logic             peel_step;
  logic             report;
  logic [TILE_CHECKS-1:0] command_data;
  logic [1:0]       bus_mode;

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------
  logic [TILE_CHECKS-1:0] defect;
  logic [TILE_EDGES-1:0]  full;
  logic [TILE_CHECKS-1:0] grow_flag;
  logic [TILE_CHECKS-1:0] cluster_neutral;
  logic [TILE_CHECKS-1:0] cluster_lowest;
  logic [2*SEAM-1:0]      grow_w;
  logic [SPINE-1:0]       grow_x;
  logic                   odd;

  logic                   edge_valid;
  logic [VID_W-1:0]       edge_end_a;
  logic [VID_W-1:0]       edge_end_b;
  logic                   edge_take;
  logic                   edge_drop;
  logic                   mark_valid;
  logic [5:0]             mark_vertex;
  logic                   mark_take;
  logic                   became_full;
  logic                   pending_any;

  logic                   lost_valid;
  logic [5:0]             lost_vertex;
  logic                   lost_take;
  logic                   touched_valid;
  logic [VID_W-1:0]       touched_tag;
  logic                   apply;
  logic [VID_W-1:0]       apply_tag;
  logic [VID_W-1:0]       apply_root;
  logic                   apply_parity;
  logic                   apply_neutral;
  logic [VID_W-1:0]       apply_lowest;

  logic [5:0]             engine_index;
  logic [STATS_W-1:0]     engine_stats;
  logic [5:0]             server_index;
  logic [STATS_W-1:0]     server_stats;
  logic [VID_W-1:0]       server_pointer;
  logic [TILE_CHECKS-1:0] root;

  logic                   local_link_valid;
  logic [5:0]             local_link_loser;
  logic [VID_W-1:0]       local_link_winner;
  logic                   local_link_done;
  logic                   remote_link_valid;
  logic [5:0]             remote_link_loser;
  logic [VID_W-1:0]       remote_link_winner;
  logic                   remote_link_done;
  logic                   link_granted;
  logic                   link_write;
  logic [5:0]             link_index;
  logic [VID_W-1:0]       link_winner;

  logic                   local_add_valid;
  logic [5:0]             local_add_root;
  logic [STATS_W-1:0]     local_add_stats;
  logic                   local_add_done;
  logic                   remote_add_valid;
  logic [5:0]             remote_add_root;
  logic [STATS_W-1:0]     remote_add_stats;

  logic                   req_valid;
  logic [MSG_W-1:0]       req_data;
  logic                   req_ready;
  logic                   add_msg_valid;
  logic [MSG_W-1:0]       add_msg_data;
  logic                   add_msg_ready;
  logic                   link_notice_valid;
  logic [VID_W-1:0]       link_notice_root;
  logic                   link_notice_ready;
  logic                   add_notice_valid;
  logic [VID_W-1:0]       add_notice_root;
  logic                   add_notice_ready;
  logic                   notice_in_valid;
  logic [VID_W-1:0]       notice_in_root;

  logic                   ptr_valid;
  logic [VID_W-1:0]       ptr_pointer;
  logic                   ptr_root;
  logic [STATS_W-1:0]     ptr_stats;
  logic                   lack_valid;
  logic                   lack_granted;

  logic                   peeler_busy;
  logic                   joined;
  logic                   report_valid;
  logic [RPT_W-1:0]       report_data;
  logic                   report_take;
  logic [2*SEAM-1:0]      peel_w;
  logic [2*SEAM-1:0]      peel_e;
  logic [SPINE-1:0]       peel_x;

  logic                   array_busy;
  logic                   engine_busy;
  logic                   arbiter_busy;
  logic                   list_busy;

  // ---------------------------------------------------------------------------
  // Reset and tile id registers
  // ---------------------------------------------------------------------------
  // Both inputs pass one flop like every other tile input. The reset then fans
  // out from a register inside the tile and lasts one cycle longer.
  logic       reset_n;
  logic [2:0] tile;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tile    <= tile_id;
  end

  // ---------------------------------------------------------------------------
  // Neighbour-bus input registers
  // ---------------------------------------------------------------------------
  logic [2*SEAM-1:0] west_in;
  logic [2*SEAM-1:0] east_in;
  logic [SPINE-1:0]  spine_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_in  <= '0;
      east_in  <= '0;
      spine_in <= '0;
    end else begin
      west_in  <= nbr_w_in;
      east_in  <= nbr_e_in;
      spine_in <= nbr_x_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Link port
  // ---------------------------------------------------------------------------
  ufd_link_port u_link_port (
    .clk                (clk),
    .rst_n              (reset_n),
    .tile_id            (tile),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_data           (cmd_data),
    .load               (load),
    .weight_write       (weight_write),
    .grow               (grow),
    .find               (find),
    .union_round        (union_round),
    .add                (add),
    .refresh            (refresh),
    .bfs_init           (bfs_init),
    .bfs_step           (bfs_step),
    .peel_init          (peel_init),
    .peel_step          (peel_step),
    .report             (report),
    .command_data       (command_data),
    .bus_mode           (bus_mode),
    .msg_out_req_valid  (msg_out_req_valid),
    .msg_out_req_data   (msg_out_req_data),
    .msg_out_req_credit (msg_out_req_credit),
    .msg_out_rsp_valid  (msg_out_rsp_valid),
    .msg_out_rsp_data   (msg_out_rsp_data),
    .msg_out_rsp_credit (msg_out_rsp_credit),
    .msg_out_ntc_valid  (msg_out_ntc_valid),
    .msg_out_ntc_root   (msg_out_ntc_root),
    .msg_out_ntc_credit (msg_out_ntc_credit),
    .msg_in_req_valid   (msg_in_req_valid),
    .msg_in_req_data    (msg_in_req_data),
    .msg_in_req_credit  (msg_in_req_credit),
    .msg_in_rsp_valid   (msg_in_rsp_valid),
    .msg_in_rsp_data    (msg_in_rsp_data),
    .msg_in_rsp_credit  (msg_in_rsp_credit),
    .msg_in_ntc_valid   (msg_in_ntc_valid),
    .msg_in_ntc_root    (msg_in_ntc_root),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_ready          (req_ready),
    .add_msg_valid      (add_msg_valid),
    .add_msg_data       (add_msg_data),
    .add_msg_ready      (add_msg_ready),
    .link_notice_valid  (link_notice_valid),
    .link_notice_root   (link_notice_root),
    .link_notice_ready  (link_notice_ready),
    .add_notice_valid   (add_notice_valid),
    .add_notice_root    (add_notice_root),
    .add_notice_ready   (add_notice_ready),
    .notice_in_valid    (notice_in_valid),
    .notice_in_root     (notice_in_root),
    .server_index       (server_index),
    .server_pointer     (server_pointer),
    .server_root        ((server_index < 6'(TILE_CHECKS)) && root[server_index]),
    .server_stats       (server_stats),
    .remote_link_valid  (remote_link_valid),
    .remote_link_loser  (remote_link_loser),
    .remote_link_winner (remote_link_winner),
    .remote_link_done   (remote_link_done),
    .link_granted       (link_granted),
    .ptr_valid          (ptr_valid),
    .ptr_pointer        (ptr_pointer),
    .ptr_root           (ptr_root),
    .ptr_stats          (ptr_stats),
    .lack_valid         (lack_valid),
    .lack_granted       (lack_granted),
    .remote_add_valid   (remote_add_valid),
    .remote_add_root    (remote_add_root),
    .remote_add_stats   (remote_add_stats),
    .report_valid       (report_valid),
    .report_data        (report_data),
    .report_take        (report_take),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_credit         (rpt_credit),
    .units_busy         (array_busy || engine_busy || arbiter_busy || list_busy || peeler_busy),
    .became_full        (became_full),
    .pending_any        (pending_any),
    .joined             (joined),
    .odd                (odd),
    .sts_busy           (sts_busy),
    .sts_odd            (sts_odd),
    .sts_flag           (sts_flag)
  );

  // ---------------------------------------------------------------------------
  // Vertex and edge array
  // ---------------------------------------------------------------------------
  ufd_vertex_array u_vertex_array (
    .clk          (clk),
    .rst_n        (reset_n),
    .tile_id      (tile),
    .load         (load),
    .weight_write (weight_write),
    .grow         (grow),
    .round_start  (find || union_round),
    .cmd_data     (command_data),
    .grow_flag    (grow_flag),
    .nbr_e_in     (east_in),
    .nbr_x_in     (spine_in),
    .defect       (defect),
    .full         (full),
    .nbr_w_grow   (grow_w),
    .nbr_x_grow   (grow_x),
    .edge_valid   (edge_valid),
    .edge_end_a   (edge_end_a),
    .edge_end_b   (edge_end_b),
    .edge_take    (edge_take),
    .edge_drop    (edge_drop),
    .mark_valid   (mark_valid),
    .mark_vertex  (mark_vertex),
    .mark_take    (mark_take),
    .became_full  (became_full),
    .pending_any  (pending_any),
    .busy         (array_busy)
  );

  // ---------------------------------------------------------------------------
  // Parent table and root-find engine
  // ---------------------------------------------------------------------------
  ufd_parent_table u_parent_table (
    .clk               (clk),
    .rst_n             (reset_n),
    .tile_id           (tile),
    .load              (load),
    .find              (find),
    .union_round       (union_round),
    .add               (add),
    .refresh           (refresh),
    .edge_valid        (edge_valid),
    .edge_end_a        (edge_end_a),
    .edge_end_b        (edge_end_b),
    .edge_take         (edge_take),
    .edge_drop         (edge_drop),
    .mark_valid        (mark_valid),
    .mark_vertex       (mark_vertex),
    .mark_take         (mark_take),
    .lost_valid        (lost_valid),
    .lost_vertex       (lost_vertex),
    .lost_take         (lost_take),
    .touched_valid     (touched_valid),
    .touched_tag       (touched_tag),
    .apply             (apply),
    .apply_tag         (apply_tag),
    .apply_root        (apply_root),
    .apply_parity      (apply_parity),
    .apply_neutral     (apply_neutral),
    .apply_lowest      (apply_lowest),
    .stats_index       (engine_index),
    .stats             (engine_stats),
    .local_link_valid  (local_link_valid),
    .local_link_loser  (local_link_loser),
    .local_link_winner (local_link_winner),
    .local_link_done   (local_link_done),
    .link_granted      (link_granted),
    .link_write        (link_write),
    .link_index        (link_index),
    .link_winner       (link_winner),
    .local_add_valid   (local_add_valid),
    .local_add_root    (local_add_root),
    .local_add_stats   (local_add_stats),
    .local_add_done    (local_add_done),
    .root              (root),
    .server_index      (server_index),
    .server_pointer    (server_pointer),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .add_msg_valid     (add_msg_valid),
    .add_msg_data      (add_msg_data),
    .add_msg_ready     (add_msg_ready),
    .notice_valid      (add_notice_valid),
    .notice_root       (add_notice_root),
    .notice_ready      (add_notice_ready),
    .ptr_valid         (ptr_valid),
    .ptr_pointer       (ptr_pointer),
    .ptr_root          (ptr_root),
    .ptr_stats         (ptr_stats),
    .lack_valid        (lack_valid),
    .lack_granted      (lack_granted),
    .busy              (engine_busy)
  );

  // ---------------------------------------------------------------------------
  // Merge arbiter
  // ---------------------------------------------------------------------------
  ufd_merge_arbiter u_merge_arbiter (
    .clk                (clk),
    .rst_n              (reset_n),
    .tile_id            (tile),
    .load               (load),
    .load_defect        (command_data),
    .root               (root),
    .local_link_valid   (local_link_valid),
    .local_link_loser   (local_link_loser),
    .local_link_winner  (local_link_winner),
    .local_link_done    (local_link_done),
    .remote_link_valid  (remote_link_valid),
    .remote_link_loser  (remote_link_loser),
    .remote_link_winner (remote_link_winner),
    .remote_link_done   (remote_link_done),
    .link_granted       (link_granted),
    .notice_ready       (link_notice_ready),
    .notice_valid       (link_notice_valid),
    .notice_root        (link_notice_root),
    .link_write         (link_write),
    .link_index         (link_index),
    .link_winner        (link_winner),
    .remote_add_valid   (remote_add_valid),
    .remote_add_root    (remote_add_root),
    .remote_add_stats   (remote_add_stats),
    .local_add_valid    (local_add_valid),
    .local_add_root     (local_add_root),
    .local_add_stats    (local_add_stats),
    .local_add_done     (local_add_done),
    .lost_valid         (lost_valid),
    .lost_vertex        (lost_vertex),
    .lost_take          (lost_take),
    .engine_index       (engine_index),
    .engine_stats       (engine_stats),
    .server_index       (server_index),
    .server_stats       (server_stats),
    .busy               (arbiter_busy)
  );

  // ---------------------------------------------------------------------------
  // Boundary lists
  // ---------------------------------------------------------------------------
  ufd_boundary_list u_boundary_list (
    .clk             (clk),
    .rst_n           (reset_n),
    .tile_id         (tile),
    .load            (load),
    .load_defect     (command_data),
    .notice_valid    (notice_in_valid),
    .notice_root     (notice_in_root),
    .touched_valid   (touched_valid),
    .touched_tag     (touched_tag),
    .apply           (apply),
    .apply_tag       (apply_tag),
    .apply_root      (apply_root),
    .apply_parity    (apply_parity),
    .apply_neutral   (apply_neutral),
    .apply_lowest    (apply_lowest),
    .grow_flag       (grow_flag),
    .cluster_neutral (cluster_neutral),
    .cluster_lowest  (cluster_lowest),
    .odd             (odd),
    .busy            (list_busy)
  );

  // ---------------------------------------------------------------------------
  // Peeling unit
  // ---------------------------------------------------------------------------
  ufd_peeler u_peeler (
    .clk             (clk),
    .rst_n           (reset_n),
    .tile_id         (tile),
    .load            (load),
    .bfs_init        (bfs_init),
    .bfs_step        (bfs_step),
    .peel_init       (peel_init),
    .peel_step       (peel_step),
    .report          (report),
    .level           (command_data[LEVEL_W-1:0]),
    .defect          (defect),
    .full            (full),
    .cluster_neutral (cluster_neutral),
    .cluster_lowest  (cluster_lowest),
    .nbr_w_in        (west_in),
    .nbr_e_in        (east_in),
    .nbr_x_in        (spine_in),
    .nbr_w_out       (peel_w),
    .nbr_e_out       (peel_e),
    .nbr_x_out       (peel_x),
    .busy            (peeler_busy),
    .joined          (joined),
    .rpt_valid       (report_valid),
    .rpt_data        (report_data),
    .rpt_take        (report_take)
  );

  // ---------------------------------------------------------------------------
  // Neighbour-bus output registers
  // ---------------------------------------------------------------------------
  logic grow_mode;

  assign grow_mode = bus_mode == BUS_GROW;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nbr_w_out <= '0;
      nbr_e_out <= '0;
      nbr_x_out <= '0;
    end else begin
      nbr_w_out <= grow_mode ? grow_w : peel_w;
      nbr_e_out <= grow_mode ? '0 : peel_e;
      nbr_x_out <= grow_mode ? grow_x : peel_x;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched in layout, so the RTL ties the outputs off.
  assign scan_out = '0;

endmodule
