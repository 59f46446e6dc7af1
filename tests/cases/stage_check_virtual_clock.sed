# ---------------------------------------------------------------------------
# stage_check_virtual_clock.sed : clk defined without its source port
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: unclocked register
# The clock still exists, so the constraints read without a warning, but it
# reaches no register.
s/^\(create_clock -name clk -period \$period\) \[get_ports clk\]$/\1/
