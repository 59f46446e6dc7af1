# ---------------------------------------------------------------------------
# top_stage_check_inverted_enable.tcl : one scan flop's SE behind an inverter
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: is not driven by scan_en through buffers
# A new inverter between the scan_en tree and the SE pin of one top scan flop
# leaves that pin as untimed as before, so only its driver tells it apart.

set block [ord::get_db_block]
set flop  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [string match scan_en_tree* [[$enable getNet] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "top_stage_check_inverted_enable: no top scan flop on the scan_en tree"
}

set tree     [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] inverted_scan_enable]
set inverted [odb::dbNet_create $block inverted_scan_enable]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $tree
[$inverter findITerm Y] connect $inverted
$enable disconnect
$enable connect $inverted
