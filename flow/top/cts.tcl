# ---------------------------------------------------------------------------
# cts.tcl : clock trunk, spine tree and timing repair
# ---------------------------------------------------------------------------

source flow/top/setup.tcl
source flow/top/corners.tcl

read_kit_corners
read_db $top_dir/9_detail_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spine figures
# ---------------------------------------------------------------------------
# The trunk enters the spine at its southwest corner, beside the clk pin, and runs
# east along the spine's middle to the centre. From there the tree halves twice, so
# that its four taps stand at the middle of the four tile columns, where the tile
# clock pins are.
lassign [spine_box] spine_left spine_bottom spine_right spine_top
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_middle   [expr {($spine_bottom + $spine_top) / 2}]
set spine_width    [expr {$spine_right - $spine_left}]
set spine_centre   [expr {$spine_left + $spine_width / 2}]
set tap_count      4
set trunk_step     [ord::microns_to_dbu 110.0]

# ---------------------------------------------------------------------------
# Trunk cells
# ---------------------------------------------------------------------------
# Each trunk cell is placed by script and drives a net of its own; the rule of these
# nets is set once the tree is built.
set trunk_nets  {}
set trunk_cells {}

proc trunk_cell {name x y input} {
  global db block trunk_buffer trunk_nets trunk_cells
  set cell [odb::dbInst_create $block [$db findMaster $trunk_buffer] ${name}_buffer]
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  lappend trunk_cells $cell
  lappend trunk_nets  $output
  return $output
}

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "cts: no net clk"
}

# Trunk: the spine's southwest corner, then steps of at most trunk_step to the centre
set net [trunk_cell clk_trunk_0 $spine_left $spine_bottom $clock_net]
set steps [expr {int(ceil(double($spine_centre - $spine_left) / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$spine_left + ($spine_centre - $spine_left) * $step / double($steps)}]
  set net [trunk_cell clk_trunk_$step $x $spine_middle $net]
}

# Halves and taps of the spine, each at the middle of its span. The halves' nets also
# feed the tile clock gates.
set level_nets [list $net]
set spans      1
while {$spans < $tap_count} {
  set spans [expr {$spans * 2}]
  set next {}
  for {set span 0} {$span < $spans} {incr span} {
    set x [expr {$spine_left + $spine_width * (2 * $span + 1) / (2.0 * $spans)}]
    set name [expr {$spans == $tap_count ? "clk_tap_$span" : "clk_half_$span"}]
    lappend next [trunk_cell $name $x $spine_middle [lindex $level_nets [expr {$span / 2}]]]
  }
  set gate_nets  $level_nets
  set level_nets $next
}
set tap_nets $level_nets

# ---------------------------------------------------------------------------
# Clock gates beside the tile clock pins
# ---------------------------------------------------------------------------
# Each tile's clock gate stands in the spine row nearest the tile's clock pin, so that
# the gated net is a few microns long, and takes its clock from the half of the spine
# that holds its tile column. Behind the gate a tile's clock passes about 230 ps of gate,
# wire and the tile's own tree at the slow corner, against about 120 ps of tree under a
# tap before the top's registers; the gates therefore take their clock one level above
# the taps. The gate drives the one tile clock pin, a few fF, with no buffer.
set gates     {}
set gate_taps {}
foreach tile [tile_instances] {
  set pin   [$tile findITerm clk]
  set gated [$pin getNet]
  set gate  ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$gated getITerms]] != 2} {
    error "cts: the clock pin of [$tile getName] is not driven by a clock gate alone"
  }
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
  set y [expr {[$tile getOrient] eq "R0" ? $spine_bottom : $spine_top - $row_height_dbu}]
  $gate setLocation [expr {int($x)}] $y
  lappend gates $gate
  dict set gate_taps [$gate getName] [expr {[tile_index $tile] % $tap_count}]
}

# ---------------------------------------------------------------------------
# Bank clock gates
# ---------------------------------------------------------------------------
# The other clock gates take the clock from the tap of their quarter like any
# register, one level below the taps, and each gated net gets a tree of its own.
set bank_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $gates $inst] >= 0} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "cts: clock gate [$inst getName] drives nothing"
  }
  lappend bank_nets [$gated getName]
}
puts "cts: [llength $bank_nets] bank clock gates"

