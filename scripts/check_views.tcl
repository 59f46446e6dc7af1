# ---------------------------------------------------------------------------
# check_views.tcl : port timing of the top or of its view
# ---------------------------------------------------------------------------

foreach name {CHECK_SIDE CHECK_DIR VIEW_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_views: $name is not set"
  }
}
set side      $::env(CHECK_SIDE)
set check_dir $::env(CHECK_DIR)
set mode      $::env(VIEW_MODE)
if {$side ni {top view}} {
  error "check_views: unknown side '$side'"
}
file mkdir $check_dir

# ---------------------------------------------------------------------------
# Figures of one port
# ---------------------------------------------------------------------------
# Times come back in seconds and are written in ps. A setup or hold figure is the
# check at the pin, counted from the capturing edge: the data's arrival less the
# required time for setup, the other way round for hold. With every port delay at
# 0 ps and no uncertainty this is the arc of the view. A figure of an output is
# the arrival at the pin. A port that no path reaches in that sense gets none.
proc worst_end {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc input_figures {port} {
  set figures {}
  foreach {check delay} {setup max hold min} {
    set path [worst_end [find_timing_paths -from [get_ports $port] -path_delay $delay]]
    if {$path eq ""} {
      lappend figures $check none
      continue
    }
    set margin [expr {[$path data_required_time] - [$path target_clk_time]}]
    set figure [expr {[$path data_arrival_time] - $margin}]
    if {$check eq "hold"} {
      set figure [expr {-$figure}]
    }
    lappend figures $check [picoseconds $figure]
  }
  return $figures
}

proc output_figures {port} {
  set figures {}
  foreach {check delay} {late max early min} {
    set path [worst_end [find_timing_paths -to [get_ports $port] -path_delay $delay]]
    lappend figures $check [expr {$path eq "" ? "none" : [picoseconds [$path data_arrival_time]]}]
  }
  return $figures
}

proc write_figures {file inputs outputs} {
  set channel [open $file w]
  foreach {port clock} $inputs {
    foreach {check figure} [input_figures $port] {
      puts $channel "$check $port $clock $figure"
    }
  }
  foreach {port clock} $outputs {
    foreach {check figure} [output_figures $port] {
      puts $channel "$check $port $clock $figure"
    }
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Top: the routed layout at one corner, in the view's constraints
# ---------------------------------------------------------------------------
if {$side eq "top"} {
  foreach name {TOP_DIR VIEW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "check_views: $name is not set"
    }
  }
  source flow/top/setup.tcl
  read_kit
  read_db $top_dir/final.odb
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $top_dir/final.spef

  set clk_period [get_property [get_clocks clk] period]
  if {$clk_period != ($mode eq "shift" ? 10000 : 1111)} {
    error "check_views: clk has a period of $clk_period ps in $::env(VIEW_SDC), not that of mode $mode"
  }

  # The clock of every port delay, from the constraints as the timer holds them.
  write_sdc $check_dir/constraints.sdc
  set source [open $check_dir/constraints.sdc]
  set written [split [read $source] \n]
  close $source
  set delays {}
  foreach line $written {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] (?:-min|-max) -add_delay \[get_ports \{(\S+)\}\]$} \
            $line -> direction clock port]} {
      error "check_views: unparsed line of the constraints: $line"
    }
    if {![dict exists $delays $direction $port] || $clock ni [dict get $delays $direction $port]} {
      dict lappend delays $direction $port $clock
    }
  }

  # Clocks and ports of the block
  set block  [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "check_views: clock [get_name $clock] has [llength $sources] sources"
    }
    lappend clocks [get_name $clock] [get_property $clock period] [get_full_name [lindex $sources 0]]
  }
  set clock_ports [lmap {name period port} $clocks {set port}]

  sta::find_logic_constants
  set inputs  {}
  set outputs {}
  set held    {}
  set bounded {}
  set buses   {}
  set signals [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  foreach bterm [lsort -dictionary $signals] {
    set port [get_ports $bterm]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $bterm -> bus bit]} {
      dict lappend buses $bus $bit
      if {![dict exists $buses ${bus}:direction]} {
        dict set buses ${bus}:direction $direction
      }
    } else {
      dict set buses $bterm {}
      dict set buses ${bterm}:direction $direction
    }
    if {$bterm in $clock_ports} continue
    if {$direction eq "output"} {
      if {![dict exists $delays output $bterm]} {
        error "check_views: output $bterm has no output delay"
      }
      foreach clock [dict get $delays output $bterm] {
        lappend outputs $bterm $clock
      }
      continue
    }
    if {[dict exists $delays input $bterm]} {
      foreach clock [dict get $delays input $bterm] {
        lappend inputs $bterm $clock
      }
      continue
    }
    # An input without a delay is held by case analysis or bounded by a
    # set_max_delay from the port alone, as the resets are.
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $bterm $value
      continue
    }
    set path [worst_end [find_timing_paths -from $port -path_delay max]]
    if {$path eq "" || ![$path is_path_delay]} {
      error "check_views: input $bterm has neither an input delay, a constant nor a set_max_delay"
    }
    lappend bounded $bterm
    lappend inputs $bterm [get_name [$path endpoint_clock]]
  }

  # The wrapper that the view is read into, one block with every port brought out
  set wrapper [open $check_dir/wrapper.v w]
  set names [lsort -unique [lmap key [dict keys $buses] { if {[string match *:direction $key]} continue; set key }]]
  puts $wrapper "module dunlin_ufd_check ([join $names {, }]);"
  foreach name $names {
    set bits [dict get $buses $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $wrapper "  [dict get $buses ${name}:direction] $range$name;"
  }
  puts $wrapper "  dunlin_ufd u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  set channel [open $check_dir/ports.txt w]
  foreach {name period port} $clocks { puts $channel "clock $name $period $port" }
  foreach {port value} $held         { puts $channel "held $port $value" }
  foreach {port clock} $inputs       { puts $channel "input $port $clock" }
  foreach {port clock} $outputs      { puts $channel "output $port $clock" }
  close $channel

  # The view's arc at a bounded input is the check of a clocked input, because
  # the timing model takes the capturing clock's latency off the path and leaves
  # the bound's value aside. The top times those inputs in the same way here.
  if {[llength $bounded]} {
    unset_path_exceptions -setup -from [get_ports $bounded]
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]
  foreach {port clock} $inputs {
    if {$port ni $bounded} {
      unset_input_delay -clock [get_clocks $clock] [get_ports $port]
    }
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  foreach {port clock} $outputs {
    unset_output_delay -clock [get_clocks $clock] [get_ports $port]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  write_figures $check_dir/top.txt $inputs $outputs
  puts "check_views: [expr {[llength $inputs] / 2}] inputs, [expr {[llength $outputs] / 2}] outputs,\
        [expr {[llength $held] / 2}] held, bounded [join $bounded {, }]; figures in $check_dir/top.txt"
}

# ---------------------------------------------------------------------------
# View: the Liberty view alone, in a wrapper around one block
# ---------------------------------------------------------------------------
if {$side eq "view"} {
  foreach name {VIEW_LIB LEF_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "check_views: $name is not set"
    }
  }
  if {![file exists $check_dir/ports.txt] || ![file exists $check_dir/wrapper.v]} {
    error "check_views: no ports.txt and wrapper.v in $check_dir; the top's side runs first"
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $check_dir/wrapper.v
  link_design dunlin_ufd_check

  set inputs  {}
  set outputs {}
  set source [open $check_dir/ports.txt]
  foreach line [split [string trim [read $source]] \n] {
    switch -- [lindex $line 0] {
      clock  { create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 3]] }
      held   { set_case_analysis [lindex $line 2] [get_ports [lindex $line 1]] }
      input  { lappend inputs  [lindex $line 1] [lindex $line 2] }
      output { lappend outputs [lindex $line 1] [lindex $line 2] }
      default { error "check_views: unparsed line of ports.txt: $line" }
    }
  }
  close $source

  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set_load 5 [all_outputs]
  foreach {port clock} $inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  foreach {port clock} $outputs {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  write_figures $check_dir/view.txt $inputs $outputs
  puts "check_views: [file tail $::env(VIEW_LIB)] in a wrapper; figures in $check_dir/view.txt"
}
