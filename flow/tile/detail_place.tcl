# ---------------------------------------------------------------------------
# detail_place.tcl : design repair, legal placement and placed timing
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_stage $tile_dir/6_scan_stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slew, capacitance and fanout on placed wires, then legal sites for all.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

check_legal 7_detail_place
check_supplies 7_detail_place
check_constraints 7_detail_place

report_stage 7_detail_place
save_stage 7_detail_place

# ---------------------------------------------------------------------------
# Worst path between units
# ---------------------------------------------------------------------------
# The worst setup path for each pair of units that a path leaves and enters,
# tightest first; ports and the tile's own registers count as "tile".
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} { return $unit }
  return tile
}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [[[$path path] start_path] pin]]
  set end   [get_full_name [$path pin]]
  set key   "[unit_of $start] -> [unit_of $end]"
  set slack [expr {[$path slack] * 1e12}]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $end]
  }
}
set units [open $reports/7_detail_place.units.rpt w]
foreach {key value} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $value slack start end
  puts $units [format "%-36s %8.1f ps  %s -> %s" $key $slack $start $end]
}
close $units

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
# A trial global route on the saved placement tells whether the growth nets
# find room under the grid; its routes are not kept.
tee -variable route_log [list global_route -allow_congestion -verbose]
write_text $reports/7_detail_place.congestion.rpt $route_log
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> resource demand usage over_h over_v overflow]} {
  error "detail_place: no congestion report from the trial global route"
}
set summary [open $reports/7_detail_place.summary.rpt a]
foreach channel [list stdout $summary] {
  puts $channel [format "%-12s %s" route_usage_pct $usage]
  puts $channel [format "%-12s %s" overflow $overflow]
}
close $summary
