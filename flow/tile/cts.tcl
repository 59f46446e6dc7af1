# ---------------------------------------------------------------------------
# cts.tcl : tile clock tree, timing repair at both corners
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

read_kit_corners
read_db $tile_dir/7_detail_place.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The tree starts at the clk pin in the middle of the north edge. Its wires
# are priced as on M5, where most of the trunk runs.
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf        $tree_root \
  -buf_list        $tree_buffers \
  -max_skew        $tree_max_skew \
  -max_sink_slew   $tree_sink_slew \
  -apply_ndr       none
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, which only exists now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $tree_wire_layer

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
source $::env(REPAIR_HOOK)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin {*}$hold_by_need
detailed_placement
global_connect

check_legal 8_cts
check_supplies 8_cts
check_constraints 8_cts

report_stage 8_cts
save_stage 8_cts
