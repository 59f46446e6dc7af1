# ---------------------------------------------------------------------------
# stage_check_report_budget.sed : constraints without the report and status port budget
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: unconstrained endpoints
# The rpt_ and sts_ outputs then have no output delay, so they are endpoints
# that nothing times.
/^port_budget \$outside 0\.50 {rpt_\* sts_\*}$/d
