# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed tile and flow settings against the targets
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl

foreach name {TILE_STAGE LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
}
set stage  $::env(TILE_STAGE)
set report [file join [file dirname $stage] reports check_floorplan.rpt]
if {[info exists ::env(CHECK_REPORT)]} {
  set report $::env(CHECK_REPORT)
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $stage.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set results {}
set failed  0
proc verdict {name pass detail} {
  lappend ::results [format "%-4s %-16s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} { incr ::failed }
}

proc um {value} { expr {double($value) / $::dbu} }

proc level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "check_floorplan: no layer $layer_name" }
  return [$layer getRoutingLevel]
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
# Targets of the specification: 52% routed use, M1 to M6, 4 chains a tile,
# pins on the spine edge; layout growth as measured at RTL freeze.
verdict routed_use [expr {$routed_util == 0.52}] "flow aims at [expr {100 * $routed_util}]% routed use, target 52%"
verdict growth [expr {$layout_growth == 1.18 && $tree_growth == 1.02}] \
  "outline grows the synthesized area by $layout_growth, of which $tree_growth after placement"

set highest [level M6]
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[level $low] < [level M1] || [level $high] > $highest} { set layers_ok 0 }
}
verdict layers [expr {$layers_ok && $top_layer eq "M6"}] \
  "signal $signal_layers, clock $clock_layers, top $top_layer, allowed M1 to M6"
verdict pin_setting [expr {$pin_edge eq "north" && $pin_layer in {M4 M5 M6}}] \
  "pins on the $pin_edge edge on $pin_layer"
verdict chain_setting [expr {$scan_chains == 4}] "$scan_chains chains"

# ---------------------------------------------------------------------------
# Outline and use
# ---------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_height / $core_width}]
verdict outline [expr {$aspect >= 0.95 && $aspect <= 1.05}] \
  [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]

# Placed use before the clock tree, repair and hold buffers: the routed goal
# over the tree's growth, within 4 points.
set area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
}
set use  [expr {100.0 * $area / ($core_width * $core_height)}]
set goal [expr {100.0 * $routed_util / $tree_growth}]
verdict use [expr {abs($use - $goal) <= 4.0}] \
  [format "placed use %.1f%%, goal %.1f%% (routed %.1f%% after the tree's growth)" $use $goal [expr {$use * $tree_growth}]]
verdict taps [expr {$taps > 0}] "$taps taps"

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
set margins [list [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]] \
                  [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]]]
set wanted  [list $margin_south $margin_north $margin_west $margin_east]
set margins_ok 1
foreach have $margins want $wanted {
  if {abs($have - $want) > 0.001} { set margins_ok 0 }
}
verdict margins $margins_ok "core margins south, north, west, east $margins um, settings $wanted"

set outside {}
set unplaced {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName]; continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} { lappend macros "[$inst getName] [$inst getOrient]" }
}
verdict placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced cells [lrange $unplaced 0 2]"
verdict core_keepout [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 2]"
verdict macros [expr {![llength $macros]}] "[llength $macros] macros [lrange $macros 0 2]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set signal_pins {}
set supply_pins {}
set off_edge {}
set off_layer {}
set in_corner {}
set keepout [expr {round($pin_keepout * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_pins "$name [[$box getTechLayer] getName]" }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { lappend off_edge "$name (no pin)"; continue }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] != [$die yMax]} { lappend off_edge $name }
      if {$layer ne $pin_layer} { lappend off_layer "$name $layer" }
      if {[$box xMin] < [$die xMin] + $keepout || [$box xMax] > [$die xMax] - $keepout} { lappend in_corner $name }
      dict set signal_pins $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
verdict pin_edge [expr {![llength $off_edge]}] \
  "[dict size $signal_pins] signal pins, [llength $off_edge] off the north edge [lrange $off_edge 0 2]"
verdict pin_layer [expr {![llength $off_layer]}] "[llength $off_layer] pins off $pin_layer [lrange $off_layer 0 2]"
verdict pin_keepout [expr {![llength $in_corner]}] "[llength $in_corner] pins within $pin_keepout um of a corner [lrange $in_corner 0 2]"

# clk at the middle, then the groups in order along the edge, west to east.
set pitch  [[$tech findLayer $pin_layer] getPitch]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [expr {[dict exists $signal_pins $pins_middle] ? [dict get $signal_pins $pins_middle] : -1}]
verdict clk_middle [expr {abs($clock_x - $middle) <= $pitch}] \
  [format "%s at %.3f um, middle %.3f um" $pins_middle [um $clock_x] [um $middle]]

