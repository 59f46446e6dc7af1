# ---------------------------------------------------------------------------
# stage_check.tcl : the stages' own checks on the placed top
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

foreach name {CHECK_STAGE CHECK_NAMES CHECK_REPORT CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage_check: $name is not set"
  }
}
set checks {check_constraints check_supplies check_legal report_spares}
foreach check $::env(CHECK_NAMES) {
  if {$check ni $checks} {
    error "stage_check: no check named '$check'"
  }
}

# The database is read where the flow saved it, and the reports go to
# TOP_DIR, the case's own folder.
read_kit
read_db $::env(CHECK_STAGE).odb
read_constraints

# A layout recipe edits the open database before the checks. The layout is
# written either way, so that an edit that changed nothing can be told.
if {[info exists ::env(CHECK_RECIPE)] && $::env(CHECK_RECIPE) ne ""} {
  source $::env(CHECK_RECIPE)
}
write_def $::env(CHECK_DEF)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Each check stops a stage with an error; here its message goes to the report,
# and the run ends with 1 when any check stopped.
set failed 0
set report [open $::env(CHECK_REPORT) w]
foreach check $::env(CHECK_NAMES) {
  if {[catch {$check stage_check} message]} {
    puts $report "FAIL $check $message"
    incr failed
  } else {
    puts $report "PASS $check"
  }
}
close $report

if {$failed} {
  exit 1
}
