# ---------------------------------------------------------------------------
# cell_kinds.tcl : placed cells by kind, for either level
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------
# Tiles, taps, fill and decaps are not counted. Every other cell takes the first
# kind whose rule matches, in the order of cell_kind below, by its name and cell
# type. The names are those that the steps give the cells they add:
#   spare      spare_ groups of global_place.tcl, their tie cells included
#   tree       trunk, half-spine, tap, early and delay buffers of the top's cts.tcl,
#              clkbuf of the tree builder
#   hold       repair_timing -hold
#   scan       the scan_en trees of scan_stitch.tcl
#   port       buffer_ports
#   setup      repair_design and repair_timing -setup, timing-driven global
#              placement included
# A cell of synthesis keeps the unit path of its name (u_xbar.), synthesis's own
# number (_12_) or the suffix of an inferred cell ($_SDFF_PPN_, clockgate$_3).
set kinds {logic flops gates tree hold setup port scan spare tie other}
set kind_titles {
  logic "logic"
  flops "flops"
  gates "clock gates"
  tree  "tree buffers"
  hold  "hold buffers"
  setup "setup buffers"
  port  "port buffers"
  scan  "scan"
  spare "spares"
  tie   "tie cells"
  other "other"
}

# Spares must be at least this share of the level's other cells, in percent.
set spare_goal_pct 1.0

proc physical {master} {
  expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc synthesized {name} {
  expr {[regexp {^u_[a-z_]+\d*[./]} $name] || [regexp {^_\d+_$} $name] || [regexp {\$_\w+$} $name]}
}

proc sequential {cell} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell
}

# Setup repair also adds inverter pairs under the rebuffer name, and remap
# gates, which rebuild a stretch of synthesized logic in other cells.
proc cell_kind {inst} {
  set name   [string trimleft [$inst getName] \\]
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[regexp {^spare_\d+_} $name]}                                             { return spare }
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} { return tie }
  if {[string match ICG* $cell]}                                                { return gates }
  if {[regexp {^(clk_(trunk|half|tap)_\d+_|clkbuf_|clkload|delaybuf)} $name]}  { return tree }
  if {[regexp {_delay_\d+$} $name]}                                             { return tree }
  if {[regexp {^hold\d+$} $name]}                                               { return hold }
  if {[regexp {^scan_en_buffer_\d+_\d+$} $name]}                                { return scan }
  if {[regexp {^(input|output)\d+$} $name]}                                     { return port }
  if {[regexp {^(rebuffer|remap|load_slew|max_length|max_cap|fanout|split|wire|clone|gate_clone)\d+$} $name]} {
    return setup
  }
  if {[synthesized $name]} {
    return [expr {[sequential $cell] ? "flops" : "logic"}]
  }
  return other
}

# ---------------------------------------------------------------------------
# Reading and counting
# ---------------------------------------------------------------------------
proc cell_report_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc open_cell_database {database} {
  if {![file readable $database]} {
    error "cell_report: cannot read $database"
  }
  if {[catch {read_db $database} message]} {
    error "cell_report: $database does not open: $message"
  }
  return [ord::get_db_block]
}

# Every counted cell with its kind, as a flat list of instance and kind.
proc classify {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[physical [$inst getMaster]]} continue
    lappend cells $inst [cell_kind $inst]
  }
  return $cells
}

