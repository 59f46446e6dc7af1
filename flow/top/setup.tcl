# ---------------------------------------------------------------------------
# setup.tcl : top-level figures, views and checks for every stage
# ---------------------------------------------------------------------------

foreach name {TOP_DIR TOP_SDC LEF_FILES LIB_FILES TILE_LEF TILE_LIB PLATFORM_DIR THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup.tcl: $name is not set"
  }
}
set top_dir  $::env(TOP_DIR)
set reports  $top_dir/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Floorplan figures, in um
# ---------------------------------------------------------------------------
# Four tile columns with 10 um channels, two tile rows on either side of a 50 um
# spine. The margins keep the outer tiles off the die edge, and the halo keeps the
# rows clear of the tile pin edges.
set channel          10.0
set spine            50.0
set edge_x            6.0
set edge_y            8.0
set core_margin       1.08
set tile_halo         2.16
set site_name        asap7sc7p5t
set site_width        0.054
set row_height        0.270
set tap_cell         TAPCELL_ASAP7_75t_R

# Tiles stand on the common grid of the sites (0.054 um) and of the M5 tracks
# (0.048 um), so that their M5 pins lie on the top's tracks; in y on whole rows.
set tile_grid         0.432

# The kit allows 30 um from any cell to a tap; taps 25 um apart keep every cell
# within that.
set tap_distance     25

# Cells that repair and resizing leave alone, as in synthesis: the smallest drive
# strengths, scan flops and clock gates (placed by name), flops without a scan twin or
# with an asynchronous set or reset, and latches.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN*
  DHL* DLL*
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains 0 to 31 run through the tiles as the RTL wires them. The top's own
# flops form chains 32 to 34 on clk and chain 35 on pclk, so that no chain
# changes clock.
set scan_enable      scan_en
set scan_input       scan_in
set scan_output      scan_out
set clk_chains       {32 33 34}
set pclk_chain       35

# Flops and their scan twins, by cell name without the threshold suffix.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# First stages of synchronizers (meta_q of ufd_sync), which no chain may end on.
set sync_first_stages {*meta_q*}

# A chain walks its band in columns of this width, in um, turning at each
# column's end.
set scan_column      2.16

# Buffers of the ports and of the scan_en tree, and loads per tree buffer.
set port_buffer      BUFx4_ASAP7_75t_R
set tree_buffer      BUFx4_ASAP7_75t_R
set scan_en_fanout   24

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Groups of spare cells for a metal-only change stand on a grid over the spine, no
# more than spare_pitch apart in x or y. Every input is tied in its group and every
# output is left open. The flops are the kit's only ones with a reset: RESETN is tied
# low, so that each holds a known state from power-up, and their clock pins are tied,
# so that they are no clock sinks.
set spare_prefix     spare_
set spare_pitch      36.0
set spare_row_width  4.0
set spare_tie_low    TIELOx1_ASAP7_75t_R
set spare_tie_high   TIEHIx1_ASAP7_75t_R
set spare_high_pins  {SETN}
set spare_cells {
  flop       DFFASRHQNx1_ASAP7_75t_R  2
  inverter   INVx2_ASAP7_75t_R        4
  buffer     BUFx2_ASAP7_75t_R        2
  nand       NAND2x1_ASAP7_75t_R      3
  nor        NOR2x1_ASAP7_75t_R       2
  aoi        AOI21x1_ASAP7_75t_R      2
  oai        OAI21x1_ASAP7_75t_R      2
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals on M2 to M7, M1 holding the cell pins and rails; M8 and M9 carry the grid.
set signal_layers    M2-M7
set clock_layers     M4-M7

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
proc read_kit {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $::env(TILE_LIB)
  set_dont_use $::dont_use
}

# A constraint that names nothing only warns while it is read, so any warning of the
# constraints stops the stage. M8 and M9, which the platform leaves without resistance,
# get the extraction rules' figures for the grid analysis.
proc read_constraints {} {
  tee -variable log [list read_sdc $::env(TOP_SDC)]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
  if {[llength $faults]} {
    error "constraints: [llength $faults] warnings, the first: [lindex $faults 0]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc open_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design dunlin_ufd
  read_constraints
}

proc open_stage {stage} {
  read_kit
  read_db $::top_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db  $::top_dir/$stage.odb
  write_def $::top_dir/$stage.def
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dunlin_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    error "found [llength $tiles] dunlin_tile instances, expected 8"
  }
  return $tiles
}

# The tile number is the last number in the instance name (u_tile_5).
proc tile_index {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 7} {
    error "no tile number in [$inst getName]"
  }
  return $index
}

