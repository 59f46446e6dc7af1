# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location, scan_en buffer tree
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_stage $tile_dir/5_global_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: no port net $name"
  }
  return [$bterm getNet]
}

# ---------------------------------------------------------------------------
# Chains by location
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
if {[llength $flops] < 2 * $scan_chains} {
  error "scan_stitch: [llength $flops] scan flops for $scan_chains chains"
}

# The core is cut into vertical strips of equal flop count, one a chain, west
# to east. A chain enters its strip at the north edge, runs down the strip's
# west half and back up its east half in bands of four rows, turning at the
# end of each band, and so leaves at the north edge too, near the pins.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {members downward} {
  set bands {}
  foreach member $members {
    dict lappend bands [expr {[lindex $member 2] / $::band}] $member
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} { set keys [lreverse $keys] }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} { set row [lreverse $row] }
    lappend order {*}[lmap member $row { lindex $member 0 }]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                    [serpentine [lrange $strip $half end] 0]]

  # No chain ends on the first stage of a synchronizer: the nearest flop
  # before it that is not one takes the last place.
  if {[is_first_stage [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_first_stage [lindex $order $i]]} break
    }
    if {$i < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set last  [lindex $order end]
    set order [lreplace $order end end [lindex $order $i]]
    set order [lreplace $order $i $i $last]
  }
  lappend chains $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The chains invert (SDFH gives QN), which the shift test expects. The RTL
# ties each scan_out low; its tie cell goes and the port takes the chain's
# last output.
set report [open $reports/6_scan_stitch.rpt w]
set chain 0
foreach order $chains {
  set previous [port_net [format {%s[%d]} $scan_input $chain]]
  set length 0
  set wire 0
  set longest 0
  set at {}
  foreach inst $order {
    set here [centre $inst]
    if {[llength $at]} {
      set hop [expr {abs([lindex $here 0] - [lindex $at 0]) + abs([lindex $here 1] - [lindex $at 1])}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set at $here
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
    incr length
  }

  set port [$block findBTerm [format {%s[%d]} $scan_output $chain]]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set cell [$iterm getInst]
    if {![string match TIE* [[$cell getMaster] getName]]} {
      error "scan_stitch: [$port getName] is driven by [$cell getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $cell
  }
  $port connect $previous
  odb::dbNet_destroy $tied

  set first [lindex $order 0]
  set last  [lindex $order end]
  puts $report [format "chain %d  %5d flops  %7.1f um  longest hop %5.1f um  first %s  last %s" \
    $chain $length [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] [$first getName] [$last getName]]
  incr chain
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer beside it. scan_en is under case
# analysis, which buffer_ports passes over; its tree below ends in one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
# The SE pins are grouped by location, columns first, with a buffer at each
# group's centre, level by level until one buffer beside the port drives the
# rest.
proc new_buffer {name x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::tree_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc load_groups {loads} {
  set placed [lmap iterm $loads { list $iterm {*}[centre [$iterm getInst]] }]
  set groups  [expr {int(ceil([llength $placed] / double($::scan_en_fanout)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set placed  [lsort -integer -index 1 $placed]
  set height  [expr {int(ceil([llength $placed] / double($columns)))}]
  set found {}
  for {set start 0} {$start < [llength $placed]} {incr start $height} {
    set column [lsort -integer -index 2 [lrange $placed $start [expr {$start + $height - 1}]]]
    for {set at 0} {$at < [llength $column]} {incr at $::scan_en_fanout} {
      lappend found [lrange $column $at [expr {$at + $::scan_en_fanout - 1}]]
    }
  }
  return $found
}

# Clock gates that synthesis inferred have their test enable tied low; they
# join the scan_en tree, so that shift clocks every flop.
proc inferred_gate_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend pins $pin
      continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq ""} continue
    $pin disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    lappend pins $pin
  }
  return $pins
}

set enable     [port_net $scan_enable]
set gate_pins  [inferred_gate_pins]
set loads      [concat [lmap flop $flops { [lindex $flop 0] findITerm SE }] $gate_pins]
set level  0
set made   0
while {1} {
  set last_level [expr {[llength $loads] <= $scan_en_fanout}]
  set groups [expr {$last_level ? [list [lmap iterm $loads { list $iterm 0 0 }]] : [load_groups $loads]}]
  set next {}
  set index 0
  foreach group $groups {
    if {$last_level} {
      set pin [[$block findBTerm $scan_enable] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {[[$block getCoreArea] yMax] - $band}]
    } else {
      set x [expr {int([::tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group])}]
      set y [expr {int([::tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group])}]
    }
    set buffer [new_buffer "scan_en_buffer_${level}_$index" $x $y]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    foreach member $group {
      set iterm [lindex $member 0]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable
    lappend next [$buffer findITerm A]
    incr index
    incr made
  }
  if {$last_level} break
  set loads $next
  incr level
}
puts $report "scan_en tree: $made buffers in [expr {$level + 1}] levels, $scan_en_fanout loads a buffer at most, [llength $gate_pins] clock gates"
close $report

global_connect
check_supplies 6_scan_stitch nets
check_constraints 6_scan_stitch

report_stage 6_scan_stitch
save_stage 6_scan_stitch
