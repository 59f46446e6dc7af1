// ---------------------------------------------------------------------------
// ufd_parent_table.sv : parent pointers and the root-find engine
// ---------------------------------------------------------------------------

module ufd_parent_table
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  input  logic                   load,
  input  logic                   find,
  input  logic                   union_round,
  input  logic                   add,
  input  logic                   refresh,

  input  logic                   edge_valid,
  input  logic [VID_W-1:0]       edge_end_a,
  input  logic [VID_W-1:0]       edge_end_b,
  output logic                   edge_take,
  output logic                   edge_drop,

  input  logic                   mark_valid,
  input  logic [5:0]             mark_vertex,
  output logic                   mark_take,

  input  logic                   lost_valid,
  input  logic [5:0]             lost_vertex,
  output logic                   lost_take,

  input  logic                   touched_valid,
  input  logic [VID_W-1:0]       touched_tag,
  output logic                   apply,
  output logic [VID_W-1:0]       apply_tag,
  output logic [VID_W-1:0]       apply_root,
  output logic                   apply_parity,
  output logic                   apply_neutral,
  output logic [VID_W-1:0]       apply_lowest,

  output logic [5:0]             stats_index,
  input  logic [STATS_W-1:0]     stats,

  output logic                   local_link_valid,
  output logic [5:0]             local_link_loser,
  output logic [VID_W-1:0]       local_link_winner,
  input  logic                   local_link_done,
  input  logic                   link_granted,

  input  logic                   link_write,
  input  logic [5:0]             link_index,
  input  logic [VID_W-1:0]       link_winner,

  output logic                   local_add_valid,
  output logic [5:0]             local_add_root,
  output logic [STATS_W-1:0]     local_add_stats,
  input  logic                   local_add_done,

  output logic [TILE_CHECKS-1:0] root,
  input  logic [5:0]             server_index,
  output logic [VID_W-1:0]       server_pointer,

  output logic                   req_valid,
  output logic [MSG_W-1:0]       req_data,
  input  logic                   req_ready,

  output logic                   add_msg_valid,
  output logic [MSG_W-1:0]       add_msg_data,
  input  logic                   add_msg_ready,

  output logic                   notice_valid,
  output logic [VID_W-1:0]       notice_root,
  input  logic                   notice_ready,

  input  logic                   ptr_valid,
  input  logic [VID_W-1:0]       ptr_pointer,
  input  logic                   ptr_root,
  input  logic [STATS_W-1:0]     ptr_stats,
  input  logic                   lack_valid,
  input  logic                   lack_granted,

  output logic                   busy
);

  // ---------------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_SETTLE,
    ENGINE_PICK,
    ENGINE_WALK,
    ENGINE_WAIT_PTR,
    ENGINE_FOUND,
    ENGINE_DECIDE,
    ENGINE_LINK,
    ENGINE_WAIT_LACK,
    ENGINE_ADD
  } engine_state_t;

  typedef enum logic [1:0] {
    JOB_FIND,
    JOB_UNION,
    JOB_ADD,
    JOB_REFRESH
  } job_t;

  // A boundary add carries only the neutral flag: size 0, parity 0, lowest 511.
  localparam logic [STATS_W-1:0] BOUNDARY_STATS = {{SIZE_W{1'b0}}, 1'b0, 1'b1, NO_VERTEX};

  engine_state_t          state;
  logic                   settled;
  job_t                   job;
  logic                   second;
  logic [VID_W-1:0]       cur;
  logic [TILE_CHECKS-1:0] visited;
  logic [VID_W-1:0]       far_end;
  logic [VID_W-1:0]       root_first;
  logic [SIZE_W-1:0]      size_first;
  logic                   first_loses;
  logic [STATS_W-1:0]     root_stats;
  logic [STATS_W-1:0]     payload;
  logic [VID_W-1:0]       loser;
  logic [VID_W-1:0]       winner;
  logic [VID_W-1:0]       tag;

  // ---------------------------------------------------------------------------
  // Pointer hop
  // ---------------------------------------------------------------------------
  logic [VID_W-1:0]   parent [TILE_CHECKS];
  logic [VID_W-1:0]   hop;
  logic               cur_local;
  logic [VID_W-1:0]   cur_next;
  logic               walking;
  logic               local_root;
  logic               write_back;
  logic [SIZE_W-1:0]  root_size;
  logic               root_parity;
  logic               root_neutral;
  logic [VID_W-1:0]   root_lowest;
  logic               loser_local;
  logic               target_local;

  assign walking    = state == ENGINE_WALK;
  assign hop        = (cur[5:0] < 6'(TILE_CHECKS)) ? parent[cur[5:0]] : '0;
  assign local_root = walking && cur_local && ((cur[5:0] < 6'(TILE_CHECKS)) && root[cur[5:0]]);

  // The walk ends in the cycle before FOUND, and the write-back lands in
  // FOUND from registers, which keeps its fan-out off the hop path.
  assign write_back = state == ENGINE_FOUND;

  assign {root_size, root_parity, root_neutral, root_lowest} = root_stats;

  assign loser_local  = loser[8:6] == tile_id;
  assign target_local = cur_local;

  // ---------------------------------------------------------------------------
  // Parent pointers and root flags
  // ---------------------------------------------------------------------------
  // A link only ever writes a root and the write-back only ever writes visited
  // vertices, which were not roots when read, so the two never meet on one
  // entry. The root flag equals parent == own id and saves the compare: only a
  // link turns a root into a non-root, and nothing turns one back before LOAD.
  for (genvar v = 0; v < TILE_CHECKS; v++) begin : g_vertex
    localparam logic [5:0] LOCAL = 6'(v);

    logic linked;

    assign linked = link_write && link_index == LOCAL;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parent[v] <= '0;
      end else if (load) begin
        parent[v] <= {tile_id, LOCAL};
      end else if (linked) begin
        parent[v] <= link_winner;
      end else if (write_back && visited[v]) begin
        parent[v] <= cur;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        root[v] <= 1'b0;
      end else if (load) begin
        root[v] <= 1'b1;
      end else if (linked) begin
        root[v] <= 1'b0;
      end
    end

`ifndef SYNTHESIS
    // A root that lost a link never points to itself again before LOAD. After
    // reset and before LOAD the flag is clear while vertex 0 of tile 0 points
    // to itself, so only a vertex that points elsewhere is followed. The case
    // inequality keeps the check off while the reset is still unknown.
    // The sign-off's simulator takes the antecedent of |=> in a generate loop
    // from another iteration, so the antecedent is registered here, and the
    // reset of the cycle that it was taken in is checked beside it.
    logic was_lost;

    always_ff @(posedge clk) begin
      was_lost <= !load && (linked || !root[v] && parent[v] != {tile_id, LOCAL});
    end

    lost_root: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      was_lost && rst_n === 1'b1 |-> parent[v] != {tile_id, LOCAL})
      else $error("lost root: vertex %0d of tile %0d points to itself after losing a link", v, tile_id);
`endif
  end

  assign server_pointer = (server_index < 6'(TILE_CHECKS)) ? parent[server_index] : '0;

  // ---------------------------------------------------------------------------
  // Root data reads
  // ---------------------------------------------------------------------------
  assign stats_index = (state == ENGINE_PICK) ? lost_vertex : cur[5:0];

  // ---------------------------------------------------------------------------
  // Walk position
  // ---------------------------------------------------------------------------
  // Whether cur is local is registered with it, off the hop path.
  always_comb begin
    cur_next = cur;
    case (state)
      ENGINE_PICK: begin
        case (job)
          JOB_FIND, JOB_UNION: cur_next = edge_end_a;
          JOB_ADD:             cur_next = {tile_id, lost_valid ? lost_vertex : mark_vertex};
          default:             cur_next = touched_tag;
        endcase
      end
      ENGINE_WALK: begin
        if (cur_local && !local_root) begin
          cur_next = hop;
        end
      end
      ENGINE_WAIT_PTR: begin
        if (ptr_valid && !ptr_root) begin
          cur_next = ptr_pointer;
        end
      end
      ENGINE_FOUND: begin
        if (!second && (job == JOB_FIND || job == JOB_UNION)) begin
          cur_next = far_end;
        end
      end
      default: begin
        cur_next = cur;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur       <= '0;
      cur_local <= 1'b0;
    end else begin
      cur       <= cur_next;
      cur_local <= cur_next[8:6] == tile_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= ENGINE_IDLE;
      settled     <= 1'b0;
      job         <= JOB_FIND;
      second      <= 1'b0;
      visited     <= '0;
      far_end     <= '0;
      root_first  <= '0;
      size_first  <= '0;
      first_loses <= 1'b0;
      root_stats  <= '0;
      payload     <= '0;
      loser       <= '0;
      winner      <= '0;
      tag         <= '0;
    end else begin
      case (state)

        // Command
        ENGINE_IDLE: begin
          if (find) begin
            job   <= JOB_FIND;
            state <= ENGINE_SETTLE;
          end else if (union_round) begin
            job   <= JOB_UNION;
            state <= ENGINE_SETTLE;
          end else if (add) begin
            job   <= JOB_ADD;
            state <= ENGINE_SETTLE;
          end else if (refresh) begin
            job   <= JOB_REFRESH;
            state <= ENGINE_SETTLE;
          end
        end

        // The work lists register their lowest entry, and the edge list its
        // ends as well, so two cycles pass after a command or an apply before
        // their valid flags are current.
        ENGINE_SETTLE: begin
          settled <= !settled;
          if (settled) begin
            state <= ENGINE_PICK;
          end
        end

        // Next item of the work list
        ENGINE_PICK: begin
          second  <= 1'b0;
          visited <= '0;
          case (job)
            JOB_FIND, JOB_UNION: begin
              if (edge_valid) begin
                far_end <= edge_end_b;
                state   <= ENGINE_WALK;
              end else begin
                state <= ENGINE_IDLE;
              end
            end
            JOB_ADD: begin
              if (lost_valid) begin
                payload <= stats;
                state   <= ENGINE_WALK;
              end else if (mark_valid) begin
                payload <= BOUNDARY_STATS;
                state   <= ENGINE_WALK;
              end else begin
                state <= ENGINE_IDLE;
              end
            end
            default: begin
              if (touched_valid) begin
                tag   <= touched_tag;
                state <= ENGINE_WALK;
              end else begin
                state <= ENGINE_IDLE;
              end
            end
          endcase
        end

        // One pointer hop, or a read request for a remote pointer
        ENGINE_WALK: begin
          if (cur_local) begin
            root_stats <= stats;
            if (local_root) begin
              state <= ENGINE_FOUND;
            end else begin
              visited[cur[5:0]] <= 1'b1;
            end
          end else if (req_ready) begin
            state <= ENGINE_WAIT_PTR;
          end
        end

        ENGINE_WAIT_PTR: begin
          if (ptr_valid) begin
            if (ptr_root) begin
              root_stats <= ptr_stats;
              state      <= ENGINE_FOUND;
            end else begin
              state <= ENGINE_WALK;
            end
          end
        end

        // Root of the walk in cur
        ENGINE_FOUND: begin
          case (job)
            JOB_FIND, JOB_UNION: begin
              if (!second) begin
                root_first <= cur;
                size_first <= root_size;
                visited    <= '0;
                second     <= 1'b1;
                state      <= ENGINE_WALK;
              end else if (cur == root_first || job == JOB_FIND) begin
                state <= ENGINE_PICK;
              end else begin
                first_loses <= {size_first, root_first} < {root_size, cur};
                state       <= ENGINE_DECIDE;
              end
            end
            JOB_ADD: begin
              state <= ENGINE_ADD;
            end
            default: begin
              state <= ENGINE_SETTLE;
            end
          endcase
        end

        // The (size, id) compare has a cycle of its own, off the hop path.
        ENGINE_DECIDE: begin
          loser  <= first_loses ? root_first : cur;
          winner <= first_loses ? cur : root_first;
          state  <= ENGINE_LINK;
        end

        // Link to the loser's arbiter
        ENGINE_LINK: begin
          if (loser_local) begin
            if (local_link_done) begin
              state <= ENGINE_PICK;
            end
          end else if (req_ready) begin
            state <= ENGINE_WAIT_LACK;
          end
        end

        ENGINE_WAIT_LACK: begin
          if (lack_valid) begin
            state <= ENGINE_PICK;
          end
        end

        // Add to the current root, with its notice
        ENGINE_ADD: begin
          if (target_local ? local_add_done : (add_msg_valid && add_msg_ready)) begin
            state <= ENGINE_PICK;
          end
        end

        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Work-list handshakes
  // ---------------------------------------------------------------------------
  logic found_pair;
  logic equal_roots;

  assign found_pair  = state == ENGINE_FOUND && second && (job == JOB_FIND || job == JOB_UNION);
  assign equal_roots = cur == root_first;

  assign edge_take = state == ENGINE_PICK && (job == JOB_FIND || job == JOB_UNION) && edge_valid;
  assign lost_take = state == ENGINE_PICK && job == JOB_ADD && lost_valid;
  assign mark_take = state == ENGINE_PICK && job == JOB_ADD && !lost_valid && mark_valid;

  assign edge_drop = (found_pair && equal_roots)
                  || (state == ENGINE_LINK && loser_local && local_link_done && link_granted)
                  || (state == ENGINE_WAIT_LACK && lack_valid && lack_granted);

  // ---------------------------------------------------------------------------
  // Refresh result
  // ---------------------------------------------------------------------------
  assign apply         = state == ENGINE_FOUND && job == JOB_REFRESH;
  assign apply_tag     = tag;
  assign apply_root    = cur;
  assign apply_parity  = root_parity;
  assign apply_neutral = root_neutral;
  assign apply_lowest  = root_lowest;

  // ---------------------------------------------------------------------------
  // Links and adds
  // ---------------------------------------------------------------------------
  logic adding;

  assign adding = state == ENGINE_ADD;

  assign local_link_valid  = state == ENGINE_LINK && loser_local;
  assign local_link_loser  = loser[5:0];
  assign local_link_winner = winner;

  assign local_add_valid = adding && target_local && notice_ready;
  assign local_add_root  = cur[5:0];
  assign local_add_stats = payload;

  assign add_msg_valid = adding && !target_local && notice_ready;
  assign add_msg_data  = {MSG_ADD, cur[8:6], tile_id, cur, 10'd0, payload};

  assign notice_valid = target_local ? local_add_done : (add_msg_valid && add_msg_ready);
  assign notice_root  = cur;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  logic read_request;
  logic link_request;

  assign read_request = walking && !cur_local;
  assign link_request = state == ENGINE_LINK && !loser_local;

  assign req_valid = read_request || link_request;
  assign req_data  = read_request ? {MSG_RD, cur[8:6], tile_id, 30'd0, cur}
                                  : {MSG_LINK, loser[8:6], tile_id, 21'd0, loser, winner};

  assign busy = state != ENGINE_IDLE;

  // ---------------------------------------------------------------------------
  // Unexpected answers
  // ---------------------------------------------------------------------------
  pointer_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ptr_valid |-> state == ENGINE_WAIT_PTR)
    else $error("unexpected message: PTR at tile %0d with no read outstanding", tile_id);

  answer_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lack_valid |-> state == ENGINE_WAIT_LACK)
    else $error("unexpected message: LACK at tile %0d with no link outstanding", tile_id);

endmodule
