# ---------------------------------------------------------------------------
# top_stage_check_apb_clock.sed : pclk defined without its source port
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: unclocked register
# The clock still exists, so the constraints read without a warning, but it
# reaches no register.
s/^\(create_clock -name pclk -period \$pclk_period\) \[get_ports pclk\]$/\1/
