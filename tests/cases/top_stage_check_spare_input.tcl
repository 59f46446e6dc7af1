# ---------------------------------------------------------------------------
# top_stage_check_spare_input.tcl : a free spare's input on a logic net
# ---------------------------------------------------------------------------
# check: report_spares
# fails: spare_00_nand_0 has an input off its tie cells
# Input A of a spare NAND2 leaves its tie net for the net of the rst_n port,
# while its output stays open, so the spare is free but no longer tied.

set block [ord::get_db_block]
set spare [$block findInst spare_00_nand_0]
set net   [[$block findBTerm rst_n] getNet]
if {$spare eq "NULL" || $net eq "NULL"} {
  error "top_stage_check_spare_input: no cell spare_00_nand_0 or no rst_n net"
}
set input [$spare findITerm A]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $net
