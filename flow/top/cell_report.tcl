# ---------------------------------------------------------------------------
# cell_report.tcl : the top's own cells by kind and spine region
# ---------------------------------------------------------------------------

source flow/top/setup.tcl
source scripts/cell_kinds.tcl

set database [cell_report_setting CELL_REPORT_DB "$top_dir/13_finish.odb"]
set output   [cell_report_setting CELL_REPORT_OUT "$reports/cell_report.rpt"]
set stage    [file rootname [file tail $database]]

set block [open_cell_database $database]
set dbu   [$block getDbUnitsPerMicron]

# The unit of a synthesized cell: the first part of its path, the eight boundaries as one.
proc cell_unit {inst} {
  set name [string trimleft [$inst getName] \\]
  if {![regexp {^(u_[a-z_]+?)(_\d+)?[./]} $name -> unit]} { return top }
  return [string range $unit 2 end]
}

# ---------------------------------------------------------------------------
# Regions of the die
# ---------------------------------------------------------------------------
# Eight columns, the west and east half of each tile column; a channel is split at
# its middle and each die margin joins its outer column. Across the columns, a cell is
# in the spine (between the tile rows), in a channel (between tile columns, above or
# below the spine) or at the edge (the die margins). The spine is split further into
# the stretches beside the tile pin edges, those between the columns and its two ends.
set columns {}
foreach inst [tile_instances] {
  set box [$inst getBBox]
  dict set columns [expr {[tile_index $inst] % 4}] [list [$box xMin] [$box xMax]]
}
set die [$block getDieArea]
set edges [list [$die xMin]]
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $columns $column] left right
  lappend edges [expr {($left + $right) / 2}]
  if {$column < 3} {
    lassign [dict get $columns [expr {$column + 1}]] next_left
    lappend edges [expr {($right + $next_left) / 2}]
  }
}
lappend edges [$die xMax]
lassign [spine_box] spine_left spine_bottom spine_right spine_top
set tile_boxes [lmap inst [tile_instances] { $inst getBBox }]

proc x_bin {x} {
  for {set bin 0} {$bin < 7} {incr bin} {
    if {$x < [lindex $::edges [expr {$bin + 1}]]} break
  }
  return $bin
}

proc zone {x y} {
  global columns spine_bottom spine_top tile_boxes
  foreach box $tile_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return over_tile }
  }
  set beside ""
  dict for {column span} $columns {
    lassign $span left right
    if {$x >= $left && $x < $right} { set beside $column }
  }
  lassign [dict get $columns 0] first_left
  lassign [dict get $columns 3] last_left last_right
  set in_span [expr {$x >= $first_left && $x < $last_right}]
  if {$y >= $spine_bottom && $y < $spine_top} {
    if {$beside ne ""} { return spine_tile }
    return [expr {$in_span ? "spine_channel" : "spine_end"}]
  }
  if {$in_span && $beside eq ""} { return channel }
  return edge
}
set zones {spine_tile spine_channel spine_end channel edge over_tile}
set zone_titles {
  spine_tile    "spine, beside a tile"
  spine_channel "spine, between columns"
  spine_end     "spine, west and east ends"
  channel       "channel"
  edge          "edge"
  over_tile     "over a tile"
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
set cells  [classify $block]
set kind_totals [kind_counts $database $cells]
set counts [dict create]
set units  {}
foreach {inst kind} $cells {
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin  [x_bin $x]
  dict incr counts bin,$bin,$kind
  dict incr counts zone,[zone $x $y],$kind
  if {$kind in {logic flops gates} && [synthesized [string trimleft [$inst getName] \\]]} {
    set unit [cell_unit $inst]
    if {$unit ni $units} { lappend units $unit }
    dict incr counts unit,$unit
    dict incr counts unit,$unit,$bin
  }
}
set total [expr {[llength $cells] / 2}]

proc count {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}

if {[info exists ::env(CELL_REPORT_COUNTS)] && $::env(CELL_REPORT_COUNTS) ne ""} {
  write_stage_counts $::env(CELL_REPORT_COUNTS) $stage $kind_totals
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
line "cell report of %s (%s)" $stage $database
line "%d cells outside the tiles, fill, decaps and taps; %d of them of no kind" $total [dict get $kind_totals other]
line ""

lassign [stage_table [cell_report_setting CELL_REPORT_STAGES ""] $stage $kind_totals] stage_names stage_counts
kind_section 1 $stage_names $stage_counts

# Columns along x
line "2 Cells by column along x, %s" $stage
line ""
set header [format "%-6s %-17s" column x_um]
foreach kind $kinds { append header [format " %9s" $kind] }
append header [format " %9s" total]
line "%s" $header
for {set bin 0} {$bin < 8} {incr bin} {
  set range [format "%.1f-%.1f" [expr {double([lindex $edges $bin]) / $dbu}] \
               [expr {double([lindex $edges [expr {$bin + 1}]]) / $dbu}]]
  set row [format "%-6d %-17s" $bin $range]
  set sum 0
  foreach kind $kinds {
    append row [format " %9d" [count bin,$bin,$kind]]
    incr sum [count bin,$bin,$kind]
  }
  line "%s %9d" $row $sum
}
line ""

# Zones
line "3 Cells by zone, %s" $stage
line ""
set header [format "%-26s" zone]
foreach kind $kinds { append header [format " %9s" $kind] }
append header [format " %9s" total]
line "%s" $header
foreach where $zones {
  set row [format "%-26s" [dict get $zone_titles $where]]
  set sum 0
  foreach kind $kinds {
    append row [format " %9d" [count zone,$where,$kind]]
    incr sum [count zone,$where,$kind]
  }
  line "%s %9d" $row $sum
}
line ""

# Synthesized cells of each unit along x
line "4 Cells from synthesis by unit and column, %s" $stage
line ""
set header [format "%-14s" unit]
for {set bin 0} {$bin < 8} {incr bin} { append header [format " %7d" $bin] }
append header [format " %8s" total]
line "%s" $header
foreach unit [lsort $units] {
  set row [format "%-14s" $unit]
  for {set bin 0} {$bin < 8} {incr bin} { append row [format " %7d" [count unit,$unit,$bin]] }
  line "%s %8d" $row [count unit,$unit]
}
line ""

other_section 5 $stage

file mkdir [file dirname $output]
write_text $output $text
puts -nonewline $text
