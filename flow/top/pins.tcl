# ---------------------------------------------------------------------------
# pins.tcl : ports on the west and east edges beside the spine
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 3_macro_place

# ---------------------------------------------------------------------------
# Spine span
# ---------------------------------------------------------------------------
# Ports sit on the die edges where the spine meets them, beside the units they feed.
lassign [spine_box] left bottom right top
set bottom [ord::dbu_to_microns $bottom]
set top    [ord::dbu_to_microns $top]
set middle [expr {($bottom + $top) / 2}]

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# clk comes from the chip's clock receiver at the southwest corner.
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$edge_y + 2.0}]] -force_to_die_boundary

# ---------------------------------------------------------------------------
# West edge: syndrome input, APB, resets and scan inputs
# ---------------------------------------------------------------------------
# The syndrome port and rst_n take the south half, APB and its clock and reset the
# north half; scan_en and the tile chains' inputs spread over both.
set tile_chains [tcl::mathfunc::min {*}$clk_chains $pclk_chain]
set tile_inputs  {}
set tile_outputs {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  lappend tile_inputs  "$scan_input\[$chain\]"
  lappend tile_outputs "$scan_output\[$chain\]"
}

set_io_pin_constraint -pin_names [get_ports {syn_valid syn_data* syn_ready rst_n}] \
  -region left:$bottom-$middle
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_*}] \
  -region left:$middle-$top
set_io_pin_constraint -pin_names [get_ports [concat $scan_enable $tile_inputs]] \
  -region left:$bottom-$top

# ---------------------------------------------------------------------------
# East edge: corrections and the tile chains' outputs
# ---------------------------------------------------------------------------
set_io_pin_constraint -pin_names [get_ports [concat {cor_valid cor_data* cor_ready} $tile_outputs]] \
  -region right:$bottom-$top

# ---------------------------------------------------------------------------
# The top's own chains
# ---------------------------------------------------------------------------
# Each clk chain enters and leaves in its own third of the spine's height, south to
# north, since it is stitched through the band of flops between its two pins. The pclk
# chain enters beside the APB block in the north half.
set third [expr {($top - $bottom) / [llength $clk_chains]}]
set band  0
foreach chain $clk_chains {
  set low  [expr {$bottom + $band * $third}]
  set high [expr {$low + $third}]
  set_io_pin_constraint -pin_names [get_ports "$scan_input\[$chain\]"]  -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports "$scan_output\[$chain\]"] -region right:$low-$high
  incr band
}
set_io_pin_constraint -pin_names [get_ports "$scan_input\[$pclk_chain\]"]  -region left:$middle-$top
set_io_pin_constraint -pin_names [get_ports "$scan_output\[$pclk_chain\]"] -region right:$middle-$top

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
