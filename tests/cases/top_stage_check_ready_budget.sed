# ---------------------------------------------------------------------------
# top_stage_check_ready_budget.sed : constraints without the cor_ready input budget
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: such as cor_ready
# cor_ready then joins rst_n, presetn and scan_en in the list of inputs without
# an input delay, the one list in which some ports are allowed.
/^set_input_delay .* \[get_ports cor_ready\]$/d