set spans {}
foreach group [concat $pins_west [list $pins_middle] $pins_east] {
  set xs {}
  dict for {name x} $signal_pins {
    foreach pattern $group {
      if {[string match $pattern $name]} { lappend xs $x; break }
    }
  }
  if {![llength $xs]} { lappend spans [list $group none]; continue }
  lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set order_ok 1
set west_end -1
foreach span $spans {
  if {[lindex $span 1] eq "none" || [lindex $span 1] <= $west_end} { set order_ok 0 }
  set west_end [lindex $span end]
}
verdict pin_order $order_ok "[llength $spans] groups, each east of the one before: [lmap span $spans { lindex $span 0 0 }]"

# ---------------------------------------------------------------------------
# Layers and grid
# ---------------------------------------------------------------------------
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via   [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach pin $supply_pins {
  if {[level [lindex $pin 1]] > $highest} { lappend above $pin }
}
verdict top_layer [expr {![llength $above]}] "[llength $above] shapes above M6 [lrange $above 0 2]"

set grid_pins {}
foreach pin $supply_pins {
  if {[lindex $pin 1] eq $top_layer} { lappend grid_pins [lindex $pin 0] }
}
set grid_pins [lsort -unique $grid_pins]
verdict supply_pins [expr {$grid_pins eq [lsort [list $power_net $ground_net]]}] \
  "supply pins on $top_layer: $grid_pins"

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# Groups by name, spare_COLUMN_LINE_KIND_INDEX, on the grid that the core
# gives. Each holds the mix, fixed, every input on one of its own tie nets
# and every output but the ties' open.
set columns [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set lines   [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set groups  {}
set spare_faults {}
set spare_tied {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
  dict lappend groups $group $inst
  set tie [string match tie* $kind]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    lappend spare_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {!$tie && $net ne "NULL"} { lappend spare_faults "$pin drives [$net getName]" }
      if {$tie && ($net eq "NULL" || ![string match spare_${group}_* [$net getName]])} {
        lappend spare_faults "$pin drives no tie net of its group"
      }
    } elseif {$net eq "NULL" || ![string match spare_${group}_* [$net getName]]} {
      lappend spare_faults "$pin is not on a tie net of its group"
      set tied 0
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]] && $tied} { dict set spare_tied [$inst getName] 1 }
}
set mix {}
foreach {kind master count} $spare_mix { dict set mix $kind $count }
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    if {![dict exists $groups ${column}_$line]} { continue }
    set have {}
    foreach inst [dict get $groups ${column}_$line] {
      regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
      if {![string match tie* $kind]} { dict incr have $kind }
    }
    if {[lsort -stride 2 $have] ne [lsort -stride 2 $mix]} {
      lappend spare_faults "group ${column}_$line holds $have"
    }
  }
}
set cells [llength [concat {*}[dict values $groups]]]
verdict spares [expr {[dict size $groups] == $columns * $lines && ![llength $spare_faults]}] \
  "[dict size $groups] groups of $columns x $lines, $cells cells, [llength $spare_faults] faults [lrange $spare_faults 0 2]"

# Distance from each placed cell to the nearest group's outline.
set boxes [lmap {group insts} $groups {
  set box [list 1e12 1e12 -1e12 -1e12]
  foreach inst $insts {
    set bbox [$inst getBBox]
    set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                  [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
  }
  set box
}]
set farthest 0.0
set far_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  set nearest 1e12
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}
verdict spare_reach [expr {[llength $boxes] && [um $farthest] <= $spare_reach}] \
  [format "farthest cell %.1f um from a spare group (%s), limit %s um" [um $farthest] $far_cell $spare_reach]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $spare_tied [$inst getName]]} continue
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict swapped [expr {![llength $plain_flops] && [dict size $scan_flops]}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 2]"

# Nets reached from one net through buffers.
proc through_buffers {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} continue
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
      }
    }
  }
  return $found
}

proc has_port {nets name} {
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
  }
  return 0
}

proc is_first_stage {name} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input  [$block findBTerm [format {%s[%d]} $scan_input $chain]]
  set target [format {%s[%d]} $scan_output $chain]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "chain $chain: no $scan_input port net"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  while {1} {
    set nets [through_buffers $net]
    if {[has_port $nets $target]} break
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain: [llength $next] scan inputs after $length flops"
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain: $name is no scan flop or is in a chain already"
      break
    }
    dict set scan_flops $name 1
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      lappend chain_faults "chain $chain: $name drives nothing"
      break
    }
    set net [$output getNet]
    set last $name
    incr length
  }
  if {$last ne "" && [is_first_stage $last]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage $last"
  }
  lappend lengths $length
}
set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
verdict chains [expr {![llength $chain_faults] && !$left_out}] \
  "lengths $lengths, [llength $chain_faults] faults [lrange $chain_faults 0 1], $left_out flops in no chain"
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict chain_balance [expr {$spread <= 1}] "longest and shortest differ by $spread"
}

# Every SE pin, of the scan flops and of the clock gates, hangs on scan_en
# through buffers alone.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { dict set gates [$inst getName] 1 }
}
set enable_port [$block findBTerm $scan_enable]
set reached {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  foreach net [through_buffers [$enable_port getNet]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} { dict set reached [[$iterm getInst] getName] 1 }
    }
  }
}
set flops_reached 0
set gates_reached 0
dict for {name seen} $reached {
  if {[dict exists $scan_flops $name]} { incr flops_reached }
  if {[dict exists $gates $name]} { incr gates_reached }
}
verdict scan_enable [expr {$flops_reached == [dict size $scan_flops] && $gates_reached == [dict size $gates] \
                           && [dict size $reached] == $flops_reached + $gates_reached}] \
  "$flops_reached of [dict size $scan_flops] scan flops and $gates_reached of [dict size $gates] clock gates on the $scan_enable tree, [dict size $reached] SE pins in all"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set channel [open $report w]
foreach line $results {
  puts $channel $line
}
puts $channel "[expr {[llength $results] - $failed}] passed, $failed failed"
close $channel
puts [join $results \n]
puts "check_floorplan: [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
