# ---------------------------------------------------------------------------
# stage_check_overlap.tcl : one standard cell placed on top of another
# ---------------------------------------------------------------------------
# check: check_legal
# fails: the placement is not legal
# The first inverter takes the place and orientation of the first two-input
# NAND gate, on a legal site but over that gate.

set inverter {}
set gate     {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$inverter eq "" && [string match INVx1_* $master]} { set inverter $inst }
  if {$gate eq "" && [string match NAND2x1_* $master]}    { set gate $inst }
}
if {$inverter eq "" || $gate eq ""} {
  error "stage_check_overlap: no INVx1 cell or no NAND2x1 gate in the tile"
}

$inverter setOrient [$gate getOrient]
$inverter setLocation {*}[$gate getLocation]
