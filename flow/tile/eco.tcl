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
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
# A spare given as NAME takes its first input; {NAME PIN} names the input.
# Its other inputs stay tied.
proc spare_pins {spare} {
  lassign $spare name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco: $name is no spare cell"
  }
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $input eq "" && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      set input $iterm
    }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq "" || $output eq ""} {
    error "eco: $name has no input [expr {$pin eq "" ? "" : $pin}] or no output"
  }
  if {[$output getNet] ne "NULL"} {
    error "eco: $name is in use, its output drives [[$output getNet] getName]"
  }
  return [list $inst $input $output]
}

# The net's loads move to the last spare's output; its driver feeds the
# first spare, and each spare the next.
proc redrive {net_name spares} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "eco: no net $net_name" }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { error "eco: $net_name is no signal net" }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]
  if {![llength $loads] && ![llength $ports]} { error "eco: $net_name drives nothing" }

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
  puts "eco: $net_name redriven through [llength $spares] spares, [llength $loads] loads and [llength $ports] ports moved"
}

# Moves a placed cell, so that the ECO is no longer metal-only; the
# metal-only check's bad input uses it.
proc move_cell {name dx dy} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  puts "eco: $name moved by $dx, $dy um"
}

set places_before [instance_places]
set pins_before   [net_pins]

global_route -start_incremental
source $::env(ECO_CHANGES)

# Nets whose pins changed, and nets on moved cells, lose their wires.
set moved {}
dict for {name place} [instance_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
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
puts "eco: [dict size $touched] nets changed, $destroyed wires taken out, [llength $moved] cells moved $moved"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $reports/eco.drc.rpt \
  -verbose              1

set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $reports/eco.drc.rpt]]]]
puts "eco: $markers markers left by the router"
check_antennas -report_file $reports/eco.antenna.rpt
check_legal eco
check_supplies eco
check_constraints eco

# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_db      $tile_dir/final.odb
write_def     $tile_dir/final.def
write_verilog $tile_dir/final.v

extract_parasitics -ext_model_file $rules
write_spef $tile_dir/final.spef
report_stage eco extracted
set summary [open $reports/eco.summary.rpt a]
foreach channel [list stdout $summary] {
  puts $channel [format "%-16s %s" router_markers $markers]
  puts $channel [format "%-16s %s" eco_nets [dict size $touched]]
  puts $channel [format "%-16s %s" cells_moved [llength $moved]]
}
close $summary
if {$markers > 0} {
  error "eco: $markers markers left by the router (see $reports/eco.drc.rpt)"
}
