// ---------------------------------------------------------------------------
// dunlin_ufd.sv : top level of the union-find decoder
// ---------------------------------------------------------------------------

module dunlin_ufd
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   syn_valid,
  input  logic [95:0]            syn_data,
  output logic                   syn_ready,

  output logic                   cor_valid,
  output logic [31:0]            cor_data,
  input  logic                   cor_ready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                              rst_n_sync;
  logic                              presetn_sync;

  logic                              decode_en;
  logic                              decode_start;
  logic                              power_iso;
  logic                              power_trst;
  logic                              power_tclk_en;
  logic                              index_error_clear;
  logic                              max_cycles_clear;
  logic                              weight_request;
  logic [2:0]                        weight_tile;
  logic [4:0]                        weight_word;
  logic [31:0]                       weight_data;
  logic                              weight_done;
  logic                              busy;
  logic                              buffer_full;
  logic                              index_error;
  logic [31:0]                       windows;
  logic [31:0]                       last_cycles;
  logic [31:0]                       max_cycles;
  logic [11:0]                       round_index;
  logic [31:0]                       index_gaps;

  logic                              window_ready;
  logic [WINDOW_BITS-1:0]            window_data;
  logic                              window_taken;
  logic                              carry_valid;
  logic [6:0]                        carry_check;
  logic                              trailer_request;
  logic [STEP_W-1:0]                 trailer_steps;
  logic                              trailer_done;
  logic                              xbar_idle;
  logic                              collector_idle;

  logic [TILES-1:0]                  cmd_valid;
  logic [3:0]                        cmd_op;
  logic [TILES-1:0][TILE_CHECKS-1:0] cmd_data;

  logic [TILES-1:0]                  tile_clk;
  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  port_reset;
  logic [TILES-1:0]                  tile_offer;
  logic [TILES-1:0]                  nbr_w_moving;
  logic [TILES-1:0]                  nbr_e_moving;
  logic [TILES-1:0]                  nbr_x_moving;
  logic [TILES-1:0]                  gate_fully_on;
  logic [TILES-1:0]                  gate_open;
  logic [TILES-1:0]                  tile_cmd_valid;
  logic [TILES-1:0][3:0]             tile_cmd_op;
  logic [TILES-1:0][CMD_W-1:0]       tile_cmd_data;

  logic [TILES-1:0]                  raw_req_valid;
  logic [TILES-1:0][MSG_W-1:0]       raw_req_data;
  logic [TILES-1:0]                  raw_rsp_valid;
  logic [TILES-1:0][MSG_W-1:0]       raw_rsp_data;
  logic [TILES-1:0]                  raw_ntc_valid;
  logic [TILES-1:0][VID_W-1:0]       raw_ntc_root;
  logic [TILES-1:0]                  raw_req_credit;
  logic [TILES-1:0]                  raw_rsp_credit;
  logic [TILES-1:0]                  raw_rpt_valid;
  logic [TILES-1:0][RPT_W-1:0]       raw_rpt_data;
  logic [TILES-1:0]                  raw_sts_busy;
  logic [TILES-1:0]                  raw_sts_odd;
  logic [TILES-1:0]                  raw_sts_flag;
  logic [TILES-1:0][2*SEAM-1:0]      raw_nbr_w;
  logic [TILES-1:0][2*SEAM-1:0]      raw_nbr_e;
  logic [TILES-1:0][SPINE-1:0]       raw_nbr_x;
  logic [TILES-1:0][TILE_CHAINS-1:0] raw_scan_out;

  logic [TILES-1:0]                  req_valid;
  logic [TILES-1:0][MSG_W-1:0]       req_data;
  logic [TILES-1:0]                  rsp_valid;
  logic [TILES-1:0][MSG_W-1:0]       rsp_data;
  logic [TILES-1:0]                  ntc_valid;
  logic [TILES-1:0][VID_W-1:0]       ntc_root;
  logic [TILES-1:0]                  req_credit;
  logic [TILES-1:0]                  rsp_credit;
  logic [TILES-1:0]                  rpt_valid;
  logic [TILES-1:0][RPT_W-1:0]       rpt_data;
  logic [TILES-1:0]                  rpt_credit;
  logic [TILES-1:0]                  sts_busy;
  logic [TILES-1:0]                  sts_odd;
  logic [TILES-1:0]                  sts_flag;
  logic [TILES-1:0][2*SEAM-1:0]      bus_nbr_w;
  logic [TILES-1:0][2*SEAM-1:0]      bus_nbr_e;
  logic [TILES-1:0][SPINE-1:0]       bus_nbr_x;
  logic [TILES-1:0][2*SEAM-1:0]      nbr_w_in;
  logic [TILES-1:0][2*SEAM-1:0]      nbr_e_in;
  logic [TILES-1:0][SPINE-1:0]       nbr_x_in;

  logic [TILES-1:0]                  xbar_req_credit;
  logic [TILES-1:0]                  xbar_rsp_credit;
  logic [TILES-1:0]                  xbar_ntc_credit;
  logic [TILES-1:0]                  xbar_req_valid;
  logic [TILES-1:0][MSG_W-1:0]       xbar_req_data;
  logic [TILES-1:0]                  xbar_rsp_valid;
  logic [TILES-1:0][MSG_W-1:0]       xbar_rsp_data;
  logic [TILES-1:0]                  xbar_ntc_valid;
  logic [TILES-1:0][VID_W-1:0]       xbar_ntc_root;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  ufd_sync #(.WIDTH(1)) u_sync_rst (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  ufd_sync #(.WIDTH(1)) u_sync_preset (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (presetn_sync)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  ufd_apb_regs u_apb_regs (
    .pclk              (pclk),
    .preset_n          (presetn_sync),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .decode_en         (decode_en),
    .decode_start      (decode_start),
    .power_iso         (power_iso),
    .power_trst        (power_trst),
    .power_tclk_en     (power_tclk_en),
    .index_error_clear (index_error_clear),
    .max_cycles_clear  (max_cycles_clear),
    .weight_request    (weight_request),
    .weight_tile       (weight_tile),
    .weight_word       (weight_word),
    .weight_data       (weight_data),
    .weight_done       (weight_done),
    .busy              (busy),
    .buffer_full       (buffer_full),
    .index_error       (index_error),
    .windows           (windows),
    .last_cycles       (last_cycles),
    .max_cycles        (max_cycles),
    .round_index       (round_index),
    .index_gaps        (index_gaps)
  );

  // ---------------------------------------------------------------------------
  // Syndrome ingress
  // ---------------------------------------------------------------------------
  ufd_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .decode_en         (decode_en),
    .decode_start      (decode_start),
    .index_error_clear (index_error_clear),
    .syn_valid         (syn_valid),
    .syn_data          (syn_data),
    .syn_ready         (syn_ready),
    .window_ready      (window_ready),
    .window_data       (window_data),
    .window_taken      (window_taken),
    .buffer_full       (buffer_full),
    .index_error       (index_error),
    .round_index       (round_index),
    .index_gaps        (index_gaps)
  );

  // ---------------------------------------------------------------------------
  // Window controller
  // ---------------------------------------------------------------------------
  ufd_window_ctrl u_window_ctrl (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .decode_en        (decode_en),
    .decode_start     (decode_start),
    .window_ready     (window_ready),
    .window_data      (window_data),
    .window_taken     (window_taken),
    .weight_request   (weight_request),
    .weight_tile      (weight_tile),
    .weight_word      (weight_word),
    .weight_data      (weight_data),
    .weight_done      (weight_done),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_data         (cmd_data),
    .sts_busy         (sts_busy),
    .sts_odd          (sts_odd),
    .sts_flag         (sts_flag),
    .xbar_idle        (xbar_idle),
    .collector_idle   (collector_idle),
    .carry_valid      (carry_valid),
    .carry_check      (carry_check),
    .trailer_request  (trailer_request),
    .trailer_steps    (trailer_steps),
    .trailer_done     (trailer_done),
    .max_cycles_clear (max_cycles_clear),
    .busy             (busy),
    .windows          (windows),
    .last_cycles      (last_cycles),
    .max_cycles       (max_cycles)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  assign port_reset = ~tile_rst_n;

  ufd_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .port_reset     (port_reset),
    .req_in_valid   (req_valid),
    .req_in_data    (req_data),
    .req_in_credit  (xbar_req_credit),
    .rsp_in_valid   (rsp_valid),
    .rsp_in_data    (rsp_data),
    .rsp_in_credit  (xbar_rsp_credit),
    .ntc_in_valid   (ntc_valid),
    .ntc_in_root    (ntc_root),
    .ntc_in_credit  (xbar_ntc_credit),
    .req_out_valid  (xbar_req_valid),
    .req_out_data   (xbar_req_data),
    .req_out_credit (req_credit),
    .rsp_out_valid  (xbar_rsp_valid),
    .rsp_out_data   (xbar_rsp_data),
    .rsp_out_credit (rsp_credit),
    .ntc_out_valid  (xbar_ntc_valid),
    .ntc_out_root   (xbar_ntc_root),
    .idle           (xbar_idle),
    .scan_en        (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Correction collector
  // ---------------------------------------------------------------------------
  ufd_collector u_collector (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .port_reset      (port_reset),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_credit      (rpt_credit),
    .carry_valid     (carry_valid),
    .carry_check     (carry_check),
    .trailer_request (trailer_request),
    .trailer_steps   (trailer_steps),
    .trailer_done    (trailer_done),
    .inputs_idle     (collector_idle),
    .cor_valid       (cor_valid),
    .cor_data        (cor_data),
    .cor_ready       (cor_ready)
  );

  // ---------------------------------------------------------------------------
  // Neighbour bus routing
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      nbr_w_in[t] = (t % 4 == 0) ? '0 : bus_nbr_e[(t + TILES - 1) % TILES];
      nbr_e_in[t] = (t % 4 == 3) ? '0 : bus_nbr_w[(t + 1) % TILES];
      nbr_x_in[t] = bus_nbr_x[t ^ 4];
    end
  end

  // ---------------------------------------------------------------------------
  // Work offered to each tile
  // ---------------------------------------------------------------------------
  // What reaches a tile's input registers in the next cycle: the crossbar's
  // messages, notices and credit returns, the collector's report credit and a
  // change on any neighbour bus that the tile reads. Commands are seen by the
  // tile's own boundary.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_offer[t] = xbar_req_valid[t] || xbar_rsp_valid[t] || xbar_ntc_valid[t]
                   || xbar_req_credit[t] || xbar_rsp_credit[t] || xbar_ntc_credit[t]
                   || rpt_credit[t]
                   || (t % 4 != 0 && nbr_e_moving[(t + TILES - 1) % TILES])
                   || (t % 4 != 3 && nbr_w_moving[(t + 1) % TILES])
                   || nbr_x_moving[t ^ 4];
    end
  end

  // Gate checks
  // A tile whose clock is stopped must see no new value at any input, and a
  // tile with no work for HOLD_OFF + 1 cycles (9) must have its clock stopped.
  // A neighbour bus that is about to change counts as work, since the gate
  // opens a cycle ahead of the change.
  for (genvar t = 0; t < TILES; t++) begin : g_gate_check
    logic                                 offered;
    logic                                 approaching;
    logic                                 calm;
    logic [4*SEAM+SPINE-1:0]              neighbours;

    assign offered     = tile_cmd_valid[t] || xbar_req_valid[t] || xbar_rsp_valid[t] || xbar_ntc_valid[t]
                      || xbar_req_credit[t] || xbar_rsp_credit[t] || xbar_ntc_credit[t] || rpt_credit[t];
    assign approaching = (t % 4 != 0 && nbr_e_moving[(t + TILES - 1) % TILES])
                      || (t % 4 != 3 && nbr_w_moving[(t + 1) % TILES]) || nbr_x_moving[t ^ 4];
    assign calm        = gate_fully_on[t] && !offered && !approaching && !cmd_valid[t] && !raw_sts_busy[t];
    assign neighbours  = {nbr_w_in[t], nbr_e_in[t], nbr_x_in[t]};

`ifndef SYNTHESIS
    // Values of the last nine cycles
    // The sign-off's simulator takes $past and $stable of a generate loop's
    // signals from another iteration, so each iteration keeps its own copies.
    logic [8:1]                           calm_past;
    logic [4*SEAM+SPINE-1:0]              neighbours_past [1:9];

    always_ff @(posedge clk) begin
      calm_past          <= {calm_past[7:1], calm};
      neighbours_past[1] <= neighbours;
      for (int i = 2; i <= 9; i++)
        neighbours_past[i] <= neighbours_past[i-1];
    end

    offer_while_stopped: assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
      gate_fully_on[t] && !gate_open[t] |-> !offered && neighbours === neighbours_past[1])
      else $error("clock gate: tile %0d offered an input with its clock stopped", t);

    clock_held_open: assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
      calm && neighbours === neighbours_past[1]
        && calm_past[1] && neighbours_past[1] == neighbours_past[2]
        && calm_past[2] && neighbours_past[2] == neighbours_past[3]
        && calm_past[3] && neighbours_past[3] == neighbours_past[4]
        && calm_past[4] && neighbours_past[4] == neighbours_past[5]
        && calm_past[5] && neighbours_past[5] == neighbours_past[6]
        && calm_past[6] && neighbours_past[6] == neighbours_past[7]
        && calm_past[7] && neighbours_past[7] == neighbours_past[8]
        && calm_past[8] && neighbours_past[8] == neighbours_past[9]
        |-> !gate_open[t])
      else $error("clock gate: tile %0d clocked with no work beyond the hold-off", t);
`endif
  end

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  // Chains 32 to 35 are stitched through the top's own flops in layout.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Tiles and their boundaries
  // ---------------------------------------------------------------------------
  // Tile 0, south column 0
  ufd_tile_boundary #(
    .WEST_SEAM (1'b0),
    .EAST_SEAM (1'b1)
  ) u_boundary_0 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[0]),
    .tile_rst_n      (tile_rst_n[0]),
    .tile_offer      (tile_offer[0]),
    .gate_fully_on   (gate_fully_on[0]),
    .gate_open       (gate_open[0]),
    .nbr_w_moving    (nbr_w_moving[0]),
    .nbr_e_moving    (nbr_e_moving[0]),
    .nbr_x_moving    (nbr_x_moving[0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[0]),
    .tile_cmd_valid  (tile_cmd_valid[0]),
    .tile_cmd_op     (tile_cmd_op[0]),
    .tile_cmd_data   (tile_cmd_data[0]),
    .tile_req_valid  (raw_req_valid[0]),
    .tile_req_data   (raw_req_data[0]),
    .tile_rsp_valid  (raw_rsp_valid[0]),
    .tile_rsp_data   (raw_rsp_data[0]),
    .tile_ntc_valid  (raw_ntc_valid[0]),
    .tile_ntc_root   (raw_ntc_root[0]),
    .tile_req_credit (raw_req_credit[0]),
    .tile_rsp_credit (raw_rsp_credit[0]),
    .tile_rpt_valid  (raw_rpt_valid[0]),
    .tile_rpt_data   (raw_rpt_data[0]),
    .tile_sts_busy   (raw_sts_busy[0]),
    .tile_sts_odd    (raw_sts_odd[0]),
    .tile_sts_flag   (raw_sts_flag[0]),
    .tile_nbr_w      (raw_nbr_w[0]),
    .tile_nbr_e      (raw_nbr_e[0]),
    .tile_nbr_x      (raw_nbr_x[0]),
    .tile_scan_out   (raw_scan_out[0]),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_data        (rsp_data[0]),
    .ntc_valid       (ntc_valid[0]),
    .ntc_root        (ntc_root[0]),
    .req_credit      (req_credit[0]),
    .rsp_credit      (rsp_credit[0]),
    .rpt_valid       (rpt_valid[0]),
    .rpt_data        (rpt_data[0]),
    .sts_busy        (sts_busy[0]),
    .sts_odd         (sts_odd[0]),
    .sts_flag        (sts_flag[0]),
    .nbr_w           (bus_nbr_w[0]),
    .nbr_e           (bus_nbr_e[0]),
    .nbr_x           (bus_nbr_x[0]),
    .scan_out        (scan_out[3:0])
  );

  dunlin_tile u_tile_0 (
    .clk                (tile_clk[0]),
    .rst_n              (tile_rst_n[0]),
    .tile_id            (3'd0),
    .cmd_valid          (tile_cmd_valid[0]),
    .cmd_op             (tile_cmd_op[0]),
    .cmd_data           (tile_cmd_data[0]),
    .msg_out_req_valid  (raw_req_valid[0]),
    .msg_out_req_data   (raw_req_data[0]),
    .msg_out_req_credit (xbar_req_credit[0]),
    .msg_out_rsp_valid  (raw_rsp_valid[0]),
    .msg_out_rsp_data   (raw_rsp_data[0]),
    .msg_out_rsp_credit (xbar_rsp_credit[0]),
    .msg_out_ntc_valid  (raw_ntc_valid[0]),
    .msg_out_ntc_root   (raw_ntc_root[0]),
    .msg_out_ntc_credit (xbar_ntc_credit[0]),
    .msg_in_req_valid   (xbar_req_valid[0]),
    .msg_in_req_data    (xbar_req_data[0]),
    .msg_in_req_credit  (raw_req_credit[0]),
    .msg_in_rsp_valid   (xbar_rsp_valid[0]),
    .msg_in_rsp_data    (xbar_rsp_data[0]),
    .msg_in_rsp_credit  (raw_rsp_credit[0]),
    .msg_in_ntc_valid   (xbar_ntc_valid[0]),
    .msg_in_ntc_root    (xbar_ntc_root[0]),
    .rpt_valid          (raw_rpt_valid[0]),
    .rpt_data           (raw_rpt_data[0]),
    .rpt_credit         (rpt_credit[0]),
    .sts_busy           (raw_sts_busy[0]),
    .sts_odd            (raw_sts_odd[0]),
    .sts_flag           (raw_sts_flag[0]),
    .nbr_w_out          (raw_nbr_w[0]),
    .nbr_w_in           (nbr_w_in[0]),
    .nbr_e_out          (raw_nbr_e[0]),
    .nbr_e_in           (nbr_e_in[0]),
    .nbr_x_out          (raw_nbr_x[0]),
    .nbr_x_in           (nbr_x_in[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (raw_scan_out[0])
  );

  // Tile 1, south column 1
  ufd_tile_boundary #(
    .WEST_SEAM (1'b1),
    .EAST_SEAM (1'b1)
  ) u_boundary_1 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[1]),
    .tile_rst_n      (tile_rst_n[1]),
    .tile_offer      (tile_offer[1]),
    .gate_fully_on   (gate_fully_on[1]),
    .gate_open       (gate_open[1]),
    .nbr_w_moving    (nbr_w_moving[1]),
    .nbr_e_moving    (nbr_e_moving[1]),
    .nbr_x_moving    (nbr_x_moving[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[1]),
    .tile_cmd_valid  (tile_cmd_valid[1]),
    .tile_cmd_op     (tile_cmd_op[1]),
    .tile_cmd_data   (tile_cmd_data[1]),
    .tile_req_valid  (raw_req_valid[1]),
    .tile_req_data   (raw_req_data[1]),
    .tile_rsp_valid  (raw_rsp_valid[1]),
    .tile_rsp_data   (raw_rsp_data[1]),
    .tile_ntc_valid  (raw_ntc_valid[1]),
    .tile_ntc_root   (raw_ntc_root[1]),
    .tile_req_credit (raw_req_credit[1]),
    .tile_rsp_credit (raw_rsp_credit[1]),
    .tile_rpt_valid  (raw_rpt_valid[1]),
    .tile_rpt_data   (raw_rpt_data[1]),
    .tile_sts_busy   (raw_sts_busy[1]),
    .tile_sts_odd    (raw_sts_odd[1]),
    .tile_sts_flag   (raw_sts_flag[1]),
    .tile_nbr_w      (raw_nbr_w[1]),
    .tile_nbr_e      (raw_nbr_e[1]),
    .tile_nbr_x      (raw_nbr_x[1]),
    .tile_scan_out   (raw_scan_out[1]),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_data        (rsp_data[1]),
    .ntc_valid       (ntc_valid[1]),
    .ntc_root        (ntc_root[1]),
    .req_credit      (req_credit[1]),
    .rsp_credit      (rsp_credit[1]),
    .rpt_valid       (rpt_valid[1]),
    .rpt_data        (rpt_data[1]),
    .sts_busy        (sts_busy[1]),
    .sts_odd         (sts_odd[1]),
    .sts_flag        (sts_flag[1]),
    .nbr_w           (bus_nbr_w[1]),
    .nbr_e           (bus_nbr_e[1]),
    .nbr_x           (bus_nbr_x[1]),
    .scan_out        (scan_out[7:4])
  );

  dunlin_tile u_tile_1 (
    .clk                (tile_clk[1]),
    .rst_n              (tile_rst_n[1]),
    .tile_id            (3'd1),
    .cmd_valid          (tile_cmd_valid[1]),
    .cmd_op             (tile_cmd_op[1]),
    .cmd_data           (tile_cmd_data[1]),
    .msg_out_req_valid  (raw_req_valid[1]),
    .msg_out_req_data   (raw_req_data[1]),
    .msg_out_req_credit (xbar_req_credit[1]),
    .msg_out_rsp_valid  (raw_rsp_valid[1]),
    .msg_out_rsp_data   (raw_rsp_data[1]),
    .msg_out_rsp_credit (xbar_rsp_credit[1]),
    .msg_out_ntc_valid  (raw_ntc_valid[1]),
    .msg_out_ntc_root   (raw_ntc_root[1]),
    .msg_out_ntc_credit (xbar_ntc_credit[1]),
    .msg_in_req_valid   (xbar_req_valid[1]),
    .msg_in_req_data    (xbar_req_data[1]),
    .msg_in_req_credit  (raw_req_credit[1]),
    .msg_in_rsp_valid   (xbar_rsp_valid[1]),
    .msg_in_rsp_data    (xbar_rsp_data[1]),
    .msg_in_rsp_credit  (raw_rsp_credit[1]),
    .msg_in_ntc_valid   (xbar_ntc_valid[1]),
    .msg_in_ntc_root    (xbar_ntc_root[1]),
    .rpt_valid          (raw_rpt_valid[1]),
    .rpt_data           (raw_rpt_data[1]),
    .rpt_credit         (rpt_credit[1]),
    .sts_busy           (raw_sts_busy[1]),
    .sts_odd            (raw_sts_odd[1]),
    .sts_flag           (raw_sts_flag[1]),
    .nbr_w_out          (raw_nbr_w[1]),
    .nbr_w_in           (nbr_w_in[1]),
    .nbr_e_out          (raw_nbr_e[1]),
    .nbr_e_in           (nbr_e_in[1]),
    .nbr_x_out          (raw_nbr_x[1]),
    .nbr_x_in           (nbr_x_in[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (raw_scan_out[1])
  );

  // Tile 2, south column 2
  ufd_tile_boundary #(
    .WEST_SEAM (1'b1),
    .EAST_SEAM (1'b1)
  ) u_boundary_2 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[2]),
    .tile_rst_n      (tile_rst_n[2]),
    .tile_offer      (tile_offer[2]),
    .gate_fully_on   (gate_fully_on[2]),
    .gate_open       (gate_open[2]),
    .nbr_w_moving    (nbr_w_moving[2]),
    .nbr_e_moving    (nbr_e_moving[2]),
    .nbr_x_moving    (nbr_x_moving[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[2]),
    .tile_cmd_valid  (tile_cmd_valid[2]),
    .tile_cmd_op     (tile_cmd_op[2]),
    .tile_cmd_data   (tile_cmd_data[2]),
    .tile_req_valid  (raw_req_valid[2]),
    .tile_req_data   (raw_req_data[2]),
    .tile_rsp_valid  (raw_rsp_valid[2]),
    .tile_rsp_data   (raw_rsp_data[2]),
    .tile_ntc_valid  (raw_ntc_valid[2]),
    .tile_ntc_root   (raw_ntc_root[2]),
    .tile_req_credit (raw_req_credit[2]),
    .tile_rsp_credit (raw_rsp_credit[2]),
    .tile_rpt_valid  (raw_rpt_valid[2]),
    .tile_rpt_data   (raw_rpt_data[2]),
    .tile_sts_busy   (raw_sts_busy[2]),
    .tile_sts_odd    (raw_sts_odd[2]),
    .tile_sts_flag   (raw_sts_flag[2]),
    .tile_nbr_w      (raw_nbr_w[2]),
    .tile_nbr_e      (raw_nbr_e[2]),
    .tile_nbr_x      (raw_nbr_x[2]),
    .tile_scan_out   (raw_scan_out[2]),
    .req_valid       (req_valid[2]),
    .req_data        (req_data[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_data        (rsp_data[2]),
    .ntc_valid       (ntc_valid[2]),
    .ntc_root        (ntc_root[2]),
    .req_credit      (req_credit[2]),
    .rsp_credit      (rsp_credit[2]),
    .rpt_valid       (rpt_valid[2]),
    .rpt_data        (rpt_data[2]),
    .sts_busy        (sts_busy[2]),
    .sts_odd         (sts_odd[2]),
    .sts_flag        (sts_flag[2]),
    .nbr_w           (bus_nbr_w[2]),
    .nbr_e           (bus_nbr_e[2]),
    .nbr_x           (bus_nbr_x[2]),
    .scan_out        (scan_out[11:8])
  );

  dunlin_tile u_tile_2 (
    .clk                (tile_clk[2]),
    .rst_n              (tile_rst_n[2]),
    .tile_id            (3'd2),
    .cmd_valid          (tile_cmd_valid[2]),
    .cmd_op             (tile_cmd_op[2]),
    .cmd_data           (tile_cmd_data[2]),
    .msg_out_req_valid  (raw_req_valid[2]),
    .msg_out_req_data   (raw_req_data[2]),
    .msg_out_req_credit (xbar_req_credit[2]),
    .msg_out_rsp_valid  (raw_rsp_valid[2]),
    .msg_out_rsp_data   (raw_rsp_data[2]),
    .msg_out_rsp_credit (xbar_rsp_credit[2]),
    .msg_out_ntc_valid  (raw_ntc_valid[2]),
    .msg_out_ntc_root   (raw_ntc_root[2]),
    .msg_out_ntc_credit (xbar_ntc_credit[2]),
    .msg_in_req_valid   (xbar_req_valid[2]),
    .msg_in_req_data    (xbar_req_data[2]),
    .msg_in_req_credit  (raw_req_credit[2]),
    .msg_in_rsp_valid   (xbar_rsp_valid[2]),
    .msg_in_rsp_data    (xbar_rsp_data[2]),
    .msg_in_rsp_credit  (raw_rsp_credit[2]),
    .msg_in_ntc_valid   (xbar_ntc_valid[2]),
    .msg_in_ntc_root    (xbar_ntc_root[2]),
    .rpt_valid          (raw_rpt_valid[2]),
    .rpt_data           (raw_rpt_data[2]),
    .rpt_credit         (rpt_credit[2]),
    .sts_busy           (raw_sts_busy[2]),
    .sts_odd            (raw_sts_odd[2]),
    .sts_flag           (raw_sts_flag[2]),
    .nbr_w_out          (raw_nbr_w[2]),
    .nbr_w_in           (nbr_w_in[2]),
    .nbr_e_out          (raw_nbr_e[2]),
    .nbr_e_in           (nbr_e_in[2]),
    .nbr_x_out          (raw_nbr_x[2]),
    .nbr_x_in           (nbr_x_in[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (raw_scan_out[2])
  );

  // Tile 3, south column 3
  ufd_tile_boundary #(
    .WEST_SEAM (1'b1),
    .EAST_SEAM (1'b0)
  ) u_boundary_3 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[3]),
    .tile_rst_n      (tile_rst_n[3]),
    .tile_offer      (tile_offer[3]),
    .gate_fully_on   (gate_fully_on[3]),
    .gate_open       (gate_open[3]),
    .nbr_w_moving    (nbr_w_moving[3]),
    .nbr_e_moving    (nbr_e_moving[3]),
    .nbr_x_moving    (nbr_x_moving[3]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[3]),
    .tile_cmd_valid  (tile_cmd_valid[3]),
    .tile_cmd_op     (tile_cmd_op[3]),
    .tile_cmd_data   (tile_cmd_data[3]),
    .tile_req_valid  (raw_req_valid[3]),
    .tile_req_data   (raw_req_data[3]),
    .tile_rsp_valid  (raw_rsp_valid[3]),
    .tile_rsp_data   (raw_rsp_data[3]),
    .tile_ntc_valid  (raw_ntc_valid[3]),
    .tile_ntc_root   (raw_ntc_root[3]),
    .tile_req_credit (raw_req_credit[3]),
    .tile_rsp_credit (raw_rsp_credit[3]),
    .tile_rpt_valid  (raw_rpt_valid[3]),
    .tile_rpt_data   (raw_rpt_data[3]),
    .tile_sts_busy   (raw_sts_busy[3]),
    .tile_sts_odd    (raw_sts_odd[3]),
    .tile_sts_flag   (raw_sts_flag[3]),
    .tile_nbr_w      (raw_nbr_w[3]),
    .tile_nbr_e      (raw_nbr_e[3]),
    .tile_nbr_x      (raw_nbr_x[3]),
    .tile_scan_out   (raw_scan_out[3]),
    .req_valid       (req_valid[3]),
    .req_data        (req_data[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_data        (rsp_data[3]),
    .ntc_valid       (ntc_valid[3]),
    .ntc_root        (ntc_root[3]),
    .req_credit      (req_credit[3]),
    .rsp_credit      (rsp_credit[3]),
    .rpt_valid       (rpt_valid[3]),
    .rpt_data        (rpt_data[3]),
    .sts_busy        (sts_busy[3]),
    .sts_odd         (sts_odd[3]),
    .sts_flag        (sts_flag[3]),
    .nbr_w           (bus_nbr_w[3]),
    .nbr_e           (bus_nbr_e[3]),
    .nbr_x           (bus_nbr_x[3]),
    .scan_out        (scan_out[15:12])
  );

  dunlin_tile u_tile_3 (
    .clk                (tile_clk[3]),
    .rst_n              (tile_rst_n[3]),
    .tile_id            (3'd3),
    .cmd_valid          (tile_cmd_valid[3]),
    .cmd_op             (tile_cmd_op[3]),
    .cmd_data           (tile_cmd_data[3]),
    .msg_out_req_valid  (raw_req_valid[3]),
    .msg_out_req_data   (raw_req_data[3]),
    .msg_out_req_credit (xbar_req_credit[3]),
    .msg_out_rsp_valid  (raw_rsp_valid[3]),
    .msg_out_rsp_data   (raw_rsp_data[3]),
    .msg_out_rsp_credit (xbar_rsp_credit[3]),
    .msg_out_ntc_valid  (raw_ntc_valid[3]),
    .msg_out_ntc_root   (raw_ntc_root[3]),
    .msg_out_ntc_credit (xbar_ntc_credit[3]),
    .msg_in_req_valid   (xbar_req_valid[3]),
    .msg_in_req_data    (xbar_req_data[3]),
    .msg_in_req_credit  (raw_req_credit[3]),
    .msg_in_rsp_valid   (xbar_rsp_valid[3]),
    .msg_in_rsp_data    (xbar_rsp_data[3]),
    .msg_in_rsp_credit  (raw_rsp_credit[3]),
    .msg_in_ntc_valid   (xbar_ntc_valid[3]),
    .msg_in_ntc_root    (xbar_ntc_root[3]),
    .rpt_valid          (raw_rpt_valid[3]),
    .rpt_data           (raw_rpt_data[3]),
    .rpt_credit         (rpt_credit[3]),
    .sts_busy           (raw_sts_busy[3]),
    .sts_odd            (raw_sts_odd[3]),
    .sts_flag           (raw_sts_flag[3]),
    .nbr_w_out          (raw_nbr_w[3]),
    .nbr_w_in           (nbr_w_in[3]),
    .nbr_e_out          (raw_nbr_e[3]),
    .nbr_e_in           (nbr_e_in[3]),
    .nbr_x_out          (raw_nbr_x[3]),
    .nbr_x_in           (nbr_x_in[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (raw_scan_out[3])
  );

  // Tile 4, north column 0
  ufd_tile_boundary #(
    .WEST_SEAM (1'b0),
    .EAST_SEAM (1'b1)
  ) u_boundary_4 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[4]),
    .tile_rst_n      (tile_rst_n[4]),
    .tile_offer      (tile_offer[4]),
    .gate_fully_on   (gate_fully_on[4]),
    .gate_open       (gate_open[4]),
    .nbr_w_moving    (nbr_w_moving[4]),
    .nbr_e_moving    (nbr_e_moving[4]),
    .nbr_x_moving    (nbr_x_moving[4]),
    .cmd_valid       (cmd_valid[4]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[4]),
    .tile_cmd_valid  (tile_cmd_valid[4]),
    .tile_cmd_op     (tile_cmd_op[4]),
    .tile_cmd_data   (tile_cmd_data[4]),
    .tile_req_valid  (raw_req_valid[4]),
    .tile_req_data   (raw_req_data[4]),
    .tile_rsp_valid  (raw_rsp_valid[4]),
    .tile_rsp_data   (raw_rsp_data[4]),
    .tile_ntc_valid  (raw_ntc_valid[4]),
    .tile_ntc_root   (raw_ntc_root[4]),
    .tile_req_credit (raw_req_credit[4]),
    .tile_rsp_credit (raw_rsp_credit[4]),
    .tile_rpt_valid  (raw_rpt_valid[4]),
    .tile_rpt_data   (raw_rpt_data[4]),
    .tile_sts_busy   (raw_sts_busy[4]),
    .tile_sts_odd    (raw_sts_odd[4]),
    .tile_sts_flag   (raw_sts_flag[4]),
    .tile_nbr_w      (raw_nbr_w[4]),
    .tile_nbr_e      (raw_nbr_e[4]),
    .tile_nbr_x      (raw_nbr_x[4]),
    .tile_scan_out   (raw_scan_out[4]),
    .req_valid       (req_valid[4]),
    .req_data        (req_data[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_data        (rsp_data[4]),
    .ntc_valid       (ntc_valid[4]),
    .ntc_root        (ntc_root[4]),
    .req_credit      (req_credit[4]),
    .rsp_credit      (rsp_credit[4]),
    .rpt_valid       (rpt_valid[4]),
    .rpt_data        (rpt_data[4]),
    .sts_busy        (sts_busy[4]),
    .sts_odd         (sts_odd[4]),
    .sts_flag        (sts_flag[4]),
    .nbr_w           (bus_nbr_w[4]),
    .nbr_e           (bus_nbr_e[4]),
    .nbr_x           (bus_nbr_x[4]),
    .scan_out        (scan_out[19:16])
  );

  dunlin_tile u_tile_4 (
    .clk                (tile_clk[4]),
    .rst_n              (tile_rst_n[4]),
    .tile_id            (3'd4),
    .cmd_valid          (tile_cmd_valid[4]),
    .cmd_op             (tile_cmd_op[4]),
    .cmd_data           (tile_cmd_data[4]),
    .msg_out_req_valid  (raw_req_valid[4]),
    .msg_out_req_data   (raw_req_data[4]),
    .msg_out_req_credit (xbar_req_credit[4]),
    .msg_out_rsp_valid  (raw_rsp_valid[4]),
    .msg_out_rsp_data   (raw_rsp_data[4]),
    .msg_out_rsp_credit (xbar_rsp_credit[4]),
    .msg_out_ntc_valid  (raw_ntc_valid[4]),
    .msg_out_ntc_root   (raw_ntc_root[4]),
    .msg_out_ntc_credit (xbar_ntc_credit[4]),
    .msg_in_req_valid   (xbar_req_valid[4]),
    .msg_in_req_data    (xbar_req_data[4]),
    .msg_in_req_credit  (raw_req_credit[4]),
    .msg_in_rsp_valid   (xbar_rsp_valid[4]),
    .msg_in_rsp_data    (xbar_rsp_data[4]),
    .msg_in_rsp_credit  (raw_rsp_credit[4]),
    .msg_in_ntc_valid   (xbar_ntc_valid[4]),
    .msg_in_ntc_root    (xbar_ntc_root[4]),
    .rpt_valid          (raw_rpt_valid[4]),
    .rpt_data           (raw_rpt_data[4]),
    .rpt_credit         (rpt_credit[4]),
    .sts_busy           (raw_sts_busy[4]),
    .sts_odd            (raw_sts_odd[4]),
    .sts_flag           (raw_sts_flag[4]),
    .nbr_w_out          (raw_nbr_w[4]),
    .nbr_w_in           (nbr_w_in[4]),
    .nbr_e_out          (raw_nbr_e[4]),
    .nbr_e_in           (nbr_e_in[4]),
    .nbr_x_out          (raw_nbr_x[4]),
    .nbr_x_in           (nbr_x_in[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (raw_scan_out[4])
  );

  // Tile 5, north column 1
  ufd_tile_boundary #(
    .WEST_SEAM (1'b1),
    .EAST_SEAM (1'b1)
  ) u_boundary_5 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[5]),
    .tile_rst_n      (tile_rst_n[5]),
    .tile_offer      (tile_offer[5]),
    .gate_fully_on   (gate_fully_on[5]),
    .gate_open       (gate_open[5]),
    .nbr_w_moving    (nbr_w_moving[5]),
    .nbr_e_moving    (nbr_e_moving[5]),
    .nbr_x_moving    (nbr_x_moving[5]),
    .cmd_valid       (cmd_valid[5]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[5]),
    .tile_cmd_valid  (tile_cmd_valid[5]),
    .tile_cmd_op     (tile_cmd_op[5]),
    .tile_cmd_data   (tile_cmd_data[5]),
    .tile_req_valid  (raw_req_valid[5]),
    .tile_req_data   (raw_req_data[5]),
    .tile_rsp_valid  (raw_rsp_valid[5]),
    .tile_rsp_data   (raw_rsp_data[5]),
    .tile_ntc_valid  (raw_ntc_valid[5]),
    .tile_ntc_root   (raw_ntc_root[5]),
    .tile_req_credit (raw_req_credit[5]),
    .tile_rsp_credit (raw_rsp_credit[5]),
    .tile_rpt_valid  (raw_rpt_valid[5]),
    .tile_rpt_data   (raw_rpt_data[5]),
    .tile_sts_busy   (raw_sts_busy[5]),
    .tile_sts_odd    (raw_sts_odd[5]),
    .tile_sts_flag   (raw_sts_flag[5]),
    .tile_nbr_w      (raw_nbr_w[5]),
    .tile_nbr_e      (raw_nbr_e[5]),
    .tile_nbr_x      (raw_nbr_x[5]),
    .tile_scan_out   (raw_scan_out[5]),
    .req_valid       (req_valid[5]),
    .req_data        (req_data[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_data        (rsp_data[5]),
    .ntc_valid       (ntc_valid[5]),
    .ntc_root        (ntc_root[5]),
    .req_credit      (req_credit[5]),
    .rsp_credit      (rsp_credit[5]),
    .rpt_valid       (rpt_valid[5]),
    .rpt_data        (rpt_data[5]),
    .sts_busy        (sts_busy[5]),
    .sts_odd         (sts_odd[5]),
    .sts_flag        (sts_flag[5]),
    .nbr_w           (bus_nbr_w[5]),
    .nbr_e           (bus_nbr_e[5]),
    .nbr_x           (bus_nbr_x[5]),
    .scan_out        (scan_out[23:20])
  );

  dunlin_tile u_tile_5 (
    .clk                (tile_clk[5]),
    .rst_n              (tile_rst_n[5]),
    .tile_id            (3'd5),
    .cmd_valid          (tile_cmd_valid[5]),
    .cmd_op             (tile_cmd_op[5]),
    .cmd_data           (tile_cmd_data[5]),
    .msg_out_req_valid  (raw_req_valid[5]),
    .msg_out_req_data   (raw_req_data[5]),
    .msg_out_req_credit (xbar_req_credit[5]),
    .msg_out_rsp_valid  (raw_rsp_valid[5]),
    .msg_out_rsp_data   (raw_rsp_data[5]),
    .msg_out_rsp_credit (xbar_rsp_credit[5]),
    .msg_out_ntc_valid  (raw_ntc_valid[5]),
    .msg_out_ntc_root   (raw_ntc_root[5]),
    .msg_out_ntc_credit (xbar_ntc_credit[5]),
    .msg_in_req_valid   (xbar_req_valid[5]),
    .msg_in_req_data    (xbar_req_data[5]),
    .msg_in_req_credit  (raw_req_credit[5]),
    .msg_in_rsp_valid   (xbar_rsp_valid[5]),
    .msg_in_rsp_data    (xbar_rsp_data[5]),
    .msg_in_rsp_credit  (raw_rsp_credit[5]),
    .msg_in_ntc_valid   (xbar_ntc_valid[5]),
    .msg_in_ntc_root    (xbar_ntc_root[5]),
    .rpt_valid          (raw_rpt_valid[5]),
    .rpt_data           (raw_rpt_data[5]),
    .rpt_credit         (rpt_credit[5]),
    .sts_busy           (raw_sts_busy[5]),
    .sts_odd            (raw_sts_odd[5]),
    .sts_flag           (raw_sts_flag[5]),
    .nbr_w_out          (raw_nbr_w[5]),
    .nbr_w_in           (nbr_w_in[5]),
    .nbr_e_out          (raw_nbr_e[5]),
    .nbr_e_in           (nbr_e_in[5]),
    .nbr_x_out          (raw_nbr_x[5]),
    .nbr_x_in           (nbr_x_in[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (raw_scan_out[5])
  );

  // Tile 6, north column 2
  ufd_tile_boundary #(
    .WEST_SEAM (1'b1),
    .EAST_SEAM (1'b1)
  ) u_boundary_6 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[6]),
    .tile_rst_n      (tile_rst_n[6]),
    .tile_offer      (tile_offer[6]),
    .gate_fully_on   (gate_fully_on[6]),
    .gate_open       (gate_open[6]),
    .nbr_w_moving    (nbr_w_moving[6]),
    .nbr_e_moving    (nbr_e_moving[6]),
    .nbr_x_moving    (nbr_x_moving[6]),
    .cmd_valid       (cmd_valid[6]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[6]),
    .tile_cmd_valid  (tile_cmd_valid[6]),
    .tile_cmd_op     (tile_cmd_op[6]),
    .tile_cmd_data   (tile_cmd_data[6]),
    .tile_req_valid  (raw_req_valid[6]),
    .tile_req_data   (raw_req_data[6]),
    .tile_rsp_valid  (raw_rsp_valid[6]),
    .tile_rsp_data   (raw_rsp_data[6]),
    .tile_ntc_valid  (raw_ntc_valid[6]),
    .tile_ntc_root   (raw_ntc_root[6]),
    .tile_req_credit (raw_req_credit[6]),
    .tile_rsp_credit (raw_rsp_credit[6]),
    .tile_rpt_valid  (raw_rpt_valid[6]),
    .tile_rpt_data   (raw_rpt_data[6]),
    .tile_sts_busy   (raw_sts_busy[6]),
    .tile_sts_odd    (raw_sts_odd[6]),
    .tile_sts_flag   (raw_sts_flag[6]),
    .tile_nbr_w      (raw_nbr_w[6]),
    .tile_nbr_e      (raw_nbr_e[6]),
    .tile_nbr_x      (raw_nbr_x[6]),
    .tile_scan_out   (raw_scan_out[6]),
    .req_valid       (req_valid[6]),
    .req_data        (req_data[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_data        (rsp_data[6]),
    .ntc_valid       (ntc_valid[6]),
    .ntc_root        (ntc_root[6]),
    .req_credit      (req_credit[6]),
    .rsp_credit      (rsp_credit[6]),
    .rpt_valid       (rpt_valid[6]),
    .rpt_data        (rpt_data[6]),
    .sts_busy        (sts_busy[6]),
    .sts_odd         (sts_odd[6]),
    .sts_flag        (sts_flag[6]),
    .nbr_w           (bus_nbr_w[6]),
    .nbr_e           (bus_nbr_e[6]),
    .nbr_x           (bus_nbr_x[6]),
    .scan_out        (scan_out[27:24])
  );

  dunlin_tile u_tile_6 (
    .clk                (tile_clk[6]),
    .rst_n              (tile_rst_n[6]),
    .tile_id            (3'd6),
    .cmd_valid          (tile_cmd_valid[6]),
    .cmd_op             (tile_cmd_op[6]),
    .cmd_data           (tile_cmd_data[6]),
    .msg_out_req_valid  (raw_req_valid[6]),
    .msg_out_req_data   (raw_req_data[6]),
    .msg_out_req_credit (xbar_req_credit[6]),
    .msg_out_rsp_valid  (raw_rsp_valid[6]),
    .msg_out_rsp_data   (raw_rsp_data[6]),
    .msg_out_rsp_credit (xbar_rsp_credit[6]),
    .msg_out_ntc_valid  (raw_ntc_valid[6]),
    .msg_out_ntc_root   (raw_ntc_root[6]),
    .msg_out_ntc_credit (xbar_ntc_credit[6]),
    .msg_in_req_valid   (xbar_req_valid[6]),
    .msg_in_req_data    (xbar_req_data[6]),
    .msg_in_req_credit  (raw_req_credit[6]),
    .msg_in_rsp_valid   (xbar_rsp_valid[6]),
    .msg_in_rsp_data    (xbar_rsp_data[6]),
    .msg_in_rsp_credit  (raw_rsp_credit[6]),
    .msg_in_ntc_valid   (xbar_ntc_valid[6]),
    .msg_in_ntc_root    (xbar_ntc_root[6]),
    .rpt_valid          (raw_rpt_valid[6]),
    .rpt_data           (raw_rpt_data[6]),
    .rpt_credit         (rpt_credit[6]),
    .sts_busy           (raw_sts_busy[6]),
    .sts_odd            (raw_sts_odd[6]),
    .sts_flag           (raw_sts_flag[6]),
    .nbr_w_out          (raw_nbr_w[6]),
    .nbr_w_in           (nbr_w_in[6]),
    .nbr_e_out          (raw_nbr_e[6]),
    .nbr_e_in           (nbr_e_in[6]),
    .nbr_x_out          (raw_nbr_x[6]),
    .nbr_x_in           (nbr_x_in[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (raw_scan_out[6])
  );

  // Tile 7, north column 3
  ufd_tile_boundary #(
    .WEST_SEAM (1'b1),
    .EAST_SEAM (1'b0)
  ) u_boundary_7 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .power_iso       (power_iso),
    .power_trst      (power_trst),
    .power_tclk_en   (power_tclk_en),
    .tile_clk        (tile_clk[7]),
    .tile_rst_n      (tile_rst_n[7]),
    .tile_offer      (tile_offer[7]),
    .gate_fully_on   (gate_fully_on[7]),
    .gate_open       (gate_open[7]),
    .nbr_w_moving    (nbr_w_moving[7]),
    .nbr_e_moving    (nbr_e_moving[7]),
    .nbr_x_moving    (nbr_x_moving[7]),
    .cmd_valid       (cmd_valid[7]),
    .cmd_op          (cmd_op),
    .cmd_data        (cmd_data[7]),
    .tile_cmd_valid  (tile_cmd_valid[7]),
    .tile_cmd_op     (tile_cmd_op[7]),
    .tile_cmd_data   (tile_cmd_data[7]),
    .tile_req_valid  (raw_req_valid[7]),
    .tile_req_data   (raw_req_data[7]),
    .tile_rsp_valid  (raw_rsp_valid[7]),
    .tile_rsp_data   (raw_rsp_data[7]),
    .tile_ntc_valid  (raw_ntc_valid[7]),
    .tile_ntc_root   (raw_ntc_root[7]),
    .tile_req_credit (raw_req_credit[7]),
    .tile_rsp_credit (raw_rsp_credit[7]),
    .tile_rpt_valid  (raw_rpt_valid[7]),
    .tile_rpt_data   (raw_rpt_data[7]),
    .tile_sts_busy   (raw_sts_busy[7]),
    .tile_sts_odd    (raw_sts_odd[7]),
    .tile_sts_flag   (raw_sts_flag[7]),
    .tile_nbr_w      (raw_nbr_w[7]),
    .tile_nbr_e      (raw_nbr_e[7]),
    .tile_nbr_x      (raw_nbr_x[7]),
    .tile_scan_out   (raw_scan_out[7]),
    .req_valid       (req_valid[7]),
    .req_data        (req_data[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_data        (rsp_data[7]),
    .ntc_valid       (ntc_valid[7]),
    .ntc_root        (ntc_root[7]),
    .req_credit      (req_credit[7]),
    .rsp_credit      (rsp_credit[7]),
    .rpt_valid       (rpt_valid[7]),
    .rpt_data        (rpt_data[7]),
    .sts_busy        (sts_busy[7]),
    .sts_odd         (sts_odd[7]),
    .sts_flag        (sts_flag[7]),
    .nbr_w           (bus_nbr_w[7]),
    .nbr_e           (bus_nbr_e[7]),
    .nbr_x           (bus_nbr_x[7]),
    .scan_out        (scan_out[31:28])
  );

  dunlin_tile u_tile_7 (
    .clk                (tile_clk[7]),
    .rst_n              (tile_rst_n[7]),
    .tile_id            (3'd7),
    .cmd_valid          (tile_cmd_valid[7]),
    .cmd_op             (tile_cmd_op[7]),
    .cmd_data           (tile_cmd_data[7]),
    .msg_out_req_valid  (raw_req_valid[7]),
    .msg_out_req_data   (raw_req_data[7]),
    .msg_out_req_credit (xbar_req_credit[7]),
    .msg_out_rsp_valid  (raw_rsp_valid[7]),
    .msg_out_rsp_data   (raw_rsp_data[7]),
    .msg_out_rsp_credit (xbar_rsp_credit[7]),
    .msg_out_ntc_valid  (raw_ntc_valid[7]),
    .msg_out_ntc_root   (raw_ntc_root[7]),
    .msg_out_ntc_credit (xbar_ntc_credit[7]),
    .msg_in_req_valid   (xbar_req_valid[7]),
    .msg_in_req_data    (xbar_req_data[7]),
    .msg_in_req_credit  (raw_req_credit[7]),
    .msg_in_rsp_valid   (xbar_rsp_valid[7]),
    .msg_in_rsp_data    (xbar_rsp_data[7]),
    .msg_in_rsp_credit  (raw_rsp_credit[7]),
    .msg_in_ntc_valid   (xbar_ntc_valid[7]),
    .msg_in_ntc_root    (xbar_ntc_root[7]),
    .rpt_valid          (raw_rpt_valid[7]),
    .rpt_data           (raw_rpt_data[7]),
    .rpt_credit         (rpt_credit[7]),
    .sts_busy           (raw_sts_busy[7]),
    .sts_odd            (raw_sts_odd[7]),
    .sts_flag           (raw_sts_flag[7]),
    .nbr_w_out          (raw_nbr_w[7]),
    .nbr_w_in           (nbr_w_in[7]),
    .nbr_e_out          (raw_nbr_e[7]),
    .nbr_e_in           (nbr_e_in[7]),
    .nbr_x_out          (raw_nbr_x[7]),
    .nbr_x_in           (nbr_x_in[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (raw_scan_out[7])
  );

endmodule
