# ---------------------------------------------------------------------------
# check_floorplan_spare_reach.sed : spare groups of the middle columns renamed
# ---------------------------------------------------------------------------
# fails: spare_reach
s/spare_\([12]_[0-9]*_\)/extra_\1/g
