# ---------------------------------------------------------------------------
# views.tcl : timing view of the routed top, one corner and mode
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {slow typical fast}} {
  error "views: unknown corner '$corner'"
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
if {$mode ni {func shift array_off}} {
  error "views: unknown mode '$mode' in SIGNOFF_MODE"
}
set view_name dunlin_ufd_${mode}_$corner
set view $top_dir/$view_name.lib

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
# The copy names its mode in its first line, as the hand-off's constraints do, so
# that a later session reads it in the same mode.
set view_sdc $top_dir/views/${view_name}.sdc
set sink [open $view_sdc w]
puts $sink "set ::env(SIGNOFF_MODE) $mode"
puts $sink [join $lines \n]
close $sink

tee -variable log -append [list read_sdc $view_sdc]
set_propagated_clock [all_clocks]
set clk_period [get_property [get_clocks clk] period]
if {$clk_period != ($mode eq "shift" ? 10000 : 1111)} {
  error "views: clk has a period of $clk_period ps in mode $mode"
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
# The arcs hold the clock tree's insertion delay, the extracted wires and the
# tiles' own views at this corner.
tee -variable log -append [list read_spef $top_dir/final.spef]
tee -variable log -append [list write_timing_model -library_name $view_name -cell_name dunlin_ufd $view]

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

# In array_off every tile clock gate is closed and every tile output clamped,
# so the timer also warns of the tiles' held clock pins and of tile inputs that
# switch together (STA-3792). There both warnings are passed over when they name
# tile pins alone, every tile clock pin is held at 0 and no timed path runs
# through a tile output, so that no arc of the view can pass a tile.
set tiles_off 0
if {$mode eq "array_off"} {
  sta::find_logic_constants
  set tile_outputs {}
  foreach inst [tile_instances] {
    set clock [get_pins [$inst getName]/clk]
    if {[sta::pin_sim_logic_value $clock] ne "0"} {
      error "views: [$inst getName]/clk is not held at 0 in mode array_off"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tile_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach delay {max min} {
    if {[llength [find_timing_paths -through $tile_outputs -path_delay $delay]]} {
      error "views: a $delay path runs through a tile output in mode array_off"
    }
  }
  set tiles_off 1
}

set faults {}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log] {
  if {[regexp {^\[WARNING (STA-379[23])\] [^:]*: (.*?)(?: and (\d+) more)?\.$} $line -> code named more]} {
    set named [split [string map {" " ""} $named] ,]
    if {$tiles_off && ![llength [lsearch -all -inline -not -regexp $named {^u_tile_[0-7]/}]]} continue
    set count [expr {[llength $named] + ($more eq "" ? 0 : $more)}]
    set unknown [lmap pin $named { if {$pin in $tied} continue; set pin }]
    if {$code eq "STA-3793" && $count == [llength $tied] && ![llength $unknown]} continue
  }
  lappend faults $line
}
if {[llength $faults]} {
  file delete $view
  error "views: [llength $faults] warnings, the first: [lindex $faults 0]"
}

set summary [open $reports/views_${mode}_$corner.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "views: $view from the final top, mode $mode, $corner corner, propagated clock, extracted parasitics"
  puts $channel "views: tiles timed by [file tail $::env(TILE_LIB)]; [llength $tied] tied tile inputs, passed over in STA-3793"
  if {$tiles_off} {
    puts $channel "views: tiles off, clock pins held at 0 and no path through a tile output; STA-3792 and STA-3793 on tile pins passed over"
  }
  foreach line $dropped {
    puts $channel "views: left out of the constraints: $line"
  }
}
close $summary
