# ---------------------------------------------------------------------------
# top_stage_check_spare_unfixed.tcl : one spare NAND2 no longer fixed
# ---------------------------------------------------------------------------
# check: report_spares
# fails: spare_00_nand_0 is PLACED
# Placement could then move the spare, and a metal-only change could no
# longer count on where it stands.

set spare [[ord::get_db_block] findInst spare_00_nand_0]
if {$spare eq "NULL"} {
  error "top_stage_check_spare_unfixed: no cell spare_00_nand_0"
}
$spare setPlacementStatus PLACED
