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
  # The kit's fast XOR and XNOR views lack an arc that the slow ones have,
  # which the timer tells when it links them to the constraints.
  set faults [lsearch -all -inline -not $faults {*STA-1122*}]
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
  # Spare flops are unclocked, their clock pin tied low; any other
  # unclocked pin stays a fault.
  set unclocked [regexp -inline {Warning: There are \d+ unclocked register/latch pins[.]\n((?:  \S+\n?)*)} $log]
  if {[llength $unclocked] && [llength [spare_clock_pins]]
      && [lsort [string trim [lindex $unclocked 1]]] eq [spare_clock_pins]} {
    set faults [lsearch -all -inline -not $faults {*unclocked register/latch pins*}]
    puts "check_setup: [llength [spare_clock_pins]] spare flops unclocked, their clocks tied low"
  }
  if {[llength $faults]} {
    error "check_setup: [join $faults {; }] (see $::reports/$stage.setup.rpt)"
  }
}

# Clock pins of the spare flops that a tie cell holds low.
proc spare_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::spare_tie_low} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return [lsort $pins]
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

  # The grid checker stops with an error of its own once it has written the
  # parts it found, so its stop is caught and told apart from a failed run.
  foreach net [list $::power_net $::ground_net] {
    set report $::reports/$stage.grid_$net.rpt
    file delete $report
    if {[catch {check_power_grid -net $net -error_file $report} message]} {
      if {[file exists $report] && [file size $report] > 0} {
        error "$stage: the $net grid is not in one piece ($message, see $report)"
      }
      error "$stage: check_power_grid did not run on $net: $message"
    }
  }
}

# Placement is legal, and no block lies outside the core or on another.
proc check_legal {stage} {
  set blocks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr blocks }
  }
  # The placement checker stops with an error of its own after it has listed
  # the faults, so its log is judged whether or not it stopped.
  set log {}
  set stopped [catch {tee -variable log [list check_placement -verbose]} message]
  write_text $::reports/$stage.legal.rpt $log
  if {[regexp -nocase {violation|fail|overlap} $log]} {
    error "check_placement: the placement is not legal (see $::reports/$stage.legal.rpt)"
  }
  if {$stopped} {
    error "check_placement: did not run: $message"
  }
  puts "check_legal: placement legal, $blocks macros"
}

# ---------------------------------------------------------------------------
# Figures and saving
# ---------------------------------------------------------------------------
# Cell area in um2 without fillers and decaps, taps included, as the
# utilization counts it.
proc cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc is_fill {master} {
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

proc core_area {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Setup and hold with the constraints' uncertainty and derates, on wires
# estimated from the placement or the global routes, or on the parasitics
# already loaded (extracted). With two corners, each corner's slack is listed.
proc report_stage {stage {parasitics placement}} {
  switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {}
    default        { error "report_stage: unknown parasitics '$parasitics'" }
  }
  set file $::reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5  -fields {slew cap fanout} -digits 1 >> $file

  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set figures [list \
    wns_ps       [format %.1f [sta::worst_slack -max]] \
    tns_ps       [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps  [format %.1f [sta::worst_slack -min]] \
    hold_tns_ps  [format %.1f [sta::total_negative_slack -min]]]
  if {[sta::find_scene fast] ne "NULL" && [sta::find_scene fast] ne ""} {
    lappend figures \
      setup_slow_ps [corner_slack slow max] \
      setup_fast_ps [corner_slack fast max] \
      hold_slow_ps  [corner_slack slow min] \
      hold_fast_ps  [corner_slack fast min]
  }
  lappend figures \
    cells        $cells \
    slvt_pct     [format %.1f [expr {100.0 * $slvt / $cells}]] \
    area_um2     [format %.1f [cell_area]] \
    core_um2     [format %.1f [core_area]] \
    util_pct     [format %.1f [expr {100.0 * [cell_area] / [core_area]}]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lassign [clock_insertion] earliest latest
    lappend figures \
      insertion_min_ps [format %.1f $earliest] \
      insertion_max_ps [format %.1f $latest] \
      skew_ps          [format %.1f [expr {$latest - $earliest}]]
    report_clock_skew -digits 1 >> $file
  }
  set summary [open $::reports/$stage.summary.rpt w]
  foreach {name value} $figures {
    puts $summary [format "%-16s %s" $name $value]
    puts [format "$stage %-16s %s" $name $value]
  }
  close $summary
}

# Earliest and latest clock arrival in ps at the registers' clock pins, over
# the rising edge of the late reading, worst over the corners.
proc clock_insertion {} {
  set earliest 1e9
  set latest   -1e9
  foreach pin [all_registers -clock_pins] {
    foreach kind {arrival_max_rise} {
      set value [get_property $pin $kind]
      if {$value eq "" || [string match -nocase *inf* $value]} continue
      set value [expr {$value}]
      set earliest [expr {min($earliest, $value)}]
      set latest   [expr {max($latest, $value)}]
    }
  }
  if {$latest < 0} {
    error "clock_insertion: no clock arrival at any register"
  }
  return [list $earliest $latest]
}

# ---------------------------------------------------------------------------
# Snapshots for incremental routes
# ---------------------------------------------------------------------------
# Nets whose pins change, and nets on cells that are resized or moved, lose
# their wires before the incremental routes (finish and ECO).
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc save_stage {stage} {
  write_db  $::tile_dir/$stage.odb
  write_def $::tile_dir/$stage.def
}

# ---------------------------------------------------------------------------
# Two corners
# ---------------------------------------------------------------------------
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one in the same session.
proc read_kit_corners {} {
  foreach name {FAST_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "open.tcl: $name is not set"
    }
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# The clock is propagated once the tree stands, and the port budgets then
# count from the tree's mean arrival, so the constraints are read again.
proc open_built_stage {database} {
  read_kit_corners
  read_db $database
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use
}

# Worst slack in ps of setup (max) or hold (min) at one corner.
proc corner_slack {corner kind} {
  set scene [sta::find_scene $corner]
  return [format %.1f [expr {[sta::worst_slack_scene $scene $kind] * 1e12}]]
}
