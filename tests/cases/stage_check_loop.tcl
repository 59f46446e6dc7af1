# ---------------------------------------------------------------------------
# stage_check_loop.tcl : one NAND gate's input A tied to its own output
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: combinational loop

set gate {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match NAND2x1_* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "stage_check_loop: no NAND2x1 gate in the tile"
}

set output [$gate findITerm Y]
set input  [$gate findITerm A]
$input disconnect
$input connect [$output getNet]
