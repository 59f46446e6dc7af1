# ---------------------------------------------------------------------------
# check_partitions.tcl : SLVT share, channels, use and layers of a level
# ---------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DEF CHECK_REPORT LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_partitions: $name is not set"
  }
}
set level  $::env(CHECK_LEVEL)
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {$level ni {tile top}} {
  error "check_partitions: CHECK_LEVEL is $level, not tile or top"
}
if {![file exists $::env(CHECK_DEF)]} {
  error "check_partitions: no layout $::env(CHECK_DEF)"
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Grid layers of each supply net as the plan draws them. Only rails and straps
# count, because the grid leaves small fill patches on M3 beside its via stacks.
set slvt_limit      35.0
set channel_limit   12.0
set use_target      52.0
set use_band        1.0
set signal_top      [dict get {tile M6 top M7} $level]
set supply_plan [dict get {
  tile {VDD {M1 M2 M5 M6} VSS {M1 M2 M5 M6}}
  top  {VDD {M1 M2 M5 M6 M7 M8 M9} VDD_DEC {M7 M8 M9} VSS {M1 M2 M5 M6 M7 M8 M9}}
} $level]
set supply_pin_layer [dict get {tile M6 top M9} $level]

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set results {}
set notes   {}
set failed  0
proc verdict {name pass detail} {
  lappend ::results [format "%-4s %-16s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} { incr ::failed }
}

proc um {value} { expr {double($value) / $::dbu} }

# The first few names of a list, for a report line.
proc first {items} {
  expr {[llength $items] ? " ([join [lrange $items 0 2] {, }])" : ""}
}

proc level {layer} {
  if {$layer eq "NULL"} { error "check_partitions: a shape without a layer" }
  return [$layer getRoutingLevel]
}

proc via_top {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getTopLayer]
}

set highest [level [$tech findLayer $signal_top]]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Cells are every instance but fill, decap, taps and the tiles. The use counts the
# taps too, as the sign-off's placement figures do.
set cells      0
set slvt       0
set flavours   {}
set used_area  0.0
set tiles      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master getName] eq "dunlin_tile"} {
    lappend tiles $inst
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "CORE_WELLTAP"} continue
  incr cells
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  if {$flavour eq "SL"} { incr slvt }
}
if {!$cells} {
  error "check_partitions: no cells in $::env(CHECK_DEF)"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$slvt_pct <= $slvt_limit && ![dict exists $flavours other]}] \
  [format "%d of %d cells SLVT, %.2f%% (limit %.0f%%), flavours %s" $slvt $cells $slvt_pct $slvt_limit $flavours]

# ---------------------------------------------------------------------------
# Tile use
# ---------------------------------------------------------------------------
if {$level eq "tile"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set use_pct   [expr {100.0 * $used_area / $core_area}]
  set stage     [expr {$routed ? "routed" : "placed, not routed"}]
  # A routed tile lands within a point of the target either way; a placed one
  # may stand below it, since the tree and repair still add cells.
  set use_high [expr {$use_target + $use_band}]
  set use_low  [expr {$routed ? $use_target - $use_band : 0.0}]
  verdict use [expr {$use_pct >= $use_low && $use_pct <= $use_high}] \
    [format "%.1f um2 of cells and taps over %.1f um2 of core, %.2f%% (target %.0f%%, %.0f%% to %.0f%%, %s)" \
       $used_area $core_area $use_pct $use_target $use_low $use_high $stage]
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# South tiles stand R0 and north tiles MX, four to a row. Each row's channels run
# from the die edge to the first tile, between neighbours and from the last tile to
# the die edge, and each row has one more to the south or north die edge.
if {$level eq "top"} {
  set rows [dict create R0 {} MX {}]
  foreach inst $tiles {
    set orient [$inst getOrient]
    if {![dict exists $rows $orient]} {
      verdict tile_orient 0 "[$inst getName] stands $orient"
      continue
    }
    dict lappend rows $orient $inst
  }
  set counts [lmap orient {R0 MX} { llength [dict get $rows $orient] }]
  verdict tiles [expr {$counts eq {4 4}}] \
    "[llength $tiles] tiles, [lindex $counts 0] at R0 and [lindex $counts 1] at MX"

  set widths   {}
  set names    {}
  set too_wide {}
  set boxes    {}
  proc channel {name low high} {
    set width [expr {[um $high] - [um $low]}]
    lappend ::widths $width
    lappend ::names [format "%s %.3f" $name $width]
    if {$width > $::channel_limit || $width < 0} { lappend ::too_wide [format "%s %.3f" $name $width] }
  }
  foreach orient {R0 MX} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
               [dict get $rows $orient]]
    if {![llength $row]} continue
    set west [$die xMin]
    set previous "die west edge"
    foreach inst $row {
      set box [$inst getBBox]
      channel "$previous to [$inst getName]" $west [$box xMin]
      lappend boxes [list $west [$box yMin] [$box xMin] [$box yMax]]
      set west [$box xMax]
      set previous [$inst getName]
    }
    channel "$previous to die east edge" $west [$die xMax]
    lappend boxes [list $west [$box yMin] [$die xMax] [$box yMax]]

    set row_box [[lindex $row 0] getBBox]
    if {$orient eq "R0"} {
      channel "$orient row to die south edge" [$die yMin] [$row_box yMin]
      lappend boxes [list [$die xMin] [$die yMin] [$die xMax] [$row_box yMin]]
    } else {
      channel "$orient row to die north edge" [$row_box yMax] [$die yMax]
      lappend boxes [list [$die xMin] [$row_box yMax] [$die xMax] [$die yMax]]
    }
  }
  verdict channels [expr {[llength $widths] == 12 && ![llength $too_wide]}] \
    [format "%d channels, %.3f to %.3f um (limit %.0f um)%s" [llength $widths] \
       [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_limit \
       [expr {[llength $too_wide] ? ", outside it: [join $too_wide {, }]" : ""}]]
  foreach name $names {
    lappend notes "     channel          $name um"
  }

  # A column's south and north tiles stand at one x, and a row's tiles at one y, so
  # every channel is one straight lane.
  set skew {}
  foreach orient {R0 MX} {
    set ys [lsort -unique [lmap inst [dict get $rows $orient] { [$inst getBBox] yMin }]]
    if {[llength $ys] > 1} { lappend skew "$orient row at [llength $ys] heights" }
  }
  set south_xs [lsort -integer [lmap inst [dict get $rows R0] { [$inst getBBox] xMin }]]
  set north_xs [lsort -integer [lmap inst [dict get $rows MX] { [$inst getBBox] xMin }]]
  if {$south_xs ne $north_xs} { lappend skew "columns differ between the rows" }
  verdict lanes [expr {![llength $skew]}] \
    [expr {[llength $skew] ? [join $skew {, }] : "rows and columns aligned"}]

  set south_top    [tcl::mathfunc::max {*}[lmap inst [dict get $rows R0] { [$inst getBBox] yMax }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $rows MX] { [$inst getBBox] yMin }]]
  set spine        [expr {[um $north_bottom] - [um $south_top]}]
  lappend notes [format "     spine            %.3f um between the rows" $spine]

  # Channels hold wires and straps only.
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dunlin_tile"} continue
    set box [$inst getBBox]
    foreach lane $boxes {
      lassign $lane x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  verdict plain_channels [expr {![llength $inside]}] "[llength $inside] cells in the channels[first $inside]"
}

