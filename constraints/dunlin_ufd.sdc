# ---------------------------------------------------------------------------
# dunlin_ufd.sdc : top-level constraints by mode, in ps and fF
# ---------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout read the file without it
# and get the func clocks with scan_en left free, so that shift paths are buffered too.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift array_off}} {
  error "dunlin_ufd.sdc: unknown mode $sdc_mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period  [expr {$sdc_mode eq "shift" ? 10000 : 1111}]
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# Holds one register of the POWER block at a value. ASAP7 flops have QN only, so the
# constant is set on QN inverted where the register has no Q.
proc hold_register {pattern value} {
  set register [get_cells $pattern]
  if {[llength $register] != 1} {
    error "dunlin_ufd.sdc: $pattern matches [llength $register] registers"
  }
  set pin [get_pins -quiet -of_objects $register -filter "name == Q"]
  if {[llength $pin]} {
    set_case_analysis $value $pin
  } else {
    set_case_analysis [expr {!$value}] [get_pins -of_objects $register -filter "name == QN"]
  }
}

switch $sdc_mode {
  func {
    # Functional mode: the scan muxes select functional data.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: every scan flop takes its chain input.
    set_case_analysis 1 [get_ports scan_en]
  }
  array_off {
    # Tile rail off: scan muxes on functional data.
    set_case_analysis 0 [get_ports scan_en]
    # POWER.ISO set: the clamps hold every tile output at 0, so no path starts in a tile.
    # Each boundary's copy of the bit beside its clamps is held with it.
    hold_register {u_apb_regs.power_q[0]*} 1
    for {set tile 0} {$tile < 8} {incr tile} {
      hold_register "u_boundary_$tile.iso_q*" 1
    }
    # POWER.TCLK_EN clear: every tile clock gate is closed.
    hold_register {u_apb_regs.power_q[2]*} 0
  }
}

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# Syndrome input
set syndrome_inputs [get_ports {syn_valid syn_data*}]
set_input_delay  {*}$clk_reference -max 500 $syndrome_inputs
set_input_delay  {*}$clk_reference -min 0   $syndrome_inputs
set_output_delay {*}$clk_reference -max 500 [get_ports syn_ready]
set_output_delay {*}$clk_reference -min 0   [get_ports syn_ready]

# Correction output
set correction_outputs [get_ports {cor_valid cor_data*}]
set_input_delay  {*}$clk_reference -max 445 [get_ports cor_ready]
set_input_delay  {*}$clk_reference -min 0   [get_ports cor_ready]
set_output_delay {*}$clk_reference -max 445 $correction_outputs
set_output_delay {*}$clk_reference -min 0   $correction_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_reference -max 4500 $apb_inputs
set_input_delay  {*}$pclk_reference -min 0    $apb_inputs
set_output_delay {*}$pclk_reference -max 4500 $apb_outputs
set_output_delay {*}$pclk_reference -min 0    $apb_outputs

# Scan. Chain 35 holds the pclk registers and shifts on pclk, the others on clk. Outside
# shift the scan ports take the syndrome budget.
set scan_budget      [expr {$sdc_mode eq "shift" ? 4500 : 500}]
set pclk_scan_input  [get_ports {scan_in[35]}]
set pclk_scan_output [get_ports {scan_out[35]}]
set clk_scan_inputs  [lsearch -all -inline -not -exact [get_ports {scan_in[*]}]  $pclk_scan_input]
set clk_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $pclk_scan_output]
set_input_delay  {*}$clk_reference  -max $scan_budget $clk_scan_inputs
set_input_delay  {*}$clk_reference  -min 0            $clk_scan_inputs
set_output_delay {*}$clk_reference  -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_reference  -min 0            $clk_scan_outputs
set_input_delay  {*}$pclk_reference -max $scan_budget $pclk_scan_input
set_input_delay  {*}$pclk_reference -min 0            $pclk_scan_input
set_output_delay {*}$pclk_reference -max $scan_budget $pclk_scan_output
set_output_delay {*}$pclk_reference -min 0            $pclk_scan_output

# With scan_en low the chains carry no data, and the paths from the west scan inputs to
# the far tiles and from the tiles to the east scan outputs are longer than a clk cycle
# allows. Outside shift their setup is not checked; hold stays.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to   [get_ports scan_out*]
}

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# clk and pclk are asynchronous. Every path between them ends in a synchronizer or is held
# by a synchronized handshake, so it is bounded to one clk period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# rst_n and presetn enter two-flop synchronizers in their own domains, so their paths are
# bounded to one clk period and have no hold check.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
