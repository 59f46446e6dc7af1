# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing and clock arrivals across the hierarchy
# ---------------------------------------------------------------------------

foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEFS FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_CLOCK
              FLAT_OUT FLAT_INSERTION_LIMIT FLAT_SKEW_LIMIT LIB_FILES THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set out     $::env(FLAT_OUT)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set clock   $::env(FLAT_CLOCK)
set blocks  [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
set clocked [expr {[info exists ::env(FLAT_CLOCKED_BLOCKS)] ? $::env(FLAT_CLOCKED_BLOCKS) : ""}]
file mkdir $out
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
# Every check writes one PASS or FAIL line, and the session ends with exit 1
# when any line is FAIL. A check that cannot go on ends the session there with
# FAIL; a crash leaves no verdict line, which the summary takes as a failure.
set summary [open $out/summary.rpt w]
set failed  0

proc note {text} {
  puts $::summary $text
  puts "flat_timing: $text"
  flush $::summary
}

proc verdict {pass item text} {
  if {!$pass} { set ::failed 1 }
  note [format "%-4s %-10s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}

proc figure {name value} {
  note [format "FIGURE %-22s %s" $name $value]
}

proc stop {item text} {
  verdict 0 $item $text
  note "VERDICT FAIL"
  close $::summary
  exit 1
}

proc ps {value} { format %.1f $value }

note "flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# FLAT_SPEFS holds INSTANCE=FILE words; the instance '.' is the top itself.
set spefs {}
foreach word $::env(FLAT_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $word -> path file]} {
    stop input "FLAT_SPEFS word '$word' is not INSTANCE=FILE"
  }
  lappend spefs $path $file
}
set missing {}
foreach file [concat $::env(LIB_FILES) $::env(FLAT_NETLISTS) [dict values $spefs] $::env(FLAT_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} { lappend missing $file }
}
if {[llength $missing]} {
  stop input "[llength $missing] missing or empty: [join $missing {, }]"
}
foreach file $::env(FLAT_NETLISTS) { note "input netlist $file" }
dict for {path file} $spefs { note "input spef    [format %-9s $path] $file" }
note "input sdc     $::env(FLAT_SDC)"
verdict 1 input "[llength $::env(FLAT_NETLISTS)] netlists, [dict size $spefs] parasitics files, [llength $::env(LIB_FILES)] libraries"

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# One corner a session: only that corner's Liberty is read.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The router's own timing settings, where it needs any to time as the
# sign-off does.
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source $::env(FLAT_HOOK)
}

# Fill, decap and tap cells have no timing view and stay empty boxes; any
# other cell without one is a fault of the netlists or the libraries.
set physical {FILLER* DECAP* TAPCELL*}
set unbound  {}
set leaves   0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] ne ""} continue
  set master [get_property $cell ref_name]
  if {[lsearch -glob -all $physical $master] ne ""} continue
  lappend unbound "[get_full_name $cell] ($master)"
}
figure leaf_cells $leaves
foreach block $blocks {
  if {[llength [get_cells -quiet $block]] != 1} {
    stop link "block instance $block is not in $::env(FLAT_TOP)"
  }
}
verdict [expr {[llength $unbound] == 0}] link \
  "$leaves leaf cells, [llength $unbound] without a timing view[expr {[llength $unbound] ? ", such as [lrange $unbound 0 4]" : ""}]"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each block instance takes its own file by -path, the top its own.
dict for {path file} $spefs {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# A driver without parasitics is allowed only where its net has no load
# (unread inputs, unused outputs such as a half adder's carry) or where it is
# a tie cell, whose constant has no delay to time.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop parasitics "report_parasitic_annotation gave no counts"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    stop parasitics "unannotated driver '$name' is neither a pin nor a port"
  }
  if {![get_property $pin is_port] && [string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
figure unannotated_drivers $unannotated
verdict [expr {$partial == 0 && [llength $loaded] == 0}] parasitics \
  "$unannotated drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}], $partial in part"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The clock is propagated through the built trees, and the port budgets
# count from the mean arrival at every flop of the flat design.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {tee -variable constraints [list read_sdc $::env(FLAT_SDC)]} message]} {
  stop sdc "reading $::env(FLAT_SDC) stopped: $message"
}
set_propagated_clock [all_clocks]

# The kit's fast XOR and XNOR views lack an arc that the slow ones have,
# which the timer tells when it links them to the constraints. The first
# delay calculation, which the port budgets start, also tells of parasitics
# that the check above has judged.
set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $constraints]
foreach known {STA-1122 STA-3192 STA-3366} {
  set faults [lsearch -all -inline -not $faults *$known*]
}
verdict [expr {[llength $faults] == 0}] sdc \
  "[llength $faults] warnings reading $::env(FLAT_SDC)[expr {[llength $faults] ? ", the first: [lindex $faults 0]" : ""}]"