# The spine is the extent of the rows, which stand only there: {left bottom right top}
# in database units.
proc spine_box {} {
  set box {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {![llength $box]} {
      set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
      continue
    }
    lassign $box left bottom right top
    set box [list [expr {min($left, [$row_box xMin])}] [expr {min($bottom, [$row_box yMin])}] \
                  [expr {max($right, [$row_box xMax])}] [expr {max($top, [$row_box yMax])}]]
  }
  return $box
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Every supply pin of every instance is on its net: the tiles' VDD on VDD_DEC, all else
# on VDD and VSS.
proc check_supplies {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set power [expr {[[$inst getMaster] getName] eq "dunlin_tile" ? "VDD_DEC" : "VDD"}]
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net  [$iterm getNet]
      set want [expr {$type eq "POWER" ? $power : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins are off their nets, such as [lrange $open 0 4]"
  }
}

# Every register pin and port is timed: unconstrained endpoints, missing port delays,
# unclocked registers other than the spare flops, and loops all stop the stage. The board resets are bounded by
# set_max_delay without an input delay, and scan_en is left free in the flow's mode, so
# these ports and the pins that only they reach are the only ones that may be listed.
# Each reset must then show its bound on the path to its synchronizer's first stage,
# within one clk period, and an SE pin may stay untimed only where scan_en drives it
# through buffers alone.
set open_ports     {rst_n presetn scan_en}
set open_endpoints {u_sync_rst.meta_q*/D u_sync_preset.meta_q*/D */SE}
set reset_bounds   {rst_n u_sync_rst.meta_q*/D presetn u_sync_preset.meta_q*/D}
set reset_bound_ps 1111
set enable_buffers {BUF*}

# The spare flops' clock pins are tied, so they are the only register pins without a
# clock.
set open_clock_pins [list "${spare_prefix}*/CLK"]

proc check_constraints {stage} {
  tee -variable log [list check_setup -verbose]
  write_text $::reports/$stage.setup.rpt $log
  set faults  {}
  set allowed {}
  set enables {}
  set heading {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      set heading {}
      switch -glob -- $warning {
        "*input ports missing set_input_delay*" { set allowed $::open_ports }
        "*unconstrained endpoints*"             { set allowed $::open_endpoints }
        "*unclocked register/latch pins*" {
          # A register other than a spare flop brings the warning itself in.
          set allowed $::open_clock_pins
          set heading $warning
        }
        default {
          lappend faults $warning
          set allowed {}
        }
      }
      continue
    }
    if {![regexp {^\s+(\S+)\s*$} $line -> item]} continue
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $item]} {
        set known 1
        break
      }
    }
    if {!$known} {
      if {$heading ne ""} {
        lappend faults $heading
        set heading {}
      }
      lappend faults $item
    }
    if {$known && [string match */SE $item]} { lappend enables $item }
  }
  lappend faults {*}[check_reset_bounds] {*}[check_scan_enables $enables]
  if {[llength $faults]} {
    error "check_setup: [llength $faults] faults, such as [lrange $faults 0 4] (see $::reports/$stage.setup.rpt)"
  }
}

# Every path from a reset port is bounded by its set_max_delay, within one clk period,
# and ends at the first stage of that reset's synchronizer.
proc check_reset_bounds {} {
  set faults {}
  foreach {port first_stage} $::reset_bounds {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100]
    if {![llength $paths]} {
      lappend faults "$port has no set_max_delay"
      continue
    }
    foreach path $paths {
      set endpoint [get_full_name [$path pin]]
      if {![$path is_path_delay]} {
        lappend faults "$port reaches $endpoint without a set_max_delay"
        continue
      }
      if {![string match $first_stage $endpoint]} {
        lappend faults "$port is bounded at $endpoint, not at $first_stage"
      }
      set bound [expr {([$path data_required_time] + [$path margin]) * 1e12}]
      if {$bound > $::reset_bound_ps + 0.5} {
        lappend faults "$port is bounded at [format %.0f $bound] ps, more than $::reset_bound_ps ps"
      }
    }
  }
  return $faults
}

