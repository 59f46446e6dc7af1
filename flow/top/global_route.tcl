# ---------------------------------------------------------------------------
# global_route.tcl : global routes, repair on their wires, antenna check
# ---------------------------------------------------------------------------

source flow/top/setup.tcl
source flow/top/corners.tcl

# The port budgets are read once the global routes are estimated. They count from the
# register nearest the mean clock arrival, and one picked on the database alone, with no
# wires, sat on a tap 15 ps early on these routes, so hold repair padded every syndrome
# input for a skew that the routed tree does not have.
read_kit_corners
read_db $top_dir/10_cts.odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
source $::env(REPAIR_HOOK)

# ---------------------------------------------------------------------------
# Clock nets above the leaves
# ---------------------------------------------------------------------------
# The nets that feed the tile and crossbar gates and no register took M2 to M5 here,
# which put tap 1 some 20 ps late on these routes and padded hold against a spread
# that detailed routing, with these nets on M6 and M7, does not keep. Every clock net
# that reaches no register is held to the trunk layers.
set block [ord::get_db_block]
set register_pins [dict create]
foreach pin [concat [register_clock_pins clk] [register_clock_pins pclk]] {
  dict set register_pins [$block findITerm [get_full_name $pin]] 1
}
set upper_clock_nets {}
set leaf_clock_nets  {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $register_pins $iterm]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    lappend leaf_clock_nets [$net getName]
  } else {
    lappend upper_clock_nets [$net getName]
  }
}
hold_clock_layers $upper_clock_nets $trunk_layers
puts "global_route: [llength $upper_clock_nets] clock nets above the leaves on $trunk_layers"

# The tree prices its leaf wires on M5. On the signal layers the leaves went lower,
# and the registers' arrivals spread over 66.7 ps at SS on the global routes and 60.9
# ps after detailed routing, against 36.2 ps at the tree; held to M4 to M7, 58.1 and
# 52.3 ps, with 131 fewer hold buffers.
hold_clock_layers $leaf_clock_nets $clock_layers
puts "global_route: [llength $leaf_clock_nets] leaf clock nets on $clock_layers"

# ---------------------------------------------------------------------------
# Layer capacity
# ---------------------------------------------------------------------------
# The crossbar's west side at the middle of the spine is the tightest place: every
# west tile's messages cross it on the three horizontal layers (M2, M4, M6), while M5
# and M7 stay under a tenth used. A quarter of each layer is kept back. M2 at 0.50 and
# M3 at 0.35 left no edge short of tracks either, but put about 6,800 tracks over the
# kept-back capacity against about 1,300 here, in the same hot spot.
set route_adjustments {
  M2 0.25
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.25
  M7 0.25
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow from the router's log: edges short of real tracks stop the stage; tracks
# over the kept-back capacity are reported. A log that gives neither figure nor the
# end of a route stops the stage too.
proc route_overflow {log} {
  set short ""
  foreach {line missing} [regexp -all -inline {Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks} $log] {
    set short $missing
  }
  set over 0
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; ([^\n]*)} $log -> edges over rest]} {
    if {$rest ne "all have free tracks."} {
      error "global_route: the router reports edges over capacity without free tracks: $rest"
    }
    if {$short eq ""} { set short 0 }
  }
  if {$short eq ""} {
    if {![regexp {GRT-0018\] Total wirelength|GRT-0752\]} $log]} {
      error "global_route: no overflow figure and no end of the route in the router's log"
    }
    set short 0
  }
  return [list $short $over]
}

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------
tee -variable route_log [list global_route \
  -guide_file             $top_dir/11_global_route.guide \
  -congestion_report_file $reports/11_global_route.congestion.rpt \
  -verbose]
lassign [route_overflow $route_log] short_edges over_tracks
puts "global_route: $short_edges edges short of tracks, $over_tracks tracks over the adjusted capacity"
if {$short_edges > 0} {
  error "global_route: $short_edges gcell edges are short of tracks"
}

set_built_rc
estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing
report_built_stage 11_global_route.routed

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
# Cells that the repair adds or moves are legalized and their nets routed again. No
# limit of slew or load is broken here, and repair_design on these wires buffered some
# 11,000 nets over the tiles for edges that no limit asks for, so it is left out.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -copy_registers off {*}$setup_by_need
repair_timing -hold  -hold_margin  $hold_margin  -skip_pin_swap -copy_registers off {*}$hold_by_need
detailed_placement
tee -variable route_log [list global_route -end_incremental -guide_file $top_dir/11_global_route.guide]
lassign [route_overflow $route_log] short_edges over_tracks
puts "global_route: after repair $short_edges edges short of tracks, $over_tracks tracks over the adjusted capacity"
if {$short_edges > 0} {
  error "global_route: $short_edges gcell edges are short of tracks after repair"
}

check_legal 11_global_route
global_connect
check_supplies 11_global_route

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's technology LEF gives no antenna rules and its libraries hold no diode cell,
# so there is nothing to repair; the check still runs and must find no violation.
set antennas [check_antennas -report_file $reports/11_global_route.antenna.rpt]
if {$antennas != 0} {
  error "global_route: $antennas antenna violations (see $reports/11_global_route.antenna.rpt)"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_built_stage 11_global_route [list \
  overflow_edges      $short_edges \
  over_adjusted_tracks $over_tracks \
  antenna_violations  $antennas]
save_stage 11_global_route
