// ---------------------------------------------------------------------------
// ufd_tile_boundary.sv : clamps, clock gate, reset and bus registers of a tile
// ---------------------------------------------------------------------------

module ufd_tile_boundary
  import ufd_pkg::*;
#(
  parameter bit WEST_SEAM = 1'b1,
  parameter bit EAST_SEAM = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   power_iso,
  input  logic                   power_trst,
  input  logic                   power_tclk_en,

  output logic                   tile_clk,
  output logic                   tile_rst_n,

  input  logic                   tile_offer,
  output logic                   gate_fully_on,
  output logic                   gate_open,
  output logic                   nbr_w_moving,
  output logic                   nbr_e_moving,
  output logic                   nbr_x_moving,

  input  logic                   cmd_valid,
  input  logic [3:0]             cmd_op,
  input  logic [TILE_CHECKS-1:0] cmd_data,
  output logic                   tile_cmd_valid,
  output logic [3:0]             tile_cmd_op,
  output logic [CMD_W-1:0]       tile_cmd_data,

  input  logic                   tile_req_valid,
  input  logic [MSG_W-1:0]       tile_req_data,
  input  logic                   tile_rsp_valid,
  input  logic [MSG_W-1:0]       tile_rsp_data,
  input  logic                   tile_ntc_valid,
  input  logic [VID_W-1:0]       tile_ntc_root,
  input  logic                   tile_req_credit,
  input  logic                   tile_rsp_credit,
  input  logic                   tile_rpt_valid,
  input  logic [RPT_W-1:0]       tile_rpt_data,
  input  logic                   tile_sts_busy,
  input  logic                   tile_sts_odd,
  input  logic                   tile_sts_flag,
  input  logic [2*SEAM-1:0]      tile_nbr_w,
  input  logic [2*SEAM-1:0]      tile_nbr_e,
  input  logic [SPINE-1:0]       tile_nbr_x,
  input  logic [TILE_CHAINS-1:0] tile_scan_out,

  output logic                   req_valid,
  output logic [MSG_W-1:0]       req_data,
  output logic                   rsp_valid,
  output logic [MSG_W-1:0]       rsp_data,
  output logic                   ntc_valid,
  output logic [VID_W-1:0]       ntc_root,
  output logic                   req_credit,
  output logic                   rsp_credit,
  output logic                   rpt_valid,
  output logic [RPT_W-1:0]       rpt_data,
  output logic                   sts_busy,
  output logic                   sts_odd,
  output logic                   sts_flag,
  output logic [2*SEAM-1:0]      nbr_w,
  output logic [2*SEAM-1:0]      nbr_e,
  output logic [SPINE-1:0]       nbr_x,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic                   rst_n_q;
  logic                   iso_q;
  logic                   isolate;
  logic                   tile_rst_n_q;
  logic                   cmd_valid_q;
  logic [3:0]             cmd_op_q;
  logic [TILE_CHECKS-1:0] cmd_data_q;
  logic [2:0]             sts_clamped;
  logic [2:0]             sts_q;
  logic [SPINE-1:0]       nbr_x_clamped;
  logic [SPINE-1:0]       nbr_x_q;
  logic [3:0]             release_count;
  logic [3:0]             idle_count;
  logic                   fully_on;
  logic                   tile_work;
  logic                   clock_enable;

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
  // Clock and reset
  // ---------------------------------------------------------------------------
  ufd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  // The tile reset is also held while the top is in reset, so a tile never
  // leaves reset before the crossbar and collector ports are cleared.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tile_rst_n_q <= 1'b0;
    end else begin
      tile_rst_n_q <= ~power_trst;
    end
  end

  assign tile_rst_n = tile_rst_n_q;

  // ---------------------------------------------------------------------------
  // Idle gating
  // ---------------------------------------------------------------------------
  // The gate closes only while the tile is fully on: clock enabled, clamps open
  // and the tile out of reset for RELEASE_CYCLES cycles. In every other POWER
  // state it follows TCLK_EN, so power-up and reset clock the tile as before.
  // The tile has work while a command, message, notice, credit or neighbour-bus
  // change is offered to it or its busy flag is set, and the gate stays open for
  // HOLD_OFF cycles after the last of these, which covers the longest register
  // path from an input to the busy flag. The busy flag is taken behind its
  // clamp, since a tile with its rail off drives an unknown value.
  localparam logic [3:0] RELEASE_CYCLES = 4'd8;
  localparam logic [3:0] HOLD_OFF       = 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n_q || !tile_rst_n_q) begin
      release_count <= '0;
    end else if (release_count != RELEASE_CYCLES) begin
      release_count <= release_count + 4'd1;
    end
  end

  assign fully_on  = power_tclk_en && !iso_q && tile_rst_n_q && release_count == RELEASE_CYCLES;
  assign tile_work = cmd_valid || cmd_valid_q || tile_offer || sts_clamped[2];

  always_ff @(posedge clk) begin
    if (!rst_n_q || tile_work) begin
      idle_count <= '0;
    end else if (idle_count != HOLD_OFF) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  assign clock_enable = power_tclk_en && (!fully_on || tile_work || idle_count != HOLD_OFF);

  assign gate_fully_on = fully_on;
  assign gate_open     = clock_enable;

  // ---------------------------------------------------------------------------
  // Command bus register
  // ---------------------------------------------------------------------------
  // No command uses bit 63, so it is tied off behind the register.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cmd_valid_q <= 1'b0;
      cmd_op_q    <= '0;
      cmd_data_q  <= '0;
    end else begin
      cmd_valid_q <= cmd_valid;
      if (cmd_valid) begin
        cmd_op_q   <= cmd_op;
        cmd_data_q <= cmd_data;
      end
    end
  end

  assign tile_cmd_valid = cmd_valid_q;
  assign tile_cmd_op    = cmd_op_q;
  assign tile_cmd_data  = {{(CMD_W - TILE_CHECKS){1'b0}}, cmd_data_q};

  // ---------------------------------------------------------------------------
  // Isolation clamps
  // ---------------------------------------------------------------------------
  // The isolation enable passes a flop beside the clamps, so that the POWER
  // register's path across the spine ends here. The clamps then follow a POWER
  // write one cycle late, which is harmless because POWER is written only with
  // the array idle. The flop resets to isolated, so no reset opens a clamp.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      iso_q <= 1'b1;
    end else begin
      iso_q <= power_iso;
    end
  end

  assign isolate = iso_q & ~scan_en;

  ufd_iso_clamp #(.WIDTH(1 + MSG_W)) u_clamp_req (
    .data_in  ({tile_req_valid, tile_req_data}),
    .isolate  (isolate),
    .data_out ({req_valid, req_data})
  );

  ufd_iso_clamp #(.WIDTH(1 + MSG_W)) u_clamp_rsp (
    .data_in  ({tile_rsp_valid, tile_rsp_data}),
    .isolate  (isolate),
    .data_out ({rsp_valid, rsp_data})
  );

  ufd_iso_clamp #(.WIDTH(1 + VID_W)) u_clamp_ntc (
    .data_in  ({tile_ntc_valid, tile_ntc_root}),
    .isolate  (isolate),
    .data_out ({ntc_valid, ntc_root})
  );

  ufd_iso_clamp #(.WIDTH(2)) u_clamp_credit (
    .data_in  ({tile_req_credit, tile_rsp_credit}),
    .isolate  (isolate),
    .data_out ({req_credit, rsp_credit})
  );

  ufd_iso_clamp #(.WIDTH(1 + RPT_W)) u_clamp_rpt (
    .data_in  ({tile_rpt_valid, tile_rpt_data}),
    .isolate  (isolate),
    .data_out ({rpt_valid, rpt_data})
  );

  ufd_iso_clamp #(.WIDTH(3)) u_clamp_sts (
    .data_in  ({tile_sts_busy, tile_sts_odd, tile_sts_flag}),
    .isolate  (isolate),
    .data_out (sts_clamped)
  );

  ufd_iso_clamp #(.WIDTH(SPINE)) u_clamp_nbr_x (
    .data_in  (tile_nbr_x),
    .isolate  (isolate),
    .data_out (nbr_x_clamped)
  );

  ufd_iso_clamp #(.WIDTH(TILE_CHAINS)) u_clamp_scan (
    .data_in  (tile_scan_out),
    .isolate  (isolate),
    .data_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Status and neighbour bus registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sts_q   <= '0;
      nbr_x_q <= '0;
    end else begin
      sts_q   <= sts_clamped;
      nbr_x_q <= nbr_x_clamped;
    end
  end

  assign nbr_x_moving = nbr_x_clamped != nbr_x_q;

  assign sts_busy = sts_q[2];
  assign sts_odd  = sts_q[1];
  assign sts_flag = sts_q[0];
  assign nbr_x    = nbr_x_q;

  // A tile at the west or east edge of the block has no neighbour on that
  // side, so that bus has neither clamp nor register.
  if (WEST_SEAM) begin : g_west
    logic [2*SEAM-1:0] nbr_w_clamped;
    logic [2*SEAM-1:0] nbr_w_q;

    ufd_iso_clamp #(.WIDTH(2 * SEAM)) u_clamp_nbr_w (
      .data_in  (tile_nbr_w),
      .isolate  (isolate),
      .data_out (nbr_w_clamped)
    );

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        nbr_w_q <= '0;
      end else begin
        nbr_w_q <= nbr_w_clamped;
      end
    end

    assign nbr_w        = nbr_w_q;
    assign nbr_w_moving = nbr_w_clamped != nbr_w_q;
  end else begin : g_no_west
    assign nbr_w        = '0;
    assign nbr_w_moving = 1'b0;
  end

  if (EAST_SEAM) begin : g_east
    logic [2*SEAM-1:0] nbr_e_clamped;
    logic [2*SEAM-1:0] nbr_e_q;

    ufd_iso_clamp #(.WIDTH(2 * SEAM)) u_clamp_nbr_e (
      .data_in  (tile_nbr_e),
      .isolate  (isolate),
      .data_out (nbr_e_clamped)
    );

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        nbr_e_q <= '0;
      end else begin
        nbr_e_q <= nbr_e_clamped;
      end
    end

    assign nbr_e        = nbr_e_q;
    assign nbr_e_moving = nbr_e_clamped != nbr_e_q;
  end else begin : g_no_east
    assign nbr_e        = '0;
    assign nbr_e_moving = 1'b0;
  end

endmodule
