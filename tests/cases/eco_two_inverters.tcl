# ---------------------------------------------------------------------------
# eco_two_inverters.tcl : one net redriven through two spare inverters
# ---------------------------------------------------------------------------
# The NOR2 output _05882_ feeds one AO331 input 2.5 um from spare group 1_1,
# with 357 ps of setup and 112 ps of hold slack on the routed tile. Two
# inverters in series keep the function.
redrive _05882_ {spare_1_1_inv_0 spare_1_1_inv_1}
