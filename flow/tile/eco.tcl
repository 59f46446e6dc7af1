# ---------------------------------------------------------------------------
# eco.tcl : metal-only change of the routed tile through its spares
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

foreach name {ECO_BASE ECO_CHANGES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
open_built_stage $::env(ECO_BASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------
# Every instance with its cell, place, orientation and status, to show after
# routing that no base cell has moved, changed or gone.
proc instance_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                          [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set base_states [instance_states]
set base_pins   [net_pins]

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------
# The list is a Tcl file of commands, the same at the tile and the top:
#   redrive NET {SPARE ...}
# NET keeps its driver and feeds the first spare, each spare the next, and the
# last drives every load and output port that NET had. A spare is NAME, or
# {NAME PIN} for a cell of several inputs, whose other inputs stay tied.
proc spare_pins {spare} {
  lassign $spare name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco: $name is no spare cell"
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "eco: spare $name is in use, its output drives [[$iterm getNet] getName]"
      }
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "eco: spare $spare gives [llength $inputs] inputs and [llength $outputs] outputs, not one of each"
  }
  return [list $inst [lindex $inputs 0] [lindex $outputs 0]]
}

set changes {}
proc redrive {net_name spares} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "eco: no net $net_name" }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { error "eco: $net_name is no signal net" }
  if {![llength $spares]} { error "eco: redrive $net_name names no spare" }
  set drivers {}
  set loads   {}
  set ports   {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm } else { lappend ports $bterm }
  }
  if {[llength $drivers] != 1 || ![llength [concat $loads $ports]]} {
    error "eco: $net_name has [llength $drivers] drivers and [llength [concat $loads $ports]] loads"
  }

  set from $net
  set step 0
  foreach spare $spares {
    lassign [spare_pins $spare] inst input output
    $inst setDoNotTouch 0
    set tie [$input getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $input disconnect
      $tie setDoNotTouch 1
    }
    $input connect $from
    set from [odb::dbNet_create $::block "eco_${net_name}_[incr step]"]
    $output connect $from
    $inst setDoNotTouch 1
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $from
  }
  lappend ::changes [list $net_name $spares]
  puts "eco: $net_name redriven through $spares, [llength $loads] loads and [llength $ports] ports moved"
}

global_route -start_incremental
source $::env(ECO_CHANGES)
if {![llength $changes]} {
  error "eco: $::env(ECO_CHANGES) holds no change"
}

# Nets whose pins changed, and nets on cells that moved, lose their wires.
set touched {}
dict for {name state} [instance_states] {
  if {[dict exists $base_states $name] && [lrange [dict get $base_states $name] 0 3] eq [lrange $state 0 3]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changes] changes, [dict size $touched] nets changed, $destroyed wires taken out"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $reports/eco.drc.rpt \
  -verbose              1

if {![file exists $reports/eco.drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set channel [open $reports/eco.drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
close $channel
puts "eco: $markers markers left by the router"
check_antennas -report_file $reports/eco.antenna.rpt
check_legal eco
check_supplies eco
check_constraints eco

# ---------------------------------------------------------------------------
# Base cells
# ---------------------------------------------------------------------------
# The same instances with the same cells in the same places as the base.
set moved {}
set added {}
dict for {name state} [instance_states] {
  if {![dict exists $base_states $name]} {
    lappend added $name
    continue
  }
  if {[dict get $base_states $name] ne $state} { lappend moved $name }
  dict unset base_states $name
}
set removed [dict keys $base_states]
set report [open $reports/eco.changes.rpt w]
foreach change $changes {
  puts $report "redrive [lindex $change 0] through [lindex $change 1]"
}
puts $report "nets rerouted: [dict size $touched]"
puts $report "cells moved or changed: [llength $moved] [lrange $moved 0 4]"
puts $report "cells added: [llength $added] [lrange $added 0 4]"
puts $report "cells removed: [llength $removed] [lrange $removed 0 4]"
puts $report "router markers: $markers"
close $report

# ---------------------------------------------------------------------------
# Changed tile
# ---------------------------------------------------------------------------
# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_db      $tile_dir/final.odb
write_def     $tile_dir/final.def
write_verilog $tile_dir/final.v

# The extracted wires reach the timer only through a SPEF.
extract_parasitics -ext_model_file $rules
write_spef $tile_dir/final.spef
read_spef  $tile_dir/final.spef
report_stage eco extracted

# Setup at the slow corner and hold at the fast one through each change's
# last spare.
set file $reports/eco.paths.rpt
file delete $file
foreach change $changes {
  set last [lindex [lindex $change 1 end] 0]
  set output [get_pins -of_objects [get_cells $last] -filter "direction == output"]
  report_checks -through $output -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $file
  report_checks -through $output -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $file
}

set summary [open $reports/eco.summary.rpt a]
foreach channel [list stdout $summary] {
  puts $channel [format "%-16s %s" router_markers $markers]
  puts $channel [format "%-16s %s" eco_changes [llength $changes]]
  puts $channel [format "%-16s %s" eco_nets [dict size $touched]]
  puts $channel [format "%-16s %s" cells_moved [llength $moved]]
  puts $channel [format "%-16s %s" cells_added [llength $added]]
  puts $channel [format "%-16s %s" cells_removed [llength $removed]]
}
close $summary

# The outputs stay for the metal-only check of the GDS, which must see a
# moved cell as well.
if {$markers > 0} {
  error "eco: $markers markers left by the router (see $reports/eco.drc.rpt)"
}
if {[llength $moved] || [llength $added] || [llength $removed]} {
  error "eco: base cells changed: [llength $moved] moved or changed, [llength $added] added, [llength $removed] removed (see $reports/eco.changes.rpt)"
}
