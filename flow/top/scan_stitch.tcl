# ---------------------------------------------------------------------------
# scan_stitch.tcl : the top's chains by location, scan_en buffer tree
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 7_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# The RTL leaves the top's scan inputs unread, so synthesis may have left them
# without a net.
proc port_net {name} {
  set bterm [port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
# Each scan flop goes to the chains of the one clock that reaches it. Spare flops stay
# out of the chains and off the scan_en tree.
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[string match "$spare_prefix*" [$inst getName]]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin    [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || ![dict exists $flops $clocks]} {
    error "scan_stitch: [$inst getName] is clocked by {$clocks}, not by clk or pclk alone"
  }
  dict lappend flops $clocks [list $inst {*}[centre [$inst getBBox]]]
}
if {[llength [dict get $flops clk]] < 2 * [llength $clk_chains] || [llength [dict get $flops pclk]] < 2} {
  error "scan_stitch: [llength [dict get $flops clk]] clk and [llength [dict get $flops pclk]] pclk scan flops"
}

# ---------------------------------------------------------------------------
# Chains by location
# ---------------------------------------------------------------------------
# Every chain enters at the west edge and leaves at the east edge, so it walks its
# flops from west to east in columns, up one column and down the next.
set column_width [expr {int($scan_column * $dbu)}]
set core_left    [[$block getCoreArea] xMin]

proc columns {members upward} {
  set columns {}
  foreach member $members {
    dict lappend columns [expr {([lindex $member 1] - $::core_left) / $::column_width}] $member
  }
  set order {}
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}[lmap member $column { lindex $member 0 }]
    set upward [expr {!$upward}]
  }
  return $order
}

# No chain ends on the first stage of a synchronizer: the nearest flop before it that
# is not one takes the last place.
proc last_not_first_stage {order chain} {
  if {![is_first_stage [lindex $order end]]} { return $order }
  for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [lindex $order $i]]} break
  }
  if {$i < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set last  [lindex $order end]
  set order [lreplace $order end end [lindex $order $i]]
  return [lreplace $order $i $i $last]
}

proc pin_y {name} {
  lindex [centre [[port $name] getBBox]] 1
}

# The clk flops are cut into bands of equal count from south to north. The chain whose
# pins lie furthest south takes the south band, and so on.
set by_height {}
foreach chain $clk_chains {
  set height [expr {([pin_y "$scan_input\[$chain\]"] + [pin_y "$scan_output\[$chain\]"]) / 2}]
  lappend by_height [list $chain $height]
}
set by_height [lmap entry [lsort -integer -index 1 $by_height] { lindex $entry 0 }]

