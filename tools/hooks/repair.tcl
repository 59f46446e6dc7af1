# ---------------------------------------------------------------------------
# repair.tcl : router options of the tree, route and finish stages
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock nets above the leaves
# ---------------------------------------------------------------------------
# laypnr gives set_routing_layers -clock only to clock nets that reach no
# register, and it takes a clock gate's clock pin for a register's, so the
# nets that feed the gates get their layers one by one.
proc hold_clock_layers {nets layers} {
  set found [get_nets $nets]
  if {[llength $found] != [llength $nets]} {
    error "hold_clock_layers: [llength $nets] clock nets named, [llength $found] found"
  }
  set_net_routing -layers $layers $found
}

# ---------------------------------------------------------------------------
# Repair by need
# ---------------------------------------------------------------------------
# Hold repair otherwise pads ends that already meet the margin. Setup repair
# before detailed routing otherwise sizes and buffers paths that met as well.
set hold_by_need  {-hold_missed_only}
set setup_by_need {-few_cells}
