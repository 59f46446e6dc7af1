# ---------------------------------------------------------------------------
# global_place.tcl : first, timing-driven global placement of the tile
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_stage $tile_dir/4_scan_swap.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# The groups stand on a grid of equal cells over the core, each at a cell's
# centre, fixed before global placement so that the logic is placed around
# them. Inputs are tied, outputs left open. The gates, ties and tie nets are
# dont_touch; the flops are not, since a dont_touch flop stops the tree
# builder. Scan takes SDF cells only, so the spare flops join no chain.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spare_columns [expr {int(ceil(double([$core dx]) / $dbu / $spare_pitch))}]
set spare_lines   [expr {int(ceil(double([$core dy]) / $dbu / $spare_pitch))}]

# Spans already taken in each row, by the taps.
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row y
    set box_row [$row getBBox]
    if {[$box yMin] < [$box_row yMax] && [$box yMax] > [$box_row yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# First free x at or after x in a row for a cell of this width, or -1.
proc free_x {row x width} {
  set site  [[$row getSite] getWidth]
  set start [lindex [$row getOrigin] 0]
  set end   [[$row getBBox] xMax]
  set x [expr {$start + int(ceil(double($x - $start) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taken [$row getName]]} {
      foreach span [dict get $::taken [$row getName]] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$start + int(ceil(double($high - $start) / $site)) * $site}]
          set moved 1
        }
      }
    }
  }
  return [expr {$x + $width <= $end ? $x : -1}]
}

# A tie cell of the group at this level for each spare_tie_fanout loads.
proc tie_net {group level index} {
  set name "spare_${group}_${level}_$index"
  set net [$::block findNet $name]
  if {$net ne "NULL"} { return $net }
  set master [expr {$level eq "high" ? $::spare_tie_high : $::spare_tie_low}]
  set tie [odb::dbInst_create $::block [$::db findMaster $master] "spare_${group}_tie${level}_$index"]
  set net [odb::dbNet_create $::block $name]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  lappend ::group_cells $tie
  return $net
}

set spare_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set line 0} {$line < $spare_lines} {incr line} {
    set group "${column}_$line"
    set group_cells {}
    set loads {high {} low {}}
    foreach {kind master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "global_place: no spare cell $master_name" }
      set high {}
      if {[dict exists $spare_high_pins $master_name]} { set high [dict get $spare_high_pins $master_name] }
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$i"]
        lappend group_cells $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          dict lappend loads [expr {[[$iterm getMTerm] getName] in $high ? "high" : "low"}] $iterm
        }
      }
    }
    foreach level {high low} {
      set index 0
      foreach iterm [dict get $loads $level] {
        $iterm connect [tie_net $group $level [expr {$index / $spare_tie_fanout}]]
        incr index
      }
    }

    # Cells side by side eastward from the group's point, in the nearest
    # rows with room within a quarter pitch of it.
    set target_x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $spare_columns)}]
    set target_y [expr {[$core yMin] + int(($line + 0.5) * [$core dy] / $spare_lines)}]
    set order [lsort -integer -index 1 [lmap entry $rows { list [lindex $entry 0] [expr {abs([lindex $entry 1] - $target_y)}] }]]
    set tried 0
    set row [lindex $order $tried 0]
    set cursor $target_x
    foreach inst $group_cells {
      set width [[$inst getMaster] getWidth]
      while {[set x [free_x $row $cursor $width]] < 0 || $x - $target_x > $spare_pitch * $dbu / 4} {
        incr tried
        if {$tried >= [llength $order]} { error "global_place: no room for spare group $group" }
        set row [lindex $order $tried 0]
        set cursor $target_x
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
      set cursor [expr {$x + $width}]
      if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
      incr spare_count
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "global_place: $spare_count spare cells in [expr {$spare_columns * $spare_lines}] groups, $spare_columns x $spare_lines"

# Target density just over the placed use, so that the cells spread evenly
# over the whole core with room between them for the growth nets.
set placed_use [expr {[cell_area] / [core_area]}]
set density    [expr {min(0.9, $placed_use + $place_density_margin)}]
puts [format "global_place: placed use %.1f%%, target density %.2f" [expr {100 * $placed_use}] $density]

global_placement -timing_driven -density $density

report_stage 5_global_place
save_stage 5_global_place
