# ---------------------------------------------------------------------------
# eco_two_inverters.tcl : one net redriven through two spare inverters
# ---------------------------------------------------------------------------
# The XNOR2 that drives _20275_ stands 1.6 um from spare group 1_1, and its
# two loads 1.3 um from the group. Two inverters in series keep the function, so the
# changed tile must still be equal to its RTL.
redrive _20275_ {spare_1_1_inv_0 spare_1_1_inv_1}