# ---------------------------------------------------------------------------
# Sinks to the taps
# ---------------------------------------------------------------------------
# A register goes to the tap of the quarter of the spine it stands in.
set tap_loads [lrepeat $tap_count 0]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} continue
  set name [$inst getName]
  $iterm disconnect
  if {[dict exists $gate_taps $name]} {
    set half [expr {[dict get $gate_taps $name] * [llength $gate_nets] / $tap_count}]
    $iterm connect [lindex $gate_nets $half]
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set tap [expr {min($tap_count - 1, max(0, int(($x - $spine_left) * $tap_count / $spine_width)))}]
  $iterm connect [lindex $tap_nets $tap]
  lset tap_loads $tap [expr {[lindex $tap_loads $tap] + 1}]
}
puts "cts: [llength $trunk_cells] trunk cells, taps with [join $tap_loads {, }] clock pins"

# Trunk cells and clock gates take legal sites and stay there.
detailed_placement
foreach cell [concat $trunk_cells $gates] {
  $cell setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# A tree on each bank's gated net first, then on each tap and on pclk, so that
# the tap trees balance the gated branches against the free registers; the
# trunk above the taps stays as placed.
# The tap nets and their drivers stay free until the balance below is done.
set held {clk}
foreach net $trunk_nets cell $trunk_cells {
  if {[lsearch -exact $tap_nets $net] >= 0} continue
  lappend held [$net getName] [$cell getName]
}
set_dont_touch $held
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets      $bank_nets \
  -buf_list      $tree_buffers \
  -max_skew      $tree_max_skew \
  -max_sink_slew $tree_sink_slew \
  -apply_ndr     none
clock_tree_synthesis \
  -clk_nets      [concat [lmap net $tap_nets { $net getName }] [list pclk]] \
  -root_buf      $tree_root \
  -buf_list      $tree_buffers \
  -max_skew      $tree_max_skew \
  -max_sink_slew $tree_sink_slew \
  -apply_ndr     none
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Balance between the taps
# ---------------------------------------------------------------------------
# Each tap's tree is built alone, and the middle taps, which hold the crossbar's
# deep gated branches, come out later than the end taps. Each round puts one
# trunk buffer ahead of the tree of every tap whose registers' mean late arrival
# at the slow corner lies more than half a trunk stage before that of the latest
# tap as built, which stays the target so that no round lifts it.
read_built_constraints
estimate_parasitics -placement
set top_pins [register_clock_pins clk]

proc tap_of {pin tap_names} {
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set at [lsearch -exact $tap_names [$net getName]]
    if {$at >= 0} { return $at }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "cts: [get_full_name $pin] reaches no tap"
}

set tap_names [lmap net $tap_nets { $net getName }]
set pin_taps  [lmap pin $top_pins { tap_of $pin $tap_names }]

proc tap_means {} {
  global top_pins pin_taps tap_count
  set sums   [lrepeat $tap_count 0.0]
  set counts [lrepeat $tap_count 0]
  foreach pin $top_pins tap $pin_taps {
    lset sums $tap [expr {[lindex $sums $tap] + [lindex [pin_arrival $pin clk slow] 1]}]
    lset counts $tap [expr {[lindex $counts $tap] + 1}]
  }
  lmap sum $sums count $counts { expr {$count ? $sum / $count : 0.0} }
}

set stage_delay  20.0
set tap_delays   {}
set latest       ""
for {set round 1} {$round <= 4} {incr round} {
  set means [tap_means]
  if {$latest eq ""} { set latest [tcl::mathfunc::max {*}$means] }
  puts "cts: tap round $round, mean arrivals [join [lmap mean $means { format %.1f $mean }] {, }] ps"
  set early {}
  foreach net $tap_nets mean $means {
    if {$latest - $mean > $stage_delay / 2} { lappend early $net }
  }
  if {![llength $early]} break
  foreach net $early {
    set tap [[$net getFirstOutput] getInst]
    set location [list [ord::dbu_to_microns [[$tap getBBox] xMin]] [ord::dbu_to_microns [[$tap getBBox] yMin]]]
    lappend tap_delays [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -location $location \
      -buffer_name "[$net getName]_early_$round" -net_name "[$net getName]_early_$round"]
  }
  estimate_parasitics -placement
}
puts "cts: [llength $tap_delays] tap balance buffers"

# ---------------------------------------------------------------------------
# Balance across the hierarchy
# ---------------------------------------------------------------------------
# The mean late arrival at the tile registers (tile clock pin plus the view's own
# insertion) is held to that of the top's registers within half a trunk stage at the
# slow corner: each round puts one trunk buffer behind every tap when the tiles are
# late, or ahead of every clock gate when they are early.
set tile_pins [lmap inst [tile_instances] { get_pins [$inst getName]/clk }]
set inside    [dict get [tile_latency $::env(TILE_LIB)] late]

proc mean_gap {} {
  global top_pins tile_pins inside
  set top 0.0
  foreach pin $top_pins {
    set top [expr {$top + [lindex [pin_arrival $pin clk slow] 1]}]
  }
  set tile 0.0
  foreach pin $tile_pins {
    set tile [expr {$tile + [lindex [pin_arrival $pin clk slow] 1] \
                          + [table_value $inside [get_property $pin slew_max_rise]]}]
  }
  expr {$tile / [llength $tile_pins] - $top / [llength $top_pins]}
}

set balance_rounds 6
set delay_cells    {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set gap [mean_gap]
  puts [format "cts: balance round %d, tile registers %+.1f ps from the top's" $round $gap]
  if {abs($gap) <= $stage_delay / 2} break
  if {$gap > 0} {
    foreach net $tap_nets {
      set tap [[$net getFirstOutput] getInst]
      set location [list [ord::dbu_to_microns [[$tap getBBox] xMin]] [ord::dbu_to_microns [[$tap getBBox] yMin]]]
      lappend delay_cells [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -location $location \
        -buffer_name "[$net getName]_delay_$round" -net_name "[$net getName]_delay_$round"]
    }
  } else {
    foreach gate $gates {
      set location [list [ord::dbu_to_microns [[$gate getBBox] xMin]] [ord::dbu_to_microns [[$gate getBBox] yMin]]]
      lappend delay_cells [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [$gate getName]/CLK] -location $location \
        -buffer_name "[$gate getName]_delay_$round" -net_name "[$gate getName]_delay_$round"]
    }
  }
  estimate_parasitics -placement
}
if {abs($gap) > $stage_delay / 2} {
  puts [format "cts: the hierarchy stays %+.1f ps apart after %d rounds" $gap $balance_rounds]
}
puts "cts: [llength $delay_cells] balance buffers"

# Repair would take the balance buffers out as doing nothing.
set_dont_touch [concat [lmap net $tap_nets { [[$net getFirstOutput] getInst] getName }] \
                       [lmap cell [concat $tap_delays $delay_cells] { get_full_name $cell }]]

# The trunk runs on M6 and M7 at twice the spacing. The kit's table of widths has no
# room for a wider wire on its vias, so the router wrote a double width back as the
# least one.
create_ndr -name clock_trunk -spacing *2
foreach net [lmap net $trunk_nets { $net getName }] {
  assign_ndr -ndr clock_trunk -net $net
}

set tree_figures [clock_figures 10_cts.tree]
foreach {name value} $tree_figures {
  if {[string match *_slow_ps $name]} { puts [format "10_cts tree %-28s %s" $name $value] }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Registers are never copied, so each one still pairs with its RTL register.
source $::env(REPAIR_HOOK)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -copy_registers off
repair_timing -hold  -hold_margin  $hold_margin  -skip_pin_swap -copy_registers off {*}$hold_by_need

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_legal 10_cts
global_connect
check_supplies 10_cts
check_constraints 10_cts

estimate_parasitics -placement
report_built_stage 10_cts
save_stage 10_cts