set clk_flops [lsort -integer -index 2 [dict get $flops clk]]
set count     [llength $clk_flops]
set bands     [llength $clk_chains]
set chains    {}
for {set band 0} {$band < $bands} {incr band} {
  set chain   [lindex $by_height $band]
  set members [lrange $clk_flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
  set middle  [lindex [lindex $members [expr {[llength $members] / 2}]] 2]
  set upward  [expr {[pin_y "$scan_input\[$chain\]"] < $middle}]
  dict set chains $chain [last_not_first_stage [columns $members $upward] $chain]
}

set members [dict get $flops pclk]
set middle  [lindex [lindex [lsort -integer -index 2 $members] [expr {[llength $members] / 2}]] 2]
set upward  [expr {[pin_y "$scan_input\[$pclk_chain\]"] < $middle}]
dict set chains $pclk_chain [last_not_first_stage [columns $members $upward] $pclk_chain]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The chains invert (SDFH gives QN), which the shift test expects. The RTL ties each
# of the top's scan outputs low; its tie cell goes and the port takes the chain's last
# output.
set report [open $reports/8_scan_stitch.rpt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order    [dict get $chains $chain]
  set input    "$scan_input\[$chain\]"
  set output   "$scan_output\[$chain\]"
  set previous [port_net $input]
  set at       [centre [[port $input] getBBox]]
  set entry    {}
  set wire     0
  set longest  0
  foreach inst $order {
    set here [centre [$inst getBBox]]
    set hop  [expr {abs([lindex $here 0] - [lindex $at 0]) + abs([lindex $here 1] - [lindex $at 1])}]
    if {$entry eq ""} {
      set entry $hop
    } else {
      set wire    [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set at $here
    [$inst findITerm SI] connect $previous
    set last_output [$inst findITerm QN]
    set previous [$last_output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $last_output connect $previous
    }
  }

  set bterm [port $output]
  set tied  [$bterm getNet]
  if {$tied eq "NULL"} {
    error "scan_stitch: $output has no net"
  }
  foreach iterm [$tied getITerms] {
    set cell [$iterm getInst]
    if {![string match TIE* [[$cell getMaster] getName]]} {
      error "scan_stitch: $output is driven by [$cell getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $cell
  }
  $bterm connect $previous
  odb::dbNet_destroy $tied
  set exit [centre [$bterm getBBox]]
  set exit [expr {abs([lindex $exit 0] - [lindex $at 0]) + abs([lindex $exit 1] - [lindex $at 1])}]

  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts $report [format "chain %d  %-4s  %5d flops  %7.1f um  longest hop %5.1f um  from %s %5.1f um  to %s %5.1f um  first %s  last %s" \
    $chain $clock [llength $order] [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] \
    $input [expr {double($entry) / $dbu}] $output [expr {double($exit) / $dbu}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
# The SE pins are grouped by location into near-square groups, with a buffer at each
# group's centre, level by level until one buffer beside the port drives the rest.
# The port's other loads (the tiles, the clock gates and the clamp enables) stay on
# it for repair to buffer.
proc new_buffer {name x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::tree_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc load_groups {loads} {
  set placed [lmap iterm $loads { list $iterm {*}[centre [[$iterm getInst] getBBox]] }]
  set xs [lmap member $placed { lindex $member 1 }]
  set ys [lmap member $placed { lindex $member 2 }]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set groups  [expr {int(ceil([llength $placed] / double($::scan_en_fanout)))}]
  set columns [expr {max(1, min($groups, int(round(sqrt($groups * double($width) / $height)))))}]
  set placed  [lsort -integer -index 1 $placed]
  set size    [expr {int(ceil([llength $placed] / double($columns)))}]
  set found {}
  for {set start 0} {$start < [llength $placed]} {incr start $size} {
    set column [lsort -integer -index 2 [lrange $placed $start [expr {$start + $size - 1}]]]
    for {set at 0} {$at < [llength $column]} {incr at $::scan_en_fanout} {
      lappend found [lrange $column $at [expr {$at + $::scan_en_fanout - 1}]]
    }
  }
  return $found
}

lassign [spine_box] spine_left spine_bottom spine_right spine_top
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [centre [[port $scan_enable] getBBox]] pin_x pin_y
set root_x [expr {min(max($pin_x, $spine_left), $spine_right - $row_height_dbu)}]
set root_y [expr {min(max($pin_y, $spine_bottom), $spine_top - $row_height_dbu)}]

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

set enable    [port_net $scan_enable]
set gate_pins [inferred_gate_pins]
set loads     $gate_pins
dict for {clock members} $flops {
  foreach member $members {
    lappend loads [[lindex $member 0] findITerm SE]
  }
}
set level 0
set made  0
while {1} {
  set last_level [expr {[llength $loads] <= $scan_en_fanout}]
  set groups [expr {$last_level ? [list [lmap iterm $loads { list $iterm 0 0 }]] : [load_groups $loads]}]
  set next  {}
  set index 0
  foreach group $groups {
    if {$last_level} {
      set x $root_x
      set y $root_y
    } else {
      set x [expr {int([tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group])}]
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

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer beside it, scan_en ahead of its tree's root.
# The buffer also holds the chains' first flops, which stand beside their west pins,
# clear of the hold check of a port without delay.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set channel [open $reports/8_scan_stitch.rpt]
puts [read $channel]
close $channel

global_connect
check_supplies 8_scan_stitch
check_constraints 8_scan_stitch

report_stage 8_scan_stitch
save_stage 8_scan_stitch
