// ---------------------------------------------------------------------------
// ufd_boundary_list.sv : cluster tags, touched lists and grow flags
// ---------------------------------------------------------------------------

module ufd_boundary_list
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  input  logic                   load,
  input  logic [TILE_CHECKS-1:0] load_defect,

  input  logic                   notice_valid,
  input  logic [VID_W-1:0]       notice_root,

  output logic                   touched_valid,
  output logic [VID_W-1:0]       touched_tag,

  input  logic                   apply,
  input  logic [VID_W-1:0]       apply_tag,
  input  logic [VID_W-1:0]       apply_root,
  input  logic                   apply_parity,
  input  logic                   apply_neutral,
  input  logic [VID_W-1:0]       apply_lowest,

  output logic [TILE_CHECKS-1:0] grow_flag,
  output logic [TILE_CHECKS-1:0] cluster_neutral,
  output logic [TILE_CHECKS-1:0] cluster_lowest,
  output logic                   odd,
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
  // Compare key register
  // ---------------------------------------------------------------------------
  // Notices and refresh results share one bank of comparators. The key is
  // registered so that its fan-out to the comparators starts at a flop.
  // Notices only arrive in the union and add phases, and refresh runs in a
  // phase of its own.
  logic             notice;
  logic             update;
  logic [VID_W-1:0] compare_key;
  logic [VID_W-1:0] update_root;
  logic             update_grow;
  logic             update_neutral;
  logic [VID_W-1:0] update_lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice         <= 1'b0;
      update         <= 1'b0;
      compare_key    <= '0;
      update_root    <= '0;
      update_grow    <= 1'b0;
      update_neutral <= 1'b0;
      update_lowest  <= '0;
    end else begin
      notice <= notice_valid && !apply;
      update <= apply;
      if (apply) begin
        compare_key    <= apply_tag;
        update_root    <= apply_root;
        update_grow    <= apply_parity && !apply_neutral;
        update_neutral <= apply_neutral;
        update_lowest  <= apply_lowest;
      end else if (notice_valid) begin
        compare_key <= notice_root;
      end
    end
  end

  assign busy = notice || update;

  // ---------------------------------------------------------------------------
  // Lists
  // ---------------------------------------------------------------------------
  logic [VID_W-1:0]       tag [TILE_CHECKS];
  logic [TILE_CHECKS-1:0] match;
  logic [TILE_CHECKS-1:0] touched;

  for (genvar v = 0; v < TILE_CHECKS; v++) begin : g_vertex
    localparam logic [5:0] LOCAL = 6'(v);

    assign match[v] = tag[v] == compare_key;

    // Tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag[v] <= '0;
      end else if (load) begin
        tag[v] <= {tile_id, LOCAL};
      end else if (update && match[v]) begin
        tag[v] <= update_root;
      end
    end

    // Touched
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        touched[v] <= 1'b0;
      end else if (load || (update && match[v])) begin
        touched[v] <= 1'b0;
      end else if (notice && match[v]) begin
        touched[v] <= 1'b1;
      end
    end

    // Cluster flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grow_flag[v]       <= 1'b0;
        cluster_neutral[v] <= 1'b0;
        cluster_lowest[v]  <= 1'b1;
      end else if (load) begin
        grow_flag[v]       <= load_defect[v];
        cluster_neutral[v] <= 1'b0;
        cluster_lowest[v]  <= 1'b1;
      end else if (update && match[v]) begin
        grow_flag[v]       <= update_grow;
        cluster_neutral[v] <= update_neutral;
        cluster_lowest[v]  <= update_lowest == {tile_id, LOCAL};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lowest touched vertex
  // ---------------------------------------------------------------------------
  logic [16*GROUPS-1:0] touched_padded;
  logic [GROUPS-1:0]    touched_group;
  logic [3:0]           touched_offset [4];
  logic [4:0]           group_pick;
  logic [4:0]           offset_pick;
  logic [5:0]           touched_index;

  assign touched_padded = {{(16*GROUPS-TILE_CHECKS){1'b0}}, touched};

  always_comb begin
    touched_offset = '{default: '0};
    for (int g = 0; g < GROUPS; g++) begin
      offset_pick       = lowest16(touched_padded[16*g +: 16]);
      touched_group[g]  = offset_pick[4];
      touched_offset[g] = offset_pick[3:0];
    end
    group_pick = lowest16(16'(touched_group));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched_valid <= 1'b0;
      touched_index <= '0;
    end else begin
      touched_valid <= group_pick[4] && !apply && !update && !load;
      touched_index <= 6'({group_pick[3:0], touched_offset[group_pick[1:0]]});
    end
  end

  assign touched_tag = (touched_index < 6'(TILE_CHECKS)) ? tag[touched_index] : '0;

  assign odd = |grow_flag;

endmodule
