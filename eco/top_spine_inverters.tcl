# ---------------------------------------------------------------------------
# top_spine_inverters.tcl : one top net through two spare inverters
# ---------------------------------------------------------------------------

# The QN net of u_window_ctrl.step_q[0], whose loads lie about 17 um from spare
# group 15. Two inversions keep the function.
redrive u_window_ctrl._0348_ {spare_15_inverter_0 spare_15_inverter_1}
