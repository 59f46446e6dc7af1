# ---------------------------------------------------------------------------
# top_eco_base_status.tcl : the rehearsal's change and one base cell fixed
# ---------------------------------------------------------------------------
# fails: 1 cells changed or moved
# The inverter that the re-driven net feeds is set FIRM. Its place stays, so
# the routes are unchanged, but the base is no longer as it was.

redrive u_window_ctrl._0348_ {spare_15_inverter_0 spare_15_inverter_1}
[$block findInst u_window_ctrl._2460_] setPlacementStatus FIRM
