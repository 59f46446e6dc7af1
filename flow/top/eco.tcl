# ---------------------------------------------------------------------------
# eco.tcl : metal-only change of the routed top on its spares
# ---------------------------------------------------------------------------

source flow/top/setup.tcl
source flow/top/corners.tcl

foreach name {ECO_BASE ECO_CHANGES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}

read_kit_corners
read_db $::env(ECO_BASE)
read_built_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------
# Every instance with its cell, place, orientation and status, to show after routing
# that no base cell has moved, changed or gone.
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------
# The change list is a Tcl file of commands, in the tile's format:
#   redrive NET {SPARE ...}
# NET keeps its driver and feeds the first spare, each spare feeds the next, and the
# last drives every load and output port that NET had. A spare is NAME, or {NAME PIN}
# for a cell of several inputs, whose other inputs stay tied. Names are the
# database's, so a name with brackets goes in braces.
set changes {}
proc redrive {net_name spares} {
  if {![llength $spares]} {
    error "eco.tcl: redrive $net_name names no spare"
  }
  lappend ::changes [list $net_name $spares]
}
source $::env(ECO_CHANGES)
if {![llength $changes]} {
  error "eco.tcl: $::env(ECO_CHANGES) holds no change"
}

# The input that a spare takes and its output, which must drive nothing yet.
proc spare_pins {spare} {
  lassign $spare name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match "$::spare_prefix*" $name]} {
    error "eco.tcl: $name is no spare cell"
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        error "eco.tcl: spare $name is in use already"
      }
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "eco.tcl: spare $spare gives [llength $inputs] inputs and [llength $outputs] outputs, not one of each"
  }
  return [list $inst [lindex $inputs 0] [lindex $outputs 0]]
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
# The global router keeps every unchanged route; nets whose pins change lose their
# wires and are routed again.
global_route -start_incremental

set touched {}
set index   0
set report  [open $reports/eco.changes.rpt w]
foreach change $changes {
  lassign $change net_name spares
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco.tcl: no net $net_name"
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "eco.tcl: $net_name is no signal net"
  }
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
    error "eco.tcl: $net_name has [llength $drivers] drivers and [llength [concat $loads $ports]] loads"
  }
  lappend touched $net

  set previous $net
  set hop 0
  foreach spare $spares {
    lassign [spare_pins $spare] inst input output
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set tie [$input getNet]
    if {$tie ne "NULL"} {
      lappend touched $tie
      $tie setDoNotTouch 0
      $input disconnect
      $tie setDoNotTouch 1
    }
    $input connect $previous
    set next [odb::dbNet_create $block "eco_${index}_$hop"]
    $output connect $next
    $inst setDoNotTouch $kept
    lappend touched $next
    set previous $next
    incr hop
  }

  # Loads and output ports move to the last spare.
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $previous
  }
  puts $report [format "change %d: %s, %d loads and %d ports, through %s" \
                  $index $net_name [llength $loads] [llength $ports] $spares]
  incr index
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

tee -variable route_log [list global_route -end_incremental -guide_file $top_dir/eco.guide]
if {[regexp {(\d+) edges short of tracks} $route_log -> short] && $short > 0} {
  error "eco.tcl: $short gcell edges are short of tracks"
}

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------
# As in the routing stage: violations between supply shapes alone belong to the grid,
# any other stops the change.
set drc_report $reports/eco.drc.rpt
detailed_route \
  -output_drc           $drc_report \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_time_limit    3600 \
  -verbose              1
if {![file exists $drc_report]} {
  error "eco.tcl: the router wrote no violation report"
}
set channel [open $drc_report]
set markers [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*} [read $channel]]
close $channel
set violations 0
foreach marker $markers {
  set names [lmap {whole name} [regexp -all -inline {net:(\S+)} $marker] { set name }]
  if {![llength $names] || [llength [lmap name $names { expr {$name in {VDD VDD_DEC VSS} ? [continue] : $name} }]]} {
    incr violations
  }
}
if {$violations > 0} {
  error "eco.tcl: $violations routing violations (see $drc_report)"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Metal only: the same instances with the same cells in the same places.
set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $base $name]} { lappend moved $name }
  dict unset base $name
}
if {[llength $moved] || [llength $added] || [dict size $base]} {
  error "eco.tcl: [llength $moved] cells changed or moved, [llength $added] added, [dict size $base] removed, such as [lrange [concat $moved $added [dict keys $base]] 0 4]"
}
puts $report "cells: none added, removed, changed or moved"
puts $report "routing violations: $violations"
close $report

global_connect
check_supplies eco
check_constraints eco
report_spares eco

# ---------------------------------------------------------------------------
# Final layout, netlist and parasitics
# ---------------------------------------------------------------------------
write_db  $top_dir/final.odb
write_def $top_dir/final.def

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $top_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/final.spef
read_spef  $top_dir/final.spef
report_built_stage eco [list changes [llength $changes] routing_violations $violations]

# Setup at the slow corner and hold at the fast one through each change's last spare
set file $reports/eco.paths.rpt
file delete $file
foreach change $changes {
  set output [get_pins -of_objects [get_cells [lindex [lindex $change 1 end] 0]] -filter "direction == output"]
  report_checks -through $output -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $file
  report_checks -through $output -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $file
}

set channel [open $reports/eco.changes.rpt]
puts [read $channel]
close $channel
