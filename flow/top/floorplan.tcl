# ---------------------------------------------------------------------------
# floorplan.tcl : die and core of the top level from the tile outline
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_netlist $top_dir/1_synth.v

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
# Four tiles and three channels across, two tiles and the spine up, with the margins
# around them; whole sites and rows.
set tile_master [[ord::get_db] findMaster dunlin_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set die_width  [expr {4 * $tile_width + 3 * $channel + 2 * $edge_x}]
set die_height [expr {2 * $tile_height + $spine + 2 * $edge_y}]
set die_width  [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set outline [open $reports/2_floorplan.outline.rpt w]
foreach channel_out [list stdout $outline] {
  puts $channel_out [format "tile_um          %10.3f x %.3f" $tile_width $tile_height]
  puts $channel_out [format "die_um           %10.3f x %.3f" $die_width $die_height]
  puts $channel_out [format "channel_um       %10.3f" $channel]
  puts $channel_out [format "spine_um         %10.3f" $spine]
}
close $outline

save_stage 2_floorplan
