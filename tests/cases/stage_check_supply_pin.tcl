# ---------------------------------------------------------------------------
# stage_check_supply_pin.tcl : one standard cell's VDD pin off its net
# ---------------------------------------------------------------------------
# check: check_supplies
# fails: supply pins are not on VDD or VSS

set cell {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "stage_check_supply_pin: no INVx1 cell in the tile"
}

[$cell findITerm VDD] disconnect