# An untimed SE pin is traced back, buffer by buffer, to the net of the scan_en port.
proc check_scan_enables {pins} {
  set block [ord::get_db_block]
  set faults {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend faults "$pin is not in the database"
      continue
    }
    set net   [$iterm getNet]
    set found 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $::scan_enable] >= 0} {
        set found 1
        break
      }
      set drivers [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }]
      if {[llength $drivers] != 1} break
      set driver [[lindex $drivers 0] getInst]
      set master [[$driver getMaster] getName]
      if {![string match $::enable_buffers $master]} break
      set inputs [lmap other [$driver getITerms] { if {![$other isInputSignal]} continue; set other }]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
    if {!$found} {
      lappend faults "$pin is not driven by $::scan_enable through buffers"
    }
  }
  return $faults
}

# Placement is legal: every cell on its site and on no other cell or tile. The
# tiles' positions are not checked here.
proc check_legal {stage} {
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
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Setup and hold at the slow corner, with the constraints' uncertainty and derates, on
# wires estimated from the placement; the top's own cells apart from the tiles.
proc report_stage {stage} {
  estimate_parasitics -placement
  set file $::reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5  -fields {slew cap fanout} -digits 1 >> $file

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [spine_box] left bottom right top
  set spine_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
  set figures [list \
    wns_ps       [format %.1f [sta::worst_slack -max]] \
    tns_ps       [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps  [format %.1f [sta::worst_slack -min]] \
    hold_tns_ps  [format %.1f [sta::total_negative_slack -min]] \
    cells        $cells \
    area_um2     [format %.1f $area] \
    spine_um2    [format %.1f $spine_area] \
    spine_pct    [format %.1f [expr {100.0 * $area / $spine_area}]]]
  set summary [open $::reports/$stage.summary.rpt w]
  foreach {name value} $figures {
    puts $summary [format "%-12s %s" $name $value]
    puts [format "$stage %-12s %s" $name $value]
  }
  close $summary
}

# Spare cells by group, each group's centre, and the distance from every placed cell
# of the top's own logic to the nearest centre. A spare is free while its outputs
# drive nothing. A spare that is not fixed, or whose inputs have left its group's
# tie cells while its outputs stay open, stops the stage.
proc report_spares {stage} {
  set block  [ord::get_db_block]
  set groups {}
  set kinds  {}
  set faults {}
  set free   0
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^$::spare_prefix\(\\d+\)_" $name -> group]} continue
    incr spares
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr kinds [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[[$inst getMaster] getName] in [list $::spare_tie_low $::spare_tie_high]} continue
    set driven 0
    set tied   1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set driven 1 }
      } elseif {![string match "$::spare_prefix*" [$net getName]]} {
        set tied 0
      }
    }
    if {!$driven} {
      incr free
      if {!$tied} { lappend faults "$name has an input off its tie cells" }
    }
  }
  if {!$spares} {
    error "$stage: no spare cells"
  }
  set centres [dict map {group members} $groups {
    list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}] \
         [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
  }]

  set farthest 0
  set far_cell {}
  set cells    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match "$::spare_prefix*" [$inst getName]]} continue
    if {![$inst isPlaced]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre [dict values $centres] {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell [$inst getName]
    }
  }

  set report [open $::reports/$stage.spares.rpt w]
  foreach channel [list stdout $report] {
    puts $channel [format "$stage spares: %d cells in %d groups, %d free, %d top cells within %.1f um of a group centre (farthest %s)" \
      $spares [dict size $groups] $free $cells [ord::dbu_to_microns [expr {round($farthest)}]] $far_cell]
    dict for {master count} $kinds {
      puts $channel [format "  %-26s %4d" $master $count]
    }
  }
  dict for {group centre} $centres {
    puts $report [format "  group %s at %8.2f %8.2f um, %d cells" $group \
      [ord::dbu_to_microns [expr {round([lindex $centre 0])}]] [ord::dbu_to_microns [expr {round([lindex $centre 1])}]] \
      [llength [dict get $groups $group]]]
  }
  close $report
  if {[llength $faults]} {
    error "$stage: [llength $faults] spare faults, such as [lrange $faults 0 4]"
  }
}
