# ---------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 6_global_place

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Nets from the spine to the far tile pins and the ports get buffers for slew and load;
# no wire runs more than 150 um unbuffered.
repair_design -max_wire_length 150 -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring

check_legal 7_detail_place
# Cells that placement and repair added join their supplies.
global_connect
check_supplies 7_detail_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_stage 7_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_detail_place.electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/7_detail_place.timing.rpt

save_stage 7_detail_place
