# ---------------------------------------------------------------------------
# macro_place.tcl : tiles on both sides of the spine, rows and taps
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 2_floorplan

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# Tile t holds column group t[1:0] and row t[2]. South tiles stand R0 and north tiles
# MX, so that the pin edge of every tile faces the spine.
set tiles       [tile_instances]
set tile_width  [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]

foreach inst $tiles {
  set index  [tile_index $inst]
  set column [expr {$index % 4}]
  set row    [expr {$index / 4}]
  set x [expr {$edge_x + $column * ($tile_width + $channel)}]
  set y [expr {$row == 0 ? $edge_y : $edge_y + $tile_height + $spine}]
  set x [expr {round($x / $tile_grid) * $tile_grid}]
  set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
  set orientation [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-10s tile %d at %8.3f %8.3f %s" [$inst getName] $index $x $y $orientation]
}

# ---------------------------------------------------------------------------
# Rows only in the spine
# ---------------------------------------------------------------------------
# The channels and margins beside the tiles carry wires and straps only, so every row
# outside the spine goes. Rows within the halo of a tile edge go too, which leaves room
# for the wires into the tile pins.
set spine_bottom ""
set spine_top    ""
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box yMax]
    set spine_bottom [expr {$spine_bottom eq "" ? $edge : max($spine_bottom, $edge)}]
  } else {
    set edge [$box yMin]
    set spine_top [expr {$spine_top eq "" ? $edge : min($spine_top, $edge)}]
  }
}
set keep_bottom [expr {$spine_bottom + [ord::microns_to_dbu $tile_halo]}]
set keep_top    [expr {$spine_top - [ord::microns_to_dbu $tile_halo]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keep_bottom || [$box yMax] > $keep_top} {
    odb::dbRow_destroy $row
  }
}
puts [format "macro_place: spine rows from %.3f to %.3f um, %d rows" \
        [ord::dbu_to_microns $keep_bottom] [ord::dbu_to_microns $keep_top] [llength [$block getRows]]]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

save_stage 3_macro_place