# Counts by kind, the spare groups' tie cells apart, and the cells left
# unclassified. More unclassified cells than classified ones stops the report.
proc kind_counts {database cells} {
  set counts [dict create spare_ties 0]
  foreach kind $::kinds { dict set counts $kind 0 }
  set ::unclassified {}
  foreach {inst kind} $cells {
    dict incr counts $kind
    if {$kind eq "spare" && [[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      dict incr counts spare_ties
    }
    if {$kind eq "other"} {
      lappend ::unclassified [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set other [dict get $counts other]
  set total [expr {[llength $cells] / 2}]
  if {$total == 0 || 2 * $other >= $total} {
    error "cell_report: $other of the $total cells of $database match no kind"
  }
  return $counts
}

# ---------------------------------------------------------------------------
# Stage counts
# ---------------------------------------------------------------------------
# One line a kind, "STAGE KIND COUNT", for the report that tabulates the stages.
proc write_stage_counts {file stage counts} {
  set channel [open $file w]
  dict for {kind value} $counts {
    puts $channel "$stage $kind $value"
  }
  close $channel
}

# The stages of the files in order, then this stage; a dict of STAGE,KIND.
proc stage_table {files stage counts} {
  set names {}
  set table [dict create]
  foreach file $files {
    if {![file readable $file]} {
      error "cell_report: cannot read the stage counts $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach entry $lines {
      if {![regexp {^(\S+) (\S+) (\d+)$} $entry -> name kind value] || $kind ni [concat $::kinds spare_ties]} {
        error "cell_report: $file has a line it cannot read: '$entry'"
      }
      if {$name ni $names} { lappend names $name }
      dict set table $name,$kind $value
    }
  }
  foreach name $names {
    foreach kind [concat $::kinds spare_ties] {
      if {![dict exists $table $name,$kind]} {
        error "cell_report: the stage counts give no $kind count for $name"
      }
    }
  }
  if {$stage ni $names} { lappend names $stage }
  dict for {kind value} $counts {
    dict set table $stage,$kind $value
  }
  return [list $names $table]
}

# ---------------------------------------------------------------------------
# Report text
# ---------------------------------------------------------------------------
set text ""
proc line {args} {
  append ::text [format {*}$args] \n
}

# Kinds by stage, then the spares' share of the other cells at each stage.
proc kind_section {number names table} {
  line "%d Cells by kind and stage" $number
  line ""
  set header [format "%-24s" kind]
  foreach name $names { append header [format " %16s" $name] }
  line "%s" $header
  foreach kind [concat $::kinds total] {
    set row [format "%-24s" [expr {$kind eq "total" ? "total" : [dict get $::kind_titles $kind]}]]
    foreach name $names {
      append row [format " %16d" [stage_count $table $name $kind]]
    }
    line "%s" $row
  }
  line ""
  line "Spares against the other cells, at least %.1f%%" $::spare_goal_pct
  line ""
  foreach {title field} {
    "spare cells"                  cells
    "spare tie cells"              ties
    "other cells"                  rest
    "spares, %"                    share
    "spares without ties, %"       bare
    "goal"                         verdict
  } {
    set row [format "%-24s" $title]
    foreach name $names {
      append row [format " %16s" [dict get [spare_share $table $name] $field]]
    }
    line "%s" $row
  }
  line ""
}

proc stage_count {table name kind} {
  if {$kind ne "total"} {
    return [dict get $table $name,$kind]
  }
  set sum 0
  foreach each $::kinds { incr sum [dict get $table $name,$each] }
  return $sum
}

proc spare_share {table name} {
  set spares [stage_count $table $name spare]
  set ties   [stage_count $table $name spare_ties]
  set rest   [expr {[stage_count $table $name total] - $spares}]
  set share  [expr {$rest ? 100.0 * $spares / $rest : 0.0}]
  dict create cells $spares ties $ties rest $rest \
    share   [format %.2f $share] \
    bare    [format %.2f [expr {$rest ? 100.0 * ($spares - $ties) / $rest : 0.0}]] \
    verdict [expr {$share >= $::spare_goal_pct ? "met" : "MISSED"}]
}

# The unclassified cells of this stage, each by name and cell.
proc other_section {number stage} {
  line "%d Cells of no kind, %s" $number $stage
  line ""
  if {![llength $::unclassified]} {
    line "none"
  }
  foreach entry [lsort -index 0 $::unclassified] {
    line "%-60s %s" {*}$entry
  }
  line ""
}
