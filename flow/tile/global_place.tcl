# ---------------------------------------------------------------------------
# global_place.tcl : first, timing-driven global placement of the tile
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_stage $tile_dir/4_scan_swap.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Target density just over the placed use, so that the cells spread evenly
# over the whole core with room between them for the growth nets.
set placed_use [expr {[cell_area] / [core_area]}]
set density    [expr {min(0.9, $placed_use + $place_density_margin)}]
puts [format "global_place: placed use %.1f%%, target density %.2f" [expr {100 * $placed_use}] $density]

global_placement -timing_driven -density $density

report_stage 5_global_place
save_stage 5_global_place
