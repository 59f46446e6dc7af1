# ---------------------------------------------------------------------------
# views.tcl : timing view of the routed top at one corner
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {slow typical fast}} {
  error "views: unknown corner '$corner'"
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""} {
  error "views: SIGNOFF_MODE is not set"
}
set view $top_dir/dunlin_ufd_$corner.lib

# LIB_FILES and TILE_LIB hold this corner's Liberty alone, so the view holds its
# delays alone. With several corners loaded, every view gets the slow
# clock-to-output.
set log {}
tee -variable log -append read_kit
tee -variable log -append [list read_db $top_dir/final.odb]
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Constraints for the view
# ---------------------------------------------------------------------------
# The timing model counts an input's driving cell into every arc that starts
# there, the clock's too, and the chip then adds its own driver on top, so the
# set_driving_cell lines are taken out.
#
# A Liberty arc cannot carry an exception that ends at a pin or a clock, and
# the timing model leaves every such exception out with a warning. They are
# taken out here instead: the exceptions between clk and pclk bound register
# paths inside the block, which the model does not hold, and the false setup
# path to scan_out outside shift must be set again by the chip from the
# block's constraints of the mode. Exceptions from a port stay, and the model
# holds them.
set source [open $::env(TOP_SDC)]
set lines  [split [read $source] \n]
close $source
set drivers    [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]
set exceptions [lsearch -all -regexp $lines \
  {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\s.*\s-(to|through)\s}]
if {![llength $drivers]} {
  error "views: $::env(TOP_SDC) has no set_driving_cell line to take out"
}
set dropped [lmap index [concat $drivers $exceptions] { string trim [lindex $lines $index] }]
foreach index [lsort -integer -decreasing [concat $drivers $exceptions]] {
  set lines [lreplace $lines $index $index]
}
file mkdir $top_dir/views
set view_sdc $top_dir/views/dunlin_ufd_views_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join $lines \n]
close $sink

tee -variable log -append [list read_sdc $view_sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
# The arcs hold the clock tree's insertion delay, the extracted wires and the
# tiles' own views at this corner.
tee -variable log -append [list read_spef $top_dir/final.spef]
tee -variable log -append [list write_timing_model -library_name dunlin_ufd_$corner -cell_name dunlin_ufd $view]

# ---------------------------------------------------------------------------
# Warnings
# ---------------------------------------------------------------------------
# The top ties the outer neighbour inputs of the edge tiles and every tile's
# tile_id to constants. A tile's view is a cell without logic inside, so the
# timer cannot follow a constant into it and warns (STA-3793) that gates in the
# tile may be held or switch together unseen. The tile's own views were timed
# with those inputs free, which bounds the tied case, and no arc of this view
# starts or ends at a tied pin. The warning is passed over only when it names
# exactly the tied tile inputs that the tile's view times; any other warning
# stops the run.
set tied {}
foreach inst [tile_instances] {
  set clock [get_pins [$inst getName]/clk]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set drivers [lmap other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      [[$other getInst] getMaster] getName
    }]
    if {[llength $drivers] != 1 || ![string match TIE* [lindex $drivers 0]]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[llength [get_timing_edges -from $clock -to [get_pins $name]]]} {
      lappend tied $name
    }
  }
}

set faults {}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log] {
  if {[regexp {^\[WARNING STA-3793\] [^:]*: (.*?)(?: and (\d+) more)?\.$} $line -> named more]} {
    set named [split [string map {" " ""} $named] ,]
    set count [expr {[llength $named] + ($more eq "" ? 0 : $more)}]
    set unknown [lmap pin $named { if {$pin in $tied} continue; set pin }]
    if {$count == [llength $tied] && ![llength $unknown]} continue
  }
  lappend faults $line
}
if {[llength $faults]} {
  file delete $view
  error "views: [llength $faults] warnings, the first: [lindex $faults 0]"
}

set summary [open $reports/views_$corner.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "views: $view from the final top, mode $::env(SIGNOFF_MODE), $corner corner, propagated clock, extracted parasitics"
  puts $channel "views: tiles timed by [file tail $::env(TILE_LIB)]; [llength $tied] tied tile inputs, passed over in STA-3793"
  foreach line $dropped {
    puts $channel "views: left out of the constraints: $line"
  }
}
close $summary
