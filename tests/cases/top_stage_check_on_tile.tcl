# ---------------------------------------------------------------------------
# top_stage_check_on_tile.tcl : one standard cell moved onto a tile
# ---------------------------------------------------------------------------
# check: check_legal
# fails: the placement is not legal
# The cell keeps the site and row pitch of the spine, but stands in the middle
# of the first tile, where no row is, so it stands on no site.

set block [ord::get_db_block]
set row   [lindex [$block getRows] 0]
set site  [$row getSite]
lassign [$row getOrigin] row_x row_y

set cell {}
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "top_stage_check_on_tile: no INVx1 cell in the top"
}

set tile     [[lindex [tile_instances] 0] getBBox]
set middle_x [expr {([$tile xMin] + [$tile xMax]) / 2}]
set middle_y [expr {([$tile yMin] + [$tile yMax]) / 2}]
set x [expr {$row_x + ($middle_x - $row_x) / [$site getWidth] * [$site getWidth]}]
set y [expr {$row_y + ($middle_y - $row_y) / [$site getHeight] * [$site getHeight]}]
$cell setLocation $x $y
