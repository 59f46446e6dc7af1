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
# north half; the scan inputs spread over both.
set_io_pin_constraint -pin_names [get_ports {syn_valid syn_data* syn_ready rst_n}] \
  -region left:$bottom-$middle
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_*}] \
  -region left:$middle-$top
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in*}] \
  -region left:$bottom-$top

# ---------------------------------------------------------------------------
# East edge: corrections and scan outputs
# ---------------------------------------------------------------------------
set_io_pin_constraint -pin_names [get_ports {cor_valid cor_data* cor_ready scan_out*}] \
  -region right:$bottom-$top

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
