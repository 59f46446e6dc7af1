# ---------------------------------------------------------------------------
# global_route.tcl : tile global routes, repair on their parasitics
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_built_stage $tile_dir/8_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(REPAIR_HOOK)

# ---------------------------------------------------------------------------
# Clock nets above the leaves
# ---------------------------------------------------------------------------
# The router gives a clock gate's clock pin a register's treatment, so the
# nets that feed the gates and no register would take the signal layers down
# to M2. They are held to the clock layers, as the tree's upper nets are.
set block [ord::get_db_block]
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  dict set register_pins [$block findITerm [get_full_name $pin]] 1
}
if {![dict size $register_pins]} {
  error "global_route: no register clock pin"
}
set upper_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $register_pins $iterm]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} { lappend upper_clock_nets [$net getName] }
}
hold_clock_layers $upper_clock_nets $clock_layers
puts "global_route: [llength $upper_clock_nets] clock nets above the leaves on $clock_layers"

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
# Every layer keeps a share of its tracks back for the detailed router's
# access to pins and for the straps' neighbours.
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_layer_adjustment $layer $route_adjustment
}
tee -variable route_log [list global_route -verbose -congestion_report_file $reports/9_global_route.congestion.drc]
write_text $reports/9_global_route.congestion.rpt $route_log
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> resource demand usage over_h over_v overflow]} {
  error "global_route: no congestion report"
}
if {$overflow > 0} {
  error "global_route: $overflow overflow on the global routes"
}

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin {*}$hold_by_need
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
global_connect
check_antennas -report_file $reports/9_global_route.antenna.rpt

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fillers and decaps go in before the detailed routes, which then keep clear
# of their shapes.
filler_placement $fill_cells
global_connect

check_legal 9_global_route
check_supplies 9_global_route
check_constraints 9_global_route

report_stage 9_global_route global_routing
set summary [open $reports/9_global_route.summary.rpt a]
foreach channel [list stdout $summary] {
  puts $channel [format "%-16s %s" route_usage_pct $usage]
  puts $channel [format "%-16s %s" overflow $overflow]
}
close $summary
save_stage 9_global_route
write_guides $tile_dir/9_global_route.guide
