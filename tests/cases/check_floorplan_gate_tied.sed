# ---------------------------------------------------------------------------
# check_floorplan_gate_tied.sed : first clock gate's SE off the scan_en tree
# ---------------------------------------------------------------------------
# fails: scan_enable
0,/( [^ ]*clockgate[^ ]* SE )/ s/ ( [^ ]*clockgate[^ ]* SE )//
