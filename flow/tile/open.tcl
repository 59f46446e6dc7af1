# ---------------------------------------------------------------------------
# open.tcl : kit, design, constraints and checks for a tile stage
# ---------------------------------------------------------------------------

foreach name {TILE_DIR TILE_TOP TILE_SDC LEF_FILES LIB_FILES PLATFORM_DIR THREADS SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "open.tcl: $name is not set"
  }
}
set tile_dir $::env(TILE_DIR)
set reports  $tile_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
# Technology LEF first, then the cells of every threshold flavour; the slow
# corner's Liberty of the same flavours.
proc read_kit {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# A constraint that names nothing only warns while it is read, so any warning
# of the constraints stops the stage.
proc read_constraints {} {
  tee -variable log [list read_sdc $::env(TILE_SDC)]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
  if {[llength $faults]} {
    error "constraints: [llength $faults] warnings, the first: [lindex $faults 0]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc open_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design $::env(TILE_TOP)
  read_constraints
}

proc open_stage {database} {
  read_kit
  read_db $database
  read_constraints
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Every register pin and port is timed: unconstrained endpoints, missing port
# delays, unclocked registers and loops all stop the stage.
proc check_constraints {stage} {
  tee -variable log [list check_setup -verbose]
  write_text $::reports/$stage.setup.rpt $log
  set faults [regexp -all -inline -line {^Warning:.*$} $log]
  if {[llength $faults]} {
    error "check_setup: [join $faults {; }] (see $::reports/$stage.setup.rpt)"
  }
}

# Every supply pin of every instance is on VDD or VSS, and, where the cells
# stand on legal sites (grid), each net's grid is one piece that reaches them.
proc check_supplies {stage {grid grid}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list $::power_net $::ground_net]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins are not on $::power_net or $::ground_net, such as [lrange $open 0 4]"
  }
  if {$grid ne "grid"} return
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net -error_file $::reports/$stage.grid_$net.rpt
  }
}

# Placement is legal, and no block lies outside the core or on another.
proc check_legal {stage} {
  set blocks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr blocks }
  }
  tee -variable log [list check_placement -verbose]
  write_text $::reports/$stage.legal.rpt $log
  if {[regexp -nocase {violation|fail|overlap} $log]} {
    error "check_placement: the placement is not legal (see $::reports/$stage.legal.rpt)"
  }
  puts "check_legal: placement legal, $blocks macros"
}

# ---------------------------------------------------------------------------
# Figures and saving
# ---------------------------------------------------------------------------
proc cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc core_area {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Setup and hold at the slow corner, with the constraints' uncertainty and
# derates, on wires estimated from the placement.
proc report_stage {stage} {
  estimate_parasitics -placement
  set file $::reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5  -fields {slew cap fanout} -digits 1 >> $file

  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  set figures [list \
    wns_ps       [format %.1f [sta::worst_slack -max]] \
    tns_ps       [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps  [format %.1f [sta::worst_slack -min]] \
    hold_tns_ps  [format %.1f [sta::total_negative_slack -min]] \
    cells        $cells \
    slvt_pct     [format %.1f [expr {100.0 * $slvt / $cells}]] \
    area_um2     [format %.1f [cell_area]] \
    core_um2     [format %.1f [core_area]] \
    util_pct     [format %.1f [expr {100.0 * [cell_area] / [core_area]}]]]
  set summary [open $::reports/$stage.summary.rpt w]
  foreach {name value} $figures {
    puts $summary [format "%-12s %s" $name $value]
    puts [format "$stage %-12s %s" $name $value]
  }
  close $summary
}

proc save_stage {stage} {
  write_db  $::tile_dir/$stage.odb
  write_def $::tile_dir/$stage.def
}
