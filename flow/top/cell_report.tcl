# ---------------------------------------------------------------------------
# cell_report.tcl : the top's own cells by kind and spine region
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

set database [expr {[info exists ::env(CELL_REPORT_DB)] && $::env(CELL_REPORT_DB) ne "" \
                      ? $::env(CELL_REPORT_DB) : "$top_dir/13_finish.odb"}]
set output   [expr {[info exists ::env(CELL_REPORT_OUT)] && $::env(CELL_REPORT_OUT) ne "" \
                      ? $::env(CELL_REPORT_OUT) : "$reports/cell_report.rpt"}]
set stage    [file rootname [file tail $database]]

if {![file readable $database]} {
  error "cell_report: cannot read $database"
}
if {[catch {read_db $database} message]} {
  error "cell_report: $database does not open: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Kinds by instance name
# ---------------------------------------------------------------------------
# Tiles, taps, fill and decaps are not counted. Every other cell takes the first kind
# whose rule matches, in the order below. The names are those that the steps give the
# cells they add: the trunk, balance and tree buffers of cts.tcl and the tree builder,
# repair_timing -hold, the scan_en tree of scan_stitch.tcl, buffer_ports, and the
# buffers of repair_design and repair_timing (also those of timing-driven global
# placement). Tie cells go by their cell type, whichever step made them. A cell of
# synthesis keeps the unit path of its name (u_xbar.) or synthesis's own number (_12_).
set kinds {synthesis repair hold clock scan tie port other}
set kind_titles {
  synthesis "from synthesis"
  repair    "timing repair"
  hold      "hold buffers"
  clock     "clock tree"
  scan      "scan"
  tie       "tie cells"
  port      "port buffers"
  other     "other"
}

proc physical {master} {
  expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc cell_kind {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} { return tie }
  if {[regexp {^(clk_(trunk|half|tap)_\d+_|clkbuf_|clkload|delaybuf)} $name]} { return clock }
  if {[regexp {_delay_\d+$} $name] || [string match ICG* $cell]}               { return clock }
  if {[regexp {^hold\d+$} $name]}                                               { return hold }
  if {[regexp {^(scan_en_buffer_|lockup)} $name]}                               { return scan }
  if {[regexp {^(input|output)\d+$} $name]}                                     { return port }
  if {[regexp {^(rebuffer|load_slew|max_length|max_cap|fanout|split|wire|clone|gate_clone)\d+$} $name]} {
    return repair
  }
  if {[regexp {^\\?u_[a-z_]+\d*[./]} $name] || [regexp {^_\d+_$} $name]} { return synthesis }
  return other
}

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
set counts [dict create]
set units  {}
set total  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} continue
  set kind [cell_kind $inst]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin  [x_bin $x]
  set where [zone $x $y]
  dict incr counts kind,$kind
  dict incr counts bin,$bin,$kind
  dict incr counts zone,$where,$kind
  if {$kind eq "synthesis"} {
    set unit [cell_unit $inst]
    if {$unit ni $units} { lappend units $unit }
    dict incr counts unit,$unit
    dict incr counts unit,$unit,$bin
  }
  incr total
}
set classified [expr {$total - ([dict exists $counts kind,other] ? [dict get $counts kind,other] : 0)}]
if {$classified == 0} {
  error "cell_report: no cell of $database matches a kind"
}

proc count {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}

# The kinds of this database, for a later report that tabulates the stages.
if {[info exists ::env(CELL_REPORT_COUNTS)] && $::env(CELL_REPORT_COUNTS) ne ""} {
  set channel [open $::env(CELL_REPORT_COUNTS) w]
  foreach kind $kinds {
    puts $channel "$stage $kind [count kind,$kind]"
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set text ""
proc line {args} {
  append ::text [format {*}$args] \n
}

line "cell report of %s (%s)" $stage $database
line "%d cells outside the tiles, fill, decaps and taps; %d of them classified" $total $classified
line ""

# Kinds, with the stages beside this one where their counts are given
set stage_names {}
set stage_counts [dict create]
if {[info exists ::env(CELL_REPORT_STAGES)]} {
  foreach file $::env(CELL_REPORT_STAGES) {
    if {![file readable $file]} {
      error "cell_report: cannot read the stage counts $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach entry $lines {
      if {![regexp {^(\S+) (\S+) (\d+)$} $entry -> name kind value] || $kind ni $kinds} {
        error "cell_report: $file has a line it cannot read: '$entry'"
      }
      if {$name ni $stage_names} { lappend stage_names $name }
      dict set stage_counts $name,$kind $value
    }
  }
}
if {$stage ni $stage_names} { lappend stage_names $stage }
foreach kind $kinds {
  dict set stage_counts $stage,$kind [count kind,$kind]
}

line "1 Cells by kind and stage"
line ""
set header [format "%-16s" kind]
foreach name $stage_names { append header [format " %16s" $name] }
line "%s" $header
foreach kind [concat $kinds total] {
  set row [format "%-16s" [expr {$kind eq "total" ? "total" : [dict get $kind_titles $kind]}]]
  foreach name $stage_names {
    if {$kind eq "total"} {
      set value 0
      foreach each $kinds {
        if {[dict exists $stage_counts $name,$each]} { incr value [dict get $stage_counts $name,$each] }
      }
    } else {
      set value [expr {[dict exists $stage_counts $name,$kind] ? [dict get $stage_counts $name,$kind] : "-"}]
    }
    append row [format " %16s" $value]
  }
  line "%s" $row
}
line ""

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

file mkdir [file dirname $output]
write_text $output $text
puts -nonewline $text
