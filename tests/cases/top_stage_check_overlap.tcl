# ---------------------------------------------------------------------------
# top_stage_check_overlap.tcl : one standard cell placed on top of another
# ---------------------------------------------------------------------------
# check: check_legal
# fails: the placement is not legal
# The first inverter takes the place and orientation of the second, on a legal
# site in the spine but over that inverter.

set inverters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    lappend inverters $inst
    if {[llength $inverters] == 2} break
  }
}
if {[llength $inverters] != 2} {
  error "top_stage_check_overlap: fewer than two INVx1 cells in the top"
}

lassign $inverters moved kept
$moved setOrient [$kept getOrient]
$moved setLocation {*}[$kept getLocation]
