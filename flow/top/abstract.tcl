# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the routed top for the chip
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

set log {}
tee -variable log -append read_kit
tee -variable log -append [list read_db $top_dir/final.odb]

# Every layer in use is blocked over the whole die, M1 to M9 and the implants,
# so the chip routes no wire over the block and reaches the signal pins from
# beyond the west and east edges. The M9 straps stay as the supply pins.
set lef $top_dir/dunlin_ufd.lef
tee -variable log -append [list write_abstract_lef -bloat_occupied_layers $lef]

set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
if {[llength $faults]} {
  file delete $lef
  error "abstract: [llength $faults] warnings, the first: [lindex $faults 0]"
}
