# ---------------------------------------------------------------------------
# eco_one_inverter.tcl : one net redriven through a single spare inverter
# ---------------------------------------------------------------------------
# check: equiv
# fails: difference
# The net of the rehearsal goes through one inverter only, which inverts it
# at both loads, so the changed tile is no longer equal to its RTL.
redrive _20275_ {spare_1_1_inv_0}
