# ---------------------------------------------------------------------------
# dunlin_tile.sdc : tile constraints for the func, shift and array_off modes
# ---------------------------------------------------------------------------

# Times are in ps and capacitances in fF, the units of the kit's Liberty. The
# mode comes from SIGNOFF_MODE, which the sign-off and the flow both set.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift array_off}} {
  error "dunlin_tile.sdc: unknown mode '$mode'"
}

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set period [dict get {func 1111 shift 10000 array_off 1111} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  # Scan shift: the flops take scan_in and their neighbours' outputs.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Capture and functional paths only; shift paths are timed in shift.
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "array_off"} {
  # The tile clock runs with the tile held in reset around a rail-off period.
  set_case_analysis 0 [get_ports rst_n]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every tile input is taken into a flop and every output leaves a flop, so a
# port path is half of a register-to-register path whose other half is in the
# top. The share below is the top's, counted from the mean clock arrival at the
# tile's registers, and the tile keeps the rest of the period less uncertainty.
#
#   Neighbour buses, reset and id: the top's register in the tile's boundary
#   logic sits beside the pins. Clock to output 60 ps, 40 um across the spine
#   edge and the channel with one buffer 70 ps, clamp 25 ps, setup 25 ps and
#   100 ps of skew across the hierarchy make 280 ps, within 30% (333 ps).
#
#   Commands, messages, reports and status: the window controller, crossbar
#   and collector registers sit in the spine, up to 190 um from the pins. Clock
#   to output 60 ps, 190 um with buffers 250 ps, setup 25 ps and 100 ps of skew
#   make 435 ps, within 50% (555 ps).
#
#   Scan: in shift the top's own ports take 4.5 ns and its wires from the west
#   edge up to 0.5 ns, 50% of the 10 ns shift period. The other modes keep the
#   same share, which covers the clamp on scan_out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {outside share patterns} {
  set delay   [expr {$share * $::period}]
  set inputs  {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0      $outputs
  }
}

# Neighbour buses
port_budget $outside 0.30 {nbr_w_* nbr_e_* nbr_x_*}

# Reset and tile id
port_budget $outside 0.30 {rst_n tile_id*}

# Command bus
port_budget $outside 0.50 {cmd_*}

# Crossbar messages
port_budget $outside 0.50 {msg_out_* msg_in_*}

# Reports and status
port_budget $outside 0.50 {rpt_* sts_*}

# Scan
port_budget $outside 0.50 {scan_en scan_in* scan_out*}
