# ---------------------------------------------------------------------------
# check_floorplan_spare_placed.sed : one spare cell left movable
# ---------------------------------------------------------------------------
# fails: spares
/- spare_0_0_inv_0 / s/+ FIXED/+ PLACED/
