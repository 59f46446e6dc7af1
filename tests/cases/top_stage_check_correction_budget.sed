# ---------------------------------------------------------------------------
# top_stage_check_correction_budget.sed : constraints without the correction output budget
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: output ports missing set_output_delay
# The cor_valid and cor_data outputs then have no output delay, so they are
# endpoints that nothing times.
/^set_output_delay .* \$correction_outputs$/d
