# ---------------------------------------------------------------------------
# global_place.tcl : spine regions by unit, then global placement
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 6_scan_swap

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Unit queries
# ---------------------------------------------------------------------------
# Cells of one unit, by the instance path that synthesis keeps in their names.
proc unit_cells {unit} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first "$unit." $name] == 0 || [string first "$unit/" $name] == 0} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "global_place: no cells of $unit"
  }
  return $cells
}

proc unit_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Width in database units of a region of the given height that holds the cells at the
# region fill, and at least the minimum width.
proc region_width {cells height} {
  global region_fill minimum_width
  return [expr {max([unit_area $cells] / $region_fill / $height, $minimum_width)}]
}

# An inclusive region of one box for the cells of a unit: they stay inside it during
# global placement, and other cells may join them there.
proc make_region {name cells x1 y1 x2 y2} {
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {int($value)} }] x1 y1 x2 y2
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "global_place: region %-12s %6d cells  x %7.2f .. %7.2f  y %7.2f .. %7.2f um" \
          $name [llength $cells] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] \
          [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Each boundary unit takes the strip of the spine along its tile's pin edge, at least a
# fifth of the spine tall. The other units share the middle band, in the order of the
# data flow: ingress and APB at the west end beside their pins, crossbar and window
# controller at the centre, collector at the east end.
set region_fill    0.40
set minimum_width  [ord::microns_to_dbu 25.0]

lassign [spine_box] spine_left spine_bottom spine_right spine_top
set strip_height [expr {($spine_top - $spine_bottom) / 5}]

foreach inst [tile_instances] {
  set index [tile_index $inst]
  set cells [unit_cells u_boundary_$index]
  set box   [$inst getBBox]
  set height [expr {max($strip_height, [unit_area $cells] / $region_fill / [$box dx])}]
  if {[$inst getOrient] eq "R0"} {
    make_region boundary_$index $cells [$box xMin] $spine_bottom [$box xMax] [expr {$spine_bottom + $height}]
  } else {
    make_region boundary_$index $cells [$box xMin] [expr {$spine_top - $height}] [$box xMax] $spine_top
  }
}

set band_bottom [expr {$spine_bottom + $strip_height}]
set band_top    [expr {$spine_top - $strip_height}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_height [expr {$band_top - $band_bottom}]
set half_height [expr {$band_height / 2}]
set centre      [expr {($spine_left + $spine_right) / 2}]

# West end: the syndrome ingress in the south half beside its pins, APB in the north half.
set cells [unit_cells u_ingress]
set width [region_width $cells $half_height]
make_region ingress $cells $spine_left $band_bottom [expr {$spine_left + $width}] $band_middle

set cells [unit_cells u_apb_regs]
set width [region_width $cells $half_height]
make_region apb $cells $spine_left $band_middle [expr {$spine_left + $width}] $band_top

# Centre: the crossbar over the middle band, the window controller in its north half.
set cells [unit_cells u_xbar]
set width [region_width $cells $band_height]
make_region xbar $cells [expr {$centre - $width / 2}] $band_bottom [expr {$centre + $width / 2}] $band_top

set cells [unit_cells u_window_ctrl]
set width [region_width $cells $half_height]
make_region window_ctrl $cells [expr {$centre - $width / 2}] $band_middle [expr {$centre + $width / 2}] $band_top

# The clk reset synchronizer drives every register of the top; at the centre of the
# spine its tree reaches both ends in half the distance. Its input, rst_n, is bounded
# by a full clk cycle from the west edge.
set cells [unit_cells u_sync_rst]
make_region reset $cells [expr {$centre - $minimum_width / 2}] $band_bottom \
  [expr {$centre + $minimum_width / 2}] $band_top

# East end: the correction collector beside its pins.
set cells [unit_cells u_collector]
set width [region_width $cells $band_height]
make_region collector $cells [expr {$spine_right - $width}] $band_bottom $spine_right $band_top

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.55

# The regions guide global placement only. They go once it is done, because repair
# buffers join no group and found no room inside them, and legalization then moves
# cells only as far as it must.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Cells that placement and repair added join their supplies.
global_connect
check_supplies 7_global_place
report_stage 7_global_place
save_stage 7_global_place
