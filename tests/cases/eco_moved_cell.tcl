# ---------------------------------------------------------------------------
# eco_moved_cell.tcl : the two inverters and one base cell moved
# ---------------------------------------------------------------------------
# fails: cells
# The first logic cell with a filler on its east side trades places with
# that filler, which keeps the placement legal but is no metal-only change.
redrive _05882_ {spare_1_1_inv_0 spare_1_1_inv_1}

set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict set fillers "[[$inst getBBox] xMin] [[$inst getBBox] yMin]" $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set key "[[$inst getBBox] xMax] [[$inst getBBox] yMin]"
  if {![dict exists $fillers $key]} continue
  set filler [dict get $fillers $key]
  set dbu [$block getDbUnitsPerMicron]
  move_cell [$inst getName] [expr {double([[$filler getMaster] getWidth]) / $dbu}] 0
  move_cell [$filler getName] [expr {-double([$master getWidth]) / $dbu}] 0
  set moved 1
  break
}
if {!$moved} {
  error "eco_moved_cell: no logic cell with a filler on its east side"
}
