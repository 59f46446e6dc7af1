# ---------------------------------------------------------------------------
# top_eco_spare_in_use.tcl : one spare inverter named by two changes
# ---------------------------------------------------------------------------
# fails: spare spare_15_inverter_0 is in use already
# The second change finds the inverter's output driving the first change's
# loads, so it must refuse the spare.

redrive u_window_ctrl._0348_ {spare_15_inverter_0 spare_15_inverter_1}
redrive u_window_ctrl._0360_ {spare_15_inverter_0 spare_15_inverter_2}