# ---------------------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------------------
# Layers of every segment and via of a net's routed wire.
set decoder [odb::dbWireDecoder]
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  $::decoder begin $wire
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH     - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT    - \
      $odb::dbWireDecoder_VWIRE    { lappend layers [$::decoder getLayer] } \
      $odb::dbWireDecoder_TECH_VIA { lappend layers [[$::decoder getTechVia] getTopLayer] } \
      $odb::dbWireDecoder_VIA      { lappend layers [[$::decoder getVia] getTopLayer] }
  }
  return $layers
}

set segments 0
set above    {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach layer [wire_layers $net] {
    incr segments
    if {[level $layer] > $highest} {
      lappend above "[$net getName] [$layer getName]"
    }
  }
}
set above [lsort -unique $above]

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      if {[level [$box getTechLayer]] > $highest} {
        lappend above "[$bterm getName] pin [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$routed} {
  verdict signal_layers [expr {$segments > 0 && ![llength $above]}] \
    "[llength $above] signal shapes above $signal_top[first $above], $segments wire segments and vias, $pins pins"
} else {
  verdict signal_layers [expr {![llength $above]}] \
    "[llength $above] signal shapes above $signal_top[first $above], $pins pins, $segments wire segments (not routed)"
}

# ---------------------------------------------------------------------------
# Supply layers
# ---------------------------------------------------------------------------
set supply_ok 1
set supply_detail {}
dict for {name plan} $supply_plan {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    set supply_ok 0
    lappend supply_detail "$name missing"
    continue
  }
  set grid_layers {}
  set stray {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [via_top $box] : [$box getTechLayer]}]
      if {[level $layer] > [level [$tech findLayer [lindex $plan end]]]} {
        lappend stray [$layer getName]
      }
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING COREWIRE}} {
        lappend grid_layers [$layer getName]
      }
    }
  }
  foreach layer [wire_layers $net] {
    if {[level $layer] > [level [$tech findLayer [lindex $plan end]]]} {
      lappend stray [$layer getName]
    }
  }
  set grid_layers [lsort -unique $grid_layers]
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$grid_layers ne [lsort $plan] || [llength $stray] || $pin_layers ne [list $supply_pin_layer]} {
    set supply_ok 0
  }
  lappend supply_detail "$name grid [join $grid_layers ,] pins [join $pin_layers ,][expr {[llength $stray] ? " stray [lsort -unique $stray]" : ""}]"
}
set other_supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![dict exists $supply_plan [$net getName]]} {
    lappend other_supplies [$net getName]
  }
}
if {[llength $other_supplies]} {
  set supply_ok 0
  lappend supply_detail "unplanned supplies $other_supplies"
}
verdict supply_layers $supply_ok "[join $supply_detail {; }] (plan [join [lmap {n p} $supply_plan {format "%s %s" $n [join $p ,]}] {; }], pins on $supply_pin_layer)"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
file mkdir [file dirname $::env(CHECK_REPORT)]
set channel [open $::env(CHECK_REPORT) w]
puts $channel "# $level level, $::env(CHECK_DEF)"
foreach line [concat $results $notes] {
  puts $channel $line
}
puts $channel "[expr {[llength $results] - $failed}] passed, $failed failed"
close $channel
puts [join [concat $results $notes] \n]
puts "check_partitions: $level [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
