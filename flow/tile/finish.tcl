# ---------------------------------------------------------------------------
# finish.tcl : repair on extracted wires, fill and the final tile
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_built_stage $tile_dir/10_detail_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
remove_fillers
set places_before [instance_places]
set pins_before   [net_pins]

source $::env(REPAIR_HOOK)
global_route -start_incremental
repair_timing -setup -setup_margin $finish_setup_margin {*}$setup_by_need
repair_timing -hold  -hold_margin  $hold_margin {*}$hold_by_need
detailed_placement

set places_after [instance_places]
set touched {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "finish: [dict size $touched] nets touched by the repair, $destroyed wires taken out"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routes and fill
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $reports/11_finish.drc.rpt \
  -verbose              1
filler_placement $fill_cells
global_connect

set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $reports/11_finish.drc.rpt]]]]
puts "finish: $markers markers left by the router"
check_antennas -report_file $reports/11_finish.antenna.rpt
check_legal 11_finish
check_supplies 11_finish
check_constraints 11_finish

# ---------------------------------------------------------------------------
# Final tile
# ---------------------------------------------------------------------------
# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
save_stage 11_finish
write_db      $tile_dir/final.odb
write_def     $tile_dir/final.def
write_verilog $tile_dir/final.v

extract_parasitics -ext_model_file $rules
write_spef $tile_dir/final.spef
report_stage 11_finish extracted
set summary [open $reports/11_finish.summary.rpt a]
foreach channel [list stdout $summary] {
  puts $channel [format "%-16s %s" router_markers $markers]
  puts $channel [format "%-16s %s" eco_nets [dict size $touched]]
}
close $summary
if {$markers > 0} {
  error "finish: $markers markers left by the router (see $reports/11_finish.drc.rpt)"
}
