# ---------------------------------------------------------------------------
# top_stage_check_tile_supply.tcl : one tile's VDD pin on the always-on VDD
# ---------------------------------------------------------------------------
# check: check_supplies
# fails: 1 supply pins are off their nets, such as u_tile_0/VDD

set block [ord::get_db_block]
set tile  [lindex [tile_instances] 0]
set pin   [$tile findITerm VDD]
if {$pin eq "NULL" || [[$pin getNet] getName] ne "VDD_DEC"} {
  error "top_stage_check_tile_supply: [$tile getName] has no VDD pin on VDD_DEC"
}

$pin disconnect
$pin connect [$block findNet VDD]
