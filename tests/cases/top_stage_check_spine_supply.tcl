# ---------------------------------------------------------------------------
# top_stage_check_spine_supply.tcl : one spine cell's VDD pin on the switched VDD_DEC
# ---------------------------------------------------------------------------
# check: check_supplies
# fails: 1 supply pins are off their nets

set block [ord::get_db_block]
set cell  {}
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "top_stage_check_spine_supply: no INVx1 cell in the top"
}

set pin [$cell findITerm VDD]
$pin disconnect
$pin connect [$block findNet VDD_DEC]
