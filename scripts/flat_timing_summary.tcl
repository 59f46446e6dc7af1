# ---------------------------------------------------------------------------
# flat_timing_summary.tcl : table and verdict of the flat timing sessions
# ---------------------------------------------------------------------------

# Arguments: the run folder, then the sessions as MODE_CORNER. Each session
# left summary.rpt and exit in its own folder.
if {[llength $argv] < 2} {
  puts "usage: tclsh flat_timing_summary.tcl FOLDER SESSION..."
  exit 2
}
set folder   [lindex $argv 0]
set sessions [lrange $argv 1 end]

set columns {
  setup_wns_ps     WNS
  setup_tns_ps     TNS
  hold_wns_ps      hold
  hold_block_ps    hold_blk
  hold_top_ps      hold_top
  insertion_min_ps ins_min
  insertion_max_ps ins_max
  skew_ps          skew
  cross_setup_ps   x_setup
  cross_hold_ps    x_hold
}
# Every session must give these; the crossing figures and the blocks' own
# hold exist only where a block's clock runs.
set required {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps hold_top_ps insertion_min_ps insertion_max_ps skew_ps}

set lines  {}
set faults {}
set paths  {}
set header [format "%-16s" session]
foreach {name label} $columns { append header [format " %9s" $label] }
append header "  verdict"
lappend lines "Flat timing in $folder, times in ps" "" $header

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
foreach session $sessions {
  set report $folder/$session/summary.rpt
  set status $folder/$session/exit
  if {![file exists $report] || ![file exists $status]} {
    lappend faults "FAIL report     $session: no summary.rpt or exit status"
    lappend lines [format "%-16s  %s" $session "no report"]
    continue
  }
  set channel [open $status]
  set code [string trim [read $channel]]
  close $channel
  set channel [open $report]
  set text [read $channel]
  close $channel

  set figures {}
  set verdict ""
  foreach line [split $text \n] {
    if {[regexp {^FIGURE (\S+)\s+(\S+)$} $line -> name value]} {
      if {![string is double -strict $value]} {
        lappend faults "FAIL report     $session: figure $name is '$value'"
        continue
      }
      dict set figures $name $value
    } elseif {[regexp {^VERDICT (PASS|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^FAIL } $line]} {
      lappend faults "$line  ($session)"
    } elseif {[regexp {^PATH (.*)$} $line -> path]} {
      lappend paths "$session $path"
    }
  }

  set absent {}
  foreach name $required {
    if {![dict exists $figures $name]} { lappend absent $name }
  }
  if {$verdict eq ""} {
    lappend faults "FAIL report     $session: the session ended without a verdict (exit $code)"
  } elseif {[llength $absent]} {
    lappend faults "FAIL report     $session: no figure [join $absent {, }]"
  } elseif {($verdict eq "PASS") != ($code eq "0")} {
    lappend faults "FAIL report     $session: verdict $verdict with exit $code"
  }

  set row [format "%-16s" $session]
  foreach {name label} $columns {
    append row [format " %9s" [expr {[dict exists $figures $name] ? [dict get $figures $name] : "-"}]]
  }
  append row "  [expr {$verdict eq "" ? "none" : $verdict}]"
  lappend lines $row
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
lappend lines "" "Worst paths across block edges (slack, block, way, skew, path):"
if {[llength $paths]} {
  foreach path $paths { lappend lines "  $path" }
} else {
  lappend lines "  none"
}
lappend lines ""
foreach fault $faults { lappend lines $fault }
set passed [expr {[llength $faults] == 0}]
lappend lines "flat timing: [expr {$passed ? "PASS" : "FAIL"}], [llength $sessions] sessions, [llength $faults] failures"

set channel [open $folder/flat_timing.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$passed ? 0 : 1}]
