# ---------------------------------------------------------------------------
# pdn.tcl : VDD spine grid, VDD_DEC tile grids and the M8/M9 mesh
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 4_pins

set block [ord::get_db_block]
set tiles [tile_instances]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
# Each tile's own VDD pin is the switched rail VDD_DEC at this level. Its rule comes first
# so that the catch-all VDD rule finds the tile pins already taken.
set tile_names  [lmap inst $tiles { regsub -all {[][\\.$^()|*+?{}]} [$inst getName] {\\&} }]
set tile_regexp "^([join $tile_names |])\$"

add_global_connection -net VDD_DEC -inst_pattern $tile_regexp -pin_pattern {^VDD$} -power
add_global_connection -net VDD     -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS -secondary_power VDD_DEC

# ---------------------------------------------------------------------------
# Bands
# ---------------------------------------------------------------------------
# The spine band lies between the south and north tiles; the tile bands hold the tiles.
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set south_bottom ""
set spine_bottom ""
set spine_top    ""
set north_top    ""
foreach inst $tiles {
  set box [$inst getBBox]
  set low  [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    set south_bottom [expr {$south_bottom eq "" ? $low : min($south_bottom, $low)}]
    set spine_bottom [expr {$spine_bottom eq "" ? $high : max($spine_bottom, $high)}]
  } else {
    set spine_top [expr {$spine_top eq "" ? $low : min($spine_top, $low)}]
    set north_top [expr {$north_top eq "" ? $high : max($north_top, $high)}]
  }
}

# ---------------------------------------------------------------------------
# Strap sizes
# ---------------------------------------------------------------------------
# Sized by the grid-only IR run (make top-ir-grid) at 15 mW a tile and 10 mW in the
# spine, fed at the bump pads, against the top's share of the drop, 2.0% of 0.7 V. The
# kit's upper metals are thin (M7 0.40, M8 0.34, M9 0.36 ohm a square) and a via cut is
# 6 to 8 ohm. Worst drop of VDD, VDD_DEC and VSS in percent:
#
#   M7 straps       M8 and M9 straps    VDD    VDD_DEC  VSS
#   0.544 / 5.4     2.0 / 10            0.61   0.72     0.82   (chosen)
#   0.288 / 5.4     2.0 / 10            0.67   0.87     0.88
#   0.544 / 10.8    2.0 / 10            0.74   0.98     0.84
#   0.544 / 5.4     1.0 / 10            0.70   1.22     1.21
#   0.288 / 10.8    1.0 / 10            0.93   1.93     1.44
#
# M8 and M9 carry no signals, so they are kept at full width. The chosen grid holds the
# worst rail to under half the share, which leaves room for a real tile's current being
# less even than the plan's. Each pitch holds one strap of each net named on its layer;
# the M7 straps take a fifth of the M7 tracks. The VDD straps on M9 are 0.5 um, the
# widest that fits between the 2.0 um straps.
set m7_width    0.544
set m7_pitch    5.4
set m8_width    2.0
set m8_pitch    10.0
set m9_width    2.0
set m9_pitch    10.0
set vdd_width   0.5

set m7_spacing  [expr {$m7_pitch / 2 - $m7_width}]
set m8_spacing  [expr {$m8_pitch / 2 - $m8_width}]
set m9_spacing  [expr {$m9_pitch / 2 - $m9_width}]

# ---------------------------------------------------------------------------
# Bump columns
# ---------------------------------------------------------------------------
# The bump map centres its columns on the die. M9 follows them: a VDD strap under the
# middle of every column, VDD_DEC and VSS a quarter pitch to either side.
set bump_pitch $::env(BUMP_PITCH)
set bump_pad   $::env(BUMP_PAD)
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set columns    [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
if {fmod($bump_pitch, $m9_pitch) != 0} {
  error "pdn: the bump pitch $bump_pitch is no multiple of the M9 pitch $m9_pitch"
}
# Strap offsets count from the core edge to the centre of the first strap.
set vdd_offset [expr {fmod($first_column - $core_x, $bump_pitch)}]
set m9_offset  [expr {fmod($first_column - $core_x + $m9_pitch / 4, $m9_pitch)}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core -pins {M9}

# Cell rails and lower straps in the spine
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0 -nets {VDD VSS}

# M8 in three bands: VDD_DEC over the tile rows, VDD over the spine
set spine_count [expr {int(($spine_top - $spine_bottom) / $m8_pitch)}]
set tile_count  [expr {int(($spine_bottom - $south_bottom) / $m8_pitch)}]
set m8_inset    [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -nets {VDD_DEC VSS} \
  -offset [expr {$south_bottom - $core_y + $m8_inset}] -number_of_straps $tile_count
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -nets {VDD VSS} \
  -offset [expr {$spine_bottom - $core_y + $m8_inset}] -number_of_straps $spine_count
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -nets {VDD_DEC VSS} \
  -offset [expr {$spine_top - $core_y + $m8_inset}] -number_of_straps $tile_count

# M8 in the strips of top rows below the south tiles and above the north tiles. Each
# takes one narrow VDD and VSS pair; straps of 1 um need 1 um between them, and without
# these the grid builder fills the strips with pairs only 0.52 um apart.
set edge_width   1.0
set edge_spacing 1.5
set edge_inset   2.0
add_pdn_stripe -grid core -layer M8 -width $edge_width -spacing $edge_spacing -pitch $m8_pitch -nets {VDD VSS} \
  -offset $edge_inset -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width $edge_width -spacing $edge_spacing -pitch $m8_pitch -nets {VDD VSS} \
  -offset [expr {$north_top - $core_y + $edge_inset}] -number_of_straps 1

# M9 over the whole block
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -nets {VDD_DEC VSS}
add_pdn_stripe -grid core -layer M9 -width $vdd_width -pitch $bump_pitch -offset $vdd_offset \
  -nets {VDD}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Tile grid
# ---------------------------------------------------------------------------
# The tiles bring VDD and VSS on M6; M7 straps join them to the mesh. The spine's
# M5 and M6 straps stop a tile halo short of each tile, since a strap ending at the
# pin edge blocks the one M5 track out of any tile pin beneath it.
define_pdn_grid -name tile -macro -cells {^dunlin_tile$} -voltage_domains Core -halo $tile_halo
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0 -nets {VDD_DEC VSS}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.080

pdngen

check_supplies 5_pdn
foreach net {VDD VDD_DEC VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/5_pdn.grid_$net.rpt
}

save_stage 5_pdn
