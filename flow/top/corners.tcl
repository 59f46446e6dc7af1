# ---------------------------------------------------------------------------
# corners.tcl : both corners and clock figures from the tree on
# ---------------------------------------------------------------------------

foreach name {FAST_LIB_FILES TILE_LIB_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "corners.tcl: $name is not set"
  }
}

# ---------------------------------------------------------------------------
# Clock tree and repair settings
# ---------------------------------------------------------------------------
# LVT buffers keep the tree short without adding to the SLVT share. Leaf wires are
# priced as on M5; the trunk and the upper levels of the tree run on M6 and M7, which
# the estimates take from the routing layers of those nets.
set tree_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root         BUFx16f_ASAP7_75t_L
set trunk_buffer      BUFx16f_ASAP7_75t_L
set tree_wire_layer   M5
set trunk_layers      M6-M7
set tree_max_skew     40
set tree_sink_slew    45

# Margins in ps. Hold repair aims at 5 ps at FF plus the losses measured on the top
# with clock layers held at global route, each from worst to worst. Every endpoint
# loses up to 5.1 ps from the global routes to the sign-off's extraction (10.0 to
# 4.9 ps), so the margin is 11. The inputs whose budgets count from clk's mean arrival
# lose up to 6.8 ps more in flat timing, where that reference register lies in a tile
# and clocks earlier (syn_data[32]: 6.9 ps with the tile views, 0.1 ps flat), so they
# are repaired against a minimum input delay 7 ps below the budget's. Setup loses some
# to the detailed routes.
set setup_margin      15
set hold_margin       11
set port_hold_extra   7

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one in the same session;
# each corner has the tile's own view at that corner.
proc read_kit_corners {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) [list $::env(TILE_LIB)]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) [list $::env(TILE_LIB_FAST)]] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::dont_use
}

# The clock is propagated once the tree stands, and the port budgets then count from
# the tree's mean arrival, so the constraints are read with clock_tree_built set. The
# budgets time the design while they are read, which brings two known warnings into
# the log: the kit's fast XOR and XNOR views lack an arc of the slow ones (STA-1122),
# and the tile view has inputs that the top ties (STA-3793). Any other warning stops
# the stage, as before the tree.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  tee -variable log [list read_sdc $::env(TOP_SDC)]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
  set faults [lsearch -all -inline -not -regexp $faults {WARNING STA-(1122|3793)\]}]
  if {[llength $faults]} {
    error "constraints: [llength $faults] warnings, the first: [lindex $faults 0]"
  }
  if {![info exists ::clk_reference]} {
    error "constraints: the port budgets left no clk reference"
  }
  set ports [concat [get_ports {syn_valid syn_data* cor_ready}] $::clk_scan_inputs]
  set_input_delay {*}$::clk_reference -min [expr {-$::port_hold_extra}] $ports
  puts "constraints: [llength $ports] clk inputs repaired for $::port_hold_extra ps more hold"
  set_built_rc
  set_propagated_clock [all_clocks]
}

proc set_built_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -clock -layer $::tree_wire_layer
}

proc open_built_stage {stage} {
  read_kit_corners
  read_db $::top_dir/$stage.odb
  read_built_constraints
}

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------
# The tile's own insertion delay from the clock pin of its view, in ps: a dict of
# early and late, each a table {slews delays} over the slew at the pin (one point
# where the view gives a single value).
proc tile_latency {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "tile_latency: $view is not in ps"
  }
  set at [string first {pin("clk")} $text]
  if {$at < 0} {
    error "tile_latency: $view has no clk pin"
  }
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} side {early late} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{([^\}]*)\}} $kind]
    if {![regexp -start $at $pattern $text -> template body]} {
      error "tile_latency: $view gives no $kind at its clk pin"
    }
    regexp {values\("([^"]*)"\)} $body -> values
    set delays [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
      set slews {0}
    } elseif {![regexp {index_1\("([^"]*)"\)} $body -> slews]} {
      set template_at [string first "lu_table_template($template)" $text]
      if {$template_at < 0 || ![regexp -start $template_at {index_1\("([^"]*)"\)} $text -> slews]} {
        error "tile_latency: $view has no template $template"
      }
    }
    set slews [split [string map {" " ""} $slews] ,]
    if {[llength $slews] != [llength $delays]} {
      error "tile_latency: $view has [llength $slews] slews for [llength $delays] delays of $kind"
    }
    dict set latency $side [list $slews $delays]
  }
  return $latency
}

