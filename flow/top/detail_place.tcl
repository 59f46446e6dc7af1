# ---------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 8_scan_stitch

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Nets from the spine to the far tile pins and the ports get buffers for slew and load;
# no wire runs more than 150 um unbuffered.
repair_design -max_wire_length 150 -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
# Sizing and buffering on the ideal clock. Registers are never copied, so each one
# still pairs with its RTL register in the equivalence and RTL checks.
repair_timing -setup -skip_pin_swap -copy_registers off

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring

check_legal 9_detail_place
# Cells that placement and repair added join their supplies.
global_connect
check_supplies 9_detail_place
report_spares 9_detail_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_stage 9_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_detail_place.electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/9_detail_place.timing.rpt

save_stage 9_detail_place
