# ---------------------------------------------------------------------------
# synth_top.tcl : gatesyn synthesis of the top level, tiles as macros
# ---------------------------------------------------------------------------

# Inputs come from the environment, set by tools/tools.mk and flow/top/top.mk.
foreach name {TOP_RTL TOP_SDC LIB_FILES TOP_DIR THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth_top.tcl: $name is not set"
  }
}
set out     $::env(TOP_DIR)
set reports $out/reports

file mkdir $reports
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C) of the RVT and LVT cells; the first file sets the
# units (ps, fF). The tile's slow view, where it exists, comes last and times the paths
# into and out of the tiles; without it dunlin_tile is a black box with its RTL's ports.
read_liberty {*}$::env(LIB_FILES)
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}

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
# Hierarchy and register policy
# ---------------------------------------------------------------------------
# The top's units stay apart, so that every cell of the flat netlist carries its unit's
# path, which the placement regions go by.
set_keep_hierarchy ufd_ingress ufd_window_ctrl ufd_xbar ufd_collector ufd_apb_regs \
  ufd_tile_boundary

# Every register of the RTL keeps its cell, its name and its polarity, so the sign-off's
# RTL check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ---------------------------------------------------------------------------
# Clock gating
# ---------------------------------------------------------------------------
# Registers that share an enable over at least 16 bits take an inferred ICGx1
# in place of their hold multiplexers. Its test enable is tied low here and
# joined to scan_en in the scan stage of layout.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 u_xbar u_collector u_ingress u_window_ctrl

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_rtl -top dunlin_ufd -blackbox dunlin_tile {*}$::env(TOP_RTL)
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -stages $out/synth.stages
write_hints $out/synth.hints

report_results                 > $reports/synth.results.rpt
report_cell_usage              > $reports/synth.cells.rpt
report_estimate -path_count 4  > $reports/synth.estimate.rpt
report_checks -path_count 20   > $reports/synth.paths.rpt

write_netlist -flat -paths $out/1_synth.v

# ---------------------------------------------------------------------------
# Cell count and threshold mix
# ---------------------------------------------------------------------------
set counts [dict create LVT 0 RVT 0 SLVT 0 tile 0 other 0]
# Area of the top's own cells; the tiles are counted apart.
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {$name eq "dunlin_tile"} {
    dict incr counts tile
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]

set summary [open $reports/synth.summary.rpt w]
foreach channel [list stdout $summary] {
  puts $channel [format "cells       %8d" $cells]
  puts $channel [format "area_um2    %10.1f" $area]
  dict for {flavour count} $counts {
    puts $channel [format "%-11s %8d" $flavour $count]
  }
  puts $channel [format "slvt_pct    %8.1f" $share]
}
close $summary

if {[dict get $counts tile] != 8} {
  error "synth_top.tcl: [dict get $counts tile] tile instances, expected 8"
}
