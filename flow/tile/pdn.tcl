# ---------------------------------------------------------------------------
# pdn.tcl : tile power grid, M1 and M2 rails, M5 and M6 straps
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_stage $tile_dir/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Sized for the peak of 15 mW a tile at 0.7 V, 21.4 mA over the core of
# 115 x 116 um (1.6 uA/um2), against the tile's share of the drop, 0.4% of
# 0.7 V = 2.8 mV on each of VDD and VSS. The kit's wires: M1 70 and M2 46
# ohm/um at 0.018 um, M5 0.46 and M6 0.38 ohm a square; vias V2 and V3 17,
# V4 and V5 12 ohm a cut.
#
#   rails      VDD every 0.54 um, M1 and M2 in parallel (28 ohm/um),
#              0.87 uA/um fed by M5 every 5.4 um                   0.09 mV
#   via stack  one cut each of V2, V3 and V4 (46 ohm), 4.7 uA      0.22 mV
#   M5         0.12 um wide (3.9 ohm/um), 8.6 uA/um, fed by M6
#              every 5.4 um                                        0.12 mV
#   V5         two cuts at each M5 and M6 crossing, 47 uA          0.28 mV
#   M6         0.288 um wide (1.3 ohm/um), 8.6 uA/um, fed by the
#              top's M7 at least every 10.8 um                     0.17 mV
#
# The sum, 0.9 mV, leaves two thirds of the share for local peaks of current
# and for a tile that draws more than planned. The straps take 6% of the M5
# tracks and 13% of M6, which the growth nets need.
define_pdn_grid -name tile -voltage_domains CORE -pins $top_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_m5_space \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_m6_space \
  -pitch $strap_m6_pitch -offset $strap_m6_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

check_supplies 3_pdn
save_stage 3_pdn
