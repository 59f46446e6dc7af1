# ---------------------------------------------------------------------------
# eq_netlist.tcl : placed tile netlist for eqcheck, scan outputs removed
# ---------------------------------------------------------------------------

read_db $::env(TILE_STAGE)
set block [ord::get_db_block]

# The scan outputs leave the comparison; the RTL ties them low.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 4} {
  error "eq_netlist: $removed scan outputs removed, 4 expected"
}

# Taps are physical only.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(TILE_NETLIST)
