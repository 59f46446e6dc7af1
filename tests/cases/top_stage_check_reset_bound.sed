# ---------------------------------------------------------------------------
# top_stage_check_reset_bound.sed : constraints without the resets' set_max_delay
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: rst_n has no set_max_delay
# rst_n and presetn then have neither an input delay nor a bound, and their
# synchronizers' first stages are untimed, as the allowed lists permit.
/^set_max_delay .* -from \$reset_inputs$/d
