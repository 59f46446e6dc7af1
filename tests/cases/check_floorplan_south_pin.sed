# ---------------------------------------------------------------------------
# check_floorplan_south_pin.sed : rpt_valid moved to the south edge
# ---------------------------------------------------------------------------
# fails: pin_edge
/^ *- rpt_valid + NET rpt_valid /,/;/ s/+ FIXED ( \([0-9-]*\) [0-9-]* ) N ;/+ FIXED ( \1 0 ) S ;/
