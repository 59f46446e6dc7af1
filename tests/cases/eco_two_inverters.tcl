# ---------------------------------------------------------------------------
# eco_two_inverters.tcl : one net redriven through two spare inverters
# ---------------------------------------------------------------------------
# The NOR2 that drives _05882_ stands 2 um from spare group 1_1, and its two
# loads 13 um north of it. Two inverters in series keep the function, so the
# changed tile must still be equal to its RTL.
redrive _05882_ {spare_1_1_inv_0 spare_1_1_inv_1}
