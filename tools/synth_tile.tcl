# ---------------------------------------------------------------------------
# synth_tile.tcl : gatesyn synthesis of the decoder tile
# ---------------------------------------------------------------------------

# Inputs come from the environment, set by tools/tools.mk and flow/tile/tile.mk.
foreach name {TILE_TOP TILE_RTL TILE_SDC LIB_FILES TILE_DIR THREADS SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth_tile.tcl: $name is not set"
  }
}
set top     $::env(TILE_TOP)
set out     $::env(TILE_DIR)
set reports $out/reports

file mkdir $reports
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C) of the LVT, RVT and SLVT cells; the first
# file sets the units (ps, fF).
read_liberty {*}$::env(LIB_FILES)

# Kept out of mapping:
#   - the smallest drive strengths, whose pins crowd the M1 and M2 tracks;
#   - scan flops, which layout places by name, and every clock gate but
#     ICGx1, the one that synthesis infers and the RTL instantiates;
#   - DFFHQx4 and DFFLQx4, which have no scan twin, and the flops with an
#     asynchronous set or reset, which the synchronous RTL never needs;
#   - latches.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  DFFHQx4* DFFLQx4* DFFASRHQN*
  DHL* DLL*
}

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# ---------------------------------------------------------------------------
# Register policy
# ---------------------------------------------------------------------------
# Every register of the RTL keeps its cell, its name and its polarity, so the
# sign-off's RTL check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Clock gating
# ---------------------------------------------------------------------------
# Registers that share an enable over at least 32 bits take an inferred ICGx1
# in place of their hold multiplexers. Its test enable is tied low here and
# joined to scan_en in the scan stage of layout. At 16 bits the 204 gates took
# 242 um2 of multiplexers out of the tile, whose outline stands, and left it at
# 50.7% routed use against its 52%; at 32 bits 53 gates hold the weights, the
# growth counters and the message registers, and the tile routes at 52.0%.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$::env(TILE_RTL)
read_sdc -read_dir /opt/signoff $::env(TILE_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -stages $out/1_synth.stages
write_hints $out/1_synth.hints

report_results                 > $reports/1_synth.results.rpt
report_cell_usage              > $reports/1_synth.cells.rpt
report_estimate -path_count 4  > $reports/1_synth.estimate.rpt
report_checks -path_count 20   > $reports/1_synth.paths.rpt

write_netlist $out/1_synth.v

# ---------------------------------------------------------------------------
# Cell count and threshold mix
# ---------------------------------------------------------------------------
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]

set summary [open $reports/1_synth.summary.rpt w]
foreach channel [list stdout $summary] {
  puts $channel [format "cells       %8d" $total]
  puts $channel [format "area_um2    %10.1f" $area]
  dict for {flavour count} $counts {
    puts $channel [format "%-11s %8d" $flavour $count]
  }
  puts $channel [format "slvt_pct    %8.1f" $share]
}
close $summary

# The SLVT share is a limit of the specification (35% of each partition).
if {$share >= 35.0} {
  error "synth_tile.tcl: SLVT cells are [format %.1f $share]% of the tile, at or over 35%"
}
