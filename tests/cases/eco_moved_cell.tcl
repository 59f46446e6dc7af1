# ---------------------------------------------------------------------------
# eco_moved_cell.tcl : the two inverters and one base cell moved
# ---------------------------------------------------------------------------
# check: metal_only
# fails: cells
# The first logic cell with a filler on its east side trades places with
# that filler, which keeps the placement legal but is no metal-only change.
redrive _20275_ {spare_1_1_inv_0 spare_1_1_inv_1}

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
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$filler getMaster] getWidth]}] $y
  $filler setLocation $x $y
  puts "eco_moved_cell: [$inst getName] and [$filler getName] trade places"
  set moved 1
  break
}
if {!$moved} {
  error "eco_moved_cell: no logic cell with a filler on its east side"
}
