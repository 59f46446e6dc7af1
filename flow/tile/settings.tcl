# ---------------------------------------------------------------------------
# settings.tcl : tile floorplan, grid, scan and placement settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set site_name        asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set port_buffer      BUFx4_ASAP7_75t_R
set tree_buffer      BUFx4_ASAP7_75t_R

# The kit allows 30 um from any cell to a tap of the same well. Taps 20 um
# apart in a checkerboard keep every cell within 20 um of one.
set tap_distance     20

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The routed tile is to be 52% full. At RTL freeze layout grew the synthesized
# cell area by 18% (3,383.8 um2 synthesized, 3,999 um2 of routed cells and
# taps), so the core is the synthesized area times 1.18 / 0.52. Of that, the
# clock tree, repair and hold buffers after placement added 2% (44.8% placed,
# 45.5% routed).
set layout_growth    1.18
set tree_growth      1.02
set routed_util      0.52
set aspect_ratio     1.0

# The outline that the rule above gave at Release 1.1 stands, since chip
# integration places the tile by it. Inferred clock gates have since taken
# the synthesized area from 3,383.8 to about 3,140 um2, so the rule alone
# would now draw a smaller core.
set core_sites       1626
set core_rows        324

# Core to die margins in um, a whole number of rows and sites. The north
# margin keeps cells out from under the pin field.
set margin_south     1.08
set margin_north     2.16
set margin_west      1.08
set margin_east      1.08

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every pin is on the north edge, which faces the spine in every copy (north
# tiles are placed MX). The north edge takes vertical wires only, and of the
# kit's pin layers M4, M5 and M6 only M5 is vertical.
set pin_edge         north
set pin_layer        M5
set pin_keepout      2.0
set pin_group_gap    8

# Groups from west to east, in the order of the top's units along the spine.
# clk takes the middle of the edge; the groups before it are laid out westward
# from it, those after it eastward.
set pins_west {
  {nbr_w_out* nbr_w_in*}
  {cmd_valid cmd_op* cmd_data*}
  {msg_out_req_* msg_out_rsp_* msg_out_ntc_*}
  {nbr_x_out*}
}
set pins_middle      clk
set pins_east {
  {nbr_x_in*}
  {msg_in_req_* msg_in_rsp_* msg_in_ntc_*}
  {rpt_* sts_*}
  {rst_n tile_id* scan_en scan_in* scan_out*}
  {nbr_e_in* nbr_e_out*}
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The tile routes on M1 to M6, and M7 and up belong to the top. M1 holds the
# cell pins and rails, so signal wires start on M2.
set signal_layers    M2-M6
set clock_layers     M4-M6
set top_layer        M6

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Inside the tile the rails are VDD and VSS. The top joins the tile's VDD pins
# to VDD_DEC and its VSS pins to the shared VSS.
set power_net        VDD
set ground_net       VSS
set rail_width       0.018
set strap_m5_width   0.12
set strap_m5_pitch   5.4
set strap_m5_space   0.072
set strap_m5_offset  1.35
set strap_m6_width   0.288
set strap_m6_pitch   5.4
set strap_m6_space   0.096
set strap_m6_offset  1.35

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains      4
set scan_enable      scan_en
set scan_input       scan_in
set scan_output      scan_out

# Flops and their scan twins, by cell name without the threshold suffix.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# First stages of synchronizers (meta_q of ufd_sync), which no chain may
# end on.
set sync_first_stages {*meta_q*}

# Loads per buffer in the scan_en tree.
set scan_en_fanout   24

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Target density of global placement, just over the placed use, so that the
# cells and the growth nets between them spread evenly over the whole core.
# Margins of 0.10 and 0.20 left empty corners and cost setup slack.
set place_density_margin 0.03

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# Groups of spare cells on a grid over the core, no farther apart than the
# pitch, so that every placed cell has a group within 30 um. A group can
# build a small fix: its kind, cell and count. About 1% of the tile's cells.
set spare_pitch      25
set spare_mix {
  inv   INVx1_ASAP7_75t_R       3
  buf   BUFx2_ASAP7_75t_R       2
  nand2 NAND2x1_ASAP7_75t_R     2
  nor2  NOR2x1_ASAP7_75t_R      2
  aoi21 AOI21x1_ASAP7_75t_R     1
  oai21 OAI21x1_ASAP7_75t_R     1
  aoi22 AOI22x1_ASAP7_75t_R     1
  flop  DFFASRHQNx1_ASAP7_75t_R 2
}

# Inputs tied high, by cell; all other spare inputs are tied low, the flops'
# clocks too, so that a spare flop is no clock sink.
set spare_high_pins {
  NAND2x1_ASAP7_75t_R     {A B}
  OAI21x1_ASAP7_75t_R     {A1 A2 B}
  DFFASRHQNx1_ASAP7_75t_R {SETN RESETN}
}
set spare_tie_high   TIEHIx1_ASAP7_75t_R
set spare_tie_low    TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12

# Farthest a placed cell may lie from a spare group, in um.
set spare_reach      30

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# LVT buffers keep the tree short without adding to the SLVT share; the
# root takes the widest. Skew is bounded, since the tree builder otherwise
# spends it on the data paths, and the top balances against the mean.
set tree_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root        BUFx16f_ASAP7_75t_L
set tree_max_skew    20
set tree_sink_slew   40
set tree_wire_layer  M5

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Margins in ps. Hold repair aims at 5 ps at FF plus two losses measured on
# the tile with clock layers held at global route, each from worst to worst:
# 1.4 ps from the global routes to the sign-off's extraction (15.0 to 13.6
# ps), and none from the sign-off to flat timing (13.6 ps at the tile's
# endpoints in both). Setup loses some to the detailed routes.
set setup_margin     20
set hold_margin      7

# The tile keeps at least the +185.5 ps of setup at SS that Release 1.2 had.
# The last repair, on extracted wires, aims at 180 ps and changes only cells
# of the paths below it, since the sign-off read setup 12.6 ps above the flow
# on these routes.
set finish_setup_margin 180

# ---------------------------------------------------------------------------
# Routing and finishing
# ---------------------------------------------------------------------------
set route_adjustment 0.25
# Fillers and decaps of each threshold flavour, since a row's implant follows
# its cells.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Cells that the tree and the repairs leave alone, as in synthesis: the
# smallest drive strengths, scan flops and clock gates, flops without a scan
# twin or with an asynchronous set or reset, and latches.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN*
  DHL* DLL*
}
