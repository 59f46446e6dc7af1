# ---------------------------------------------------------------------------
# finish.tcl : fill, final database, netlist and parasitics
# ---------------------------------------------------------------------------

source flow/top/setup.tcl
source flow/top/corners.tcl

open_built_stage 12_detail_route
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Decap cells first, the plain fillers take the gaps that are left. Each flavour of
# the top's cells gets fill of its own, so that the implant layers stay whole.
set fill_cells {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

check_legal 13_finish
check_supplies 13_finish
check_constraints 13_finish
report_spares 13_finish

# ---------------------------------------------------------------------------
# Final layout and netlist
# ---------------------------------------------------------------------------
# The netlist leaves out the cells without logic (taps, decaps and fillers), so that
# it simulates and is timed with the tile as a cell of its own.
save_stage 13_finish
write_db  $top_dir/final.odb
write_def $top_dir/final.def

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $top_dir/final.v

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------
# The kit's extraction rules hold a single process model, so one SPEF serves the
# slow and the fast corner alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/final.spef
read_spef  $top_dir/final.spef
report_built_stage 13_finish [list fill_cells [llength [lsearch -all -regexp \
  [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] {^(DECAP|FILLER)}]]]
