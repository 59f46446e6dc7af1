# ---------------------------------------------------------------------------
# ir_grid.tcl : grid-only static IR drop at the planned loads
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 5_pdn

set block  [ord::get_db_block]
set report $top_dir/ir_grid
file mkdir $report

# ---------------------------------------------------------------------------
# Planned loads
# ---------------------------------------------------------------------------
# Before placement the load is the plan's: each tile as one block of current at its own
# supply pins, and the spine's share spread evenly over the taps in the spine rows, the
# only cells placed yet. Every other cell takes no current.
set supply      0.7
set tile_power  0.015
set spine_power 0.010

set tiles {}
set taps  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dunlin_tile"} {
    lappend tiles $inst
  } elseif {[string match TAPCELL* $master]} {
    lappend taps $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}
foreach inst $tiles {
  set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
}
set tap_power [expr {$spine_power / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
puts [format "ir_grid: %d tiles at %.1f mW, %d taps at %.3f uW" \
        [llength $tiles] [expr {$tile_power * 1e3}] [llength $taps] [expr {$tap_power * 1e6}]]

# ---------------------------------------------------------------------------
# Bump feeds
# ---------------------------------------------------------------------------
# The feed points under each bump pad, from the bump map.
set feeds [open $top_dir/bump_feeds.csv]
gets $feeds
set sources {}
while {[gets $feeds line] >= 0} {
  lassign [split $line ,] net layer x y bump
  dict lappend sources $net [list $x $y]
}
close $feeds

# ---------------------------------------------------------------------------
# Analysis per rail
# ---------------------------------------------------------------------------
# The drop of VSS is its rise over 0 V, as a share of the 0.7 V supply like the others.
set summary [open $report/summary.csv w]
puts $summary "net,feed_points,power_mw,worst_mv,average_mv,worst_pct"
foreach net {VDD VDD_DEC VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set points [dict get $sources $net]
  set vsrc [open $report/$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, 1.0, %.3f" {*}$point $volts]
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -variable log [list analyze_power_grid -net $net -vsrc $report/$net.vsrc \
                       -voltage_file $report/$net.voltage.csv -error_file $report/$net.errors.txt]
  if {![regexp {Total power\s*:\s*(\S+)} $log -> power] ||
      ![regexp {Worstcase IR drop\s*:\s*(\S+)} $log -> worst] ||
      ![regexp {Average IR drop\s*:\s*(\S+)} $log -> average]} {
    error "ir_grid: no IR report for $net"
  }
  set line [format "%s,%d,%.2f,%.2f,%.2f,%.2f" $net [llength $points] [expr {$power * 1e3}] \
              [expr {$worst * 1e3}] [expr {$average * 1e3}] [expr {100.0 * $worst / $supply}]]
  puts $summary $line
  puts "ir_grid: $line"
}
close $summary