if {[llength [get_clocks -quiet $clock]] != 1} {
  stop sdc "the constraints create no clock $clock"
}

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
# Worst and total negative slack of one side in ps, read from the timer's
# reports, and the count of endpoints below 0.
proc slack {side} {
  tee -variable worst [list report_worst_slack -$side -digits 4]
  tee -variable total [list report_tns -$side -digits 4]
  if {![regexp "worst slack $side (\\S+)" $worst -> wns] ||
      ![regexp "tns $side (\\S+)" $total -> tns] ||
      ![string is double -strict $wns] || ![string is double -strict $tns]} {
    stop [dict get {max setup min hold} $side] "unparsed slack report: [string trim $worst] / [string trim $total]"
  }
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  return [list $wns $tns [llength $ends]]
}

lassign [slack max] setup_wns setup_tns setup_ends
lassign [slack min] hold_wns hold_tns hold_ends
figure setup_wns_ps  [ps $setup_wns]
figure setup_tns_ps  [ps $setup_tns]
figure hold_wns_ps   [ps $hold_wns]
figure hold_tns_ps   [ps $hold_tns]
verdict [expr {$setup_wns >= 0}] setup "worst [ps $setup_wns] ps, total [ps $setup_tns] ps, $setup_ends endpoints below 0"
verdict [expr {$hold_wns >= 0}]  hold  "worst [ps $hold_wns] ps, total [ps $hold_tns] ps, $hold_ends endpoints below 0"

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $out/hold.rpt

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Arrival of the clock's rising edge at every flop's clock pin, from the clock
# port with its driver. The late reading (late derate) gives the insertion
# limit and the skew, the early reading the least insertion.
proc owner {name} {
  foreach block $::blocks {
    if {[string first $block/ $name] == 0} { return $block }
  }
  return top
}

# Worst hold at the blocks' own endpoints and at the top's, each level's
# margin in flat timing. With the blocks' clocks stopped only the top's counts.
set hold_at [dict create block "" top ""]
foreach path [find_timing_paths -path_delay min -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1] {
  set level [expr {[owner [get_full_name [get_property $path endpoint]]] eq "top" ? "top" : "block"}]
  set slack [get_property $path slack]
  if {[dict get $hold_at $level] eq "" || $slack < [dict get $hold_at $level]} {
    dict set hold_at $level $slack
  }
}
foreach level [expr {$clocked eq "" ? "top" : "block top"}] {
  if {[dict get $hold_at $level] eq ""} {
    stop hold "no hold path within 100 ps at the ${level}'s endpoints"
  }
  figure hold_${level}_ps [ps [dict get $hold_at $level]]
}

set late  {}
set early {}
set stopped 0
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set instance [get_full_name [get_property $pin instance]]
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6 || abs($min) > 1e6} {
    incr stopped
    continue
  }
  dict set late  $instance $max
  dict set early $instance $min
}
if {[dict size $late] == 0} {
  stop clock "no flop takes a rising edge of $clock"
}
figure clocked_flops [dict size $late]
figure stopped_flops $stopped

set ranked        [lsort -real -stride 2 -index 1 $late]
set first         [lrange $ranked 0 1]
set last          [lrange $ranked end-1 end]
set early_ranked  [lsort -real -stride 2 -index 1 $early]
set soonest       [lindex $early_ranked 0]
set insertion_min [lindex $early_ranked 1]
set insertion_max [lindex $last 1]
set skew          [expr {[lindex $last 1] - [lindex $first 1]}]
figure insertion_min_ps [ps $insertion_min]
figure insertion_max_ps [ps $insertion_max]
figure skew_ps          [ps $skew]

set clock_report [open $out/clock.rpt w]
puts $clock_report "Arrival of $clock at the flops, mode $mode, corner $corner, in ps"
puts $clock_report "late reading: latest [ps [lindex $last 1]] at [lindex $last 0]"
puts $clock_report "late reading: earliest [ps [lindex $first 1]] at [lindex $first 0]"
puts $clock_report "early reading: earliest [ps $insertion_min] at $soonest"
puts $clock_report ""
puts $clock_report [format "%-10s %7s %9s %9s %9s" part flops earliest latest spread]