# A table {xs ys} at x, linear between its points and held at its ends.
proc table_value {table x} {
  lassign $table xs ys
  if {$x <= [lindex $xs 0]} { return [lindex $ys 0] }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}

# Rising-edge arrival {early late} in ps at a clock pin in one corner.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "pin_arrival: no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# The clock pins of a clock's own registers: neither tiles nor clock gates.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq "dunlin_tile" || [string match ICG* $master]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "register_clock_pins: $clock reaches no register"
  }
  return $pins
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Late arrivals at the top's registers, at the tile clock pins and at the tile's
# registers behind them, for each corner; skew is the spread of the late arrivals.
# The figures go to the summary as NAME_CORNER_ps.
proc clock_figures {stage} {
  set figures {}
  set file [open $::reports/$stage.clock.rpt w]
  puts $file [format "%-6s %-10s %10s %10s %10s" corner group min_ps max_ps skew_ps]
  set top_pins  [register_clock_pins clk]
  set pclk_pins [register_clock_pins pclk]
  set tile_pins [lmap inst [tile_instances] { get_pins [$inst getName]/clk }]
  foreach corner {slow fast} view [list $::env(TILE_LIB) $::env(TILE_LIB_FAST)] {
    set inside [tile_latency $view]
    set groups [dict create]
    foreach pin $top_pins {
      dict lappend groups top [lindex [pin_arrival $pin clk $corner] 1]
    }
    foreach pin $pclk_pins {
      dict lappend groups pclk [lindex [pin_arrival $pin pclk $corner] 1]
    }
    # The slew at the pin is the worst over the corners, which reads the fast
    # corner's insertion a few ps long.
    foreach pin $tile_pins {
      set late   [lindex [pin_arrival $pin clk $corner] 1]
      set slew   [get_property $pin slew_max_rise]
      set within [table_value [dict get $inside late] $slew]
      dict lappend groups tile_pin $late
      dict lappend groups tile_reg [expr {$late + $within}]
      puts $file [format "%-6s %-14s pin %8.1f  slew %6.1f  inside %6.1f  registers %8.1f" \
                    $corner [get_full_name $pin] $late $slew $within [expr {$late + $within}]]
    }
    dict set groups hierarchy [concat [dict get $groups top] [dict get $groups tile_reg]]
    foreach group {top tile_pin tile_reg hierarchy pclk} {
      lassign [spread [dict get $groups $group]] low high
      puts $file [format "%-6s %-10s %10.1f %10.1f %10.1f" $corner $group $low $high [expr {$high - $low}]]
      lappend figures \
        clk_${group}_min_${corner}_ps  [format %.1f $low] \
        clk_${group}_max_${corner}_ps  [format %.1f $high] \
        clk_${group}_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
    }
    puts $file [format "%-6s tile view %s" $corner $view]
  }
  close $file
  return $figures
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------
# Setup and hold at both corners on the parasitics already loaded or estimated, the
# clock figures, cells and the spine's fill; EXTRA holds further name and value pairs.
proc report_built_stage {stage {extra {}}} {
  set file $::reports/$stage.timing.rpt
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file.$corner
    report_checks -path_delay min -scenes $corner -group_path_count 5  -fields {slew cap fanout} -digits 1 >> $file.$corner
  }
  set channel [open $file w]
  foreach corner {slow fast} {
    set part [open $file.$corner]
    puts $channel "corner $corner"
    puts -nonewline $channel [read $part]
    close $part
    file delete $file.$corner
  }
  close $channel
  report_clock_skew -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.electrical.rpt

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [spine_box] left bottom right top
  set spine_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]

  set figures {}
  foreach corner {slow fast} {
    lappend figures \
      setup_${corner}_ps [format %.1f [worst_slack -max -scene $corner]] \
      hold_${corner}_ps  [format %.1f [worst_slack -min -scene $corner]]
  }
  lappend figures \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_tns_ps  [format %.1f [sta::total_negative_slack -min]]
  lappend figures {*}[clock_figures $stage]
  lappend figures \
    cells        $cells \
    area_um2     [format %.1f $area] \
    spine_pct    [format %.1f [expr {100.0 * $area / $spine_area}]] \
    {*}$extra

  set summary [open $::reports/$stage.summary.rpt w]
  foreach {name value} $figures {
    puts $summary [format "%-28s %s" $name $value]
    puts [format "$stage %-28s %s" $name $value]
  }
  close $summary
}
