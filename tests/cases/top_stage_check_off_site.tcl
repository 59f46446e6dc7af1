# ---------------------------------------------------------------------------
# top_stage_check_off_site.tcl : one standard cell moved off the site grid
# ---------------------------------------------------------------------------
# check: check_legal
# fails: the placement is not legal
# The cell moves east by a quarter of a site, so that it stands on no site.

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

set cell {}
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "top_stage_check_off_site: no INVx1 cell in the top"
}

lassign [$cell getLocation] x y
$cell setLocation [expr {$x + [$site getWidth] / 4}] $y