# Each part of the hierarchy alone, with its own earliest and latest flop.
set parts [dict create]
dict for {instance time} $late {
  dict lappend parts [owner $instance] $time
}
foreach part [concat top $blocks] {
  if {![dict exists $parts $part]} {
    puts $clock_report [format "%-10s %7d %9s %9s %9s" $part 0 - - -]
    continue
  }
  set times [dict get $parts $part]
  set low   [tcl::mathfunc::min {*}$times]
  set high  [tcl::mathfunc::max {*}$times]
  puts $clock_report [format "%-10s %7d %9s %9s %9s" $part [llength $times] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
}
puts $clock_report ""
puts $clock_report "latest ten flops (late reading)"
foreach {instance time} [lrange $ranked end-19 end] {
  puts $clock_report [format "%9s  %s" [ps $time] $instance]
}
puts $clock_report "earliest ten flops (late reading)"
foreach {instance time} [lrange $ranked 0 19] {
  puts $clock_report [format "%9s  %s" [ps $time] $instance]
}
close $clock_report

# Blocks whose clock the mode runs must each have clocked flops.
set unreached {}
foreach block $clocked {
  if {![dict exists $parts $block]} { lappend unreached $block }
}
verdict [expr {[llength $unreached] == 0}] clock \
  "[dict size $late] flops on $clock, $stopped with the clock stopped[expr {[llength $unreached] ? ", no clocked flop in [join $unreached {, }]" : ""}]"
verdict [expr {$insertion_max <= $::env(FLAT_INSERTION_LIMIT)}] insertion \
  "latest [ps $insertion_max] ps at [lindex $last 0] (limit $::env(FLAT_INSERTION_LIMIT)), earliest [ps $insertion_min] ps at $soonest"
verdict [expr {$skew <= $::env(FLAT_SKEW_LIMIT)}] skew \
  "[ps $skew] ps from [lindex $first 0] ([ps [lindex $first 1]]) to [lindex $last 0] ([ps [lindex $last 1]]) (limit $::env(FLAT_SKEW_LIMIT))"

# ---------------------------------------------------------------------------
# Crossings between the top and each block
# ---------------------------------------------------------------------------
# The worst path to every endpoint across a block's edge, each way, with the
# skew that it sees: capture flop's arrival less the launch flop's, both in
# the late reading. A port at either end has no flop arrival.
proc crossing_skew {end} {
  set from [get_full_name [get_property [get_property $end startpoint] instance]]
  set to   [get_full_name [get_property [get_property $end endpoint] instance]]
  if {![dict exists $::late $from] || ![dict exists $::late $to]} { return "" }
  expr {[dict get $::late $to] - [dict get $::late $from]}
}

# Data pins on a block's edge, inward or outward.
proc edge_pins {block way} {
  set direction [dict get {in input out output} $way]
  set pins {}
  foreach pin [get_pins -quiet $block/*] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ne $direction} continue
    lappend pins $pin
  }
  return $pins
}

proc path_name {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

set crossing_report [open $out/crossings.rpt w]
puts $crossing_report "Paths across block edges, mode $mode, corner $corner, in ps; skew is capture less launch arrival"
puts $crossing_report [format "%-10s %-4s %6s %9s %7s %9s %7s %9s %9s" block way paths setup skew hold skew skew_min skew_max]
set worst_setup {}
set worst_hold  {}
foreach block $blocks {
  foreach way {in out} {
    set pins [edge_pins $block $way]
    if {![llength $pins]} continue
    set row [list $block $way]
    set skews {}
    set count 0
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      if {$side eq "max"} { set count [llength $ends] }
      if {![llength $ends]} {
        lappend row - -
        continue
      }
      foreach end $ends {
        set value [crossing_skew $end]
        if {$value ne ""} { lappend skews $value }
      }
      set end   [lindex $ends 0]
      set value [get_property $end slack]
      set skew_worst [crossing_skew $end]
      lappend row [ps $value] [expr {$skew_worst eq "" ? "-" : [ps $skew_worst]}]
      set name [expr {$side eq "max" ? "worst_setup" : "worst_hold"}]
      if {![llength [set $name]] || $value < [lindex [set $name] 0]} {
        set $name [list $value $block $way [path_name $end] $skew_worst]
      }
    }
    if {[llength $skews]} {
      lappend row [ps [tcl::mathfunc::min {*}$skews]] [ps [tcl::mathfunc::max {*}$skews]]
    } else {
      lappend row - -
    }
    puts $crossing_report [format "%-10s %-4s %6d %9s %7s %9s %7s %9s %9s" {*}[lrange $row 0 1] $count {*}[lrange $row 2 end]]
  }
}
close $crossing_report

# The worst crossing path of each side in full, with its clock paths.
foreach side {max min} name {worst_setup worst_hold} {
  if {![llength [set $name]]} continue
  lassign [set $name] value block way path skew_value
  report_checks -through [edge_pins $block $way] -path_delay $side \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> $out/crossings.rpt
}

if {[llength $blocks] && [llength $clocked]} {
  foreach name {worst_setup worst_hold} {
    if {![llength [set $name]]} {
      stop crossings "no path crosses a block edge"
    }
  }
}
foreach name {worst_setup worst_hold} {
  if {![llength [set $name]]} continue
  lassign [set $name] value block way path skew_value
  figure cross_[lindex [split $name _] 1]_ps [ps $value]
  note "PATH $name [ps $value] ps $block $way skew [expr {$skew_value eq "" ? "-" : [ps $skew_value]}] ps: $path"
}

note "VERDICT [expr {$failed ? "FAIL" : "PASS"}]"
close $summary
exit $failed
