# ---------------------------------------------------------------------------
# global_place.tcl : spine regions by unit, then global placement
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 6_scan_swap

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spans of each spine row taken by cells placed so far (taps), in database units.
set row_height_dbu [ord::microns_to_dbu $row_height]
set site_dbu       [ord::microns_to_dbu $site_width]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# The rows nearest y first, and in each a span of spare_row_width about x: each cell
# takes the first free sites to the right of the one before it.
proc place_spare_group {group x y} {
  global block taken spare_prefix spare_cells spare_tie_low spare_tie_high spare_high_pins
  global spare_row_width row_height_dbu site_dbu
  set db   [ord::get_db]
  set name [format "%s%02d" $spare_prefix $group]
  set low  [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set cells [list [list ${name}_tie_low $spare_tie_low] [list ${name}_tie_high $spare_tie_high]]
  foreach {kind master count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${name}_${kind}_$i $master]
    }
  }

  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set row_box [$row getBBox]
    list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}] $row
  }]]
  set span  [ord::microns_to_dbu $spare_row_width]
  set index 0
  foreach entry $rows {
    if {$index == [llength $cells]} break
    set row     [lindex $entry 1]
    set row_box [$row getBBox]
    set start   [expr {[$row_box xMin] + (($x - $span / 2 - [$row_box xMin]) / $site_dbu) * $site_dbu}]
    set cursor  $start
    set spans   {}
    if {[dict exists $taken [$row getName]]} {
      set spans [dict get $taken [$row getName]]
    }
    while {$index < [llength $cells]} {
      lassign [lindex $cells $index] cell_name master_name
      set master [$db findMaster $master_name]
      set width  [$master getWidth]
      foreach used [lsort -integer -index 0 $spans] {
        if {$cursor < [lindex $used 1] && $cursor + $width > [lindex $used 0]} {
          set cursor [expr {[$row_box xMin] + int(ceil(double([lindex $used 1] - [$row_box xMin]) / $site_dbu)) * $site_dbu}]
        }
      }
      if {$cursor + $width > $start + $span || $cursor + $width > [$row_box xMax]} break
      set inst [odb::dbInst_create $block $master $cell_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$row_box yMin]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        $iterm connect [expr {[[$iterm getMTerm] getName] in $spare_high_pins ? $high : $low}]
      }
      lappend spans [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]
      incr index
    }
    dict set taken [$row getName] $spans
  }
  if {$index < [llength $cells]} {
    error "global_place: spare group $name found room for $index of [llength $cells] cells"
  }
  [[$block findInst ${name}_tie_low] findITerm L] connect $low
  [[$block findInst ${name}_tie_high] findITerm H] connect $high

  # Repair would give every tied pin a tie cell of its own, so the tie nets and all
  # but the flops are dont_touch. A dont_touch flop stops the clock tree builder.
  $low  setDoNotTouch 1
  $high setDoNotTouch 1
  foreach entry $cells {
    set inst [$block findInst [lindex $entry 0]]
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
  }
  return [llength $cells]
}

# A grid over the spine, as fine as the pitch asks, each group at the centre of its
# box.
lassign [spine_box] spine_left spine_bottom spine_right spine_top
set pitch   [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double($spine_right - $spine_left) / $pitch))}]
set levels  [expr {int(ceil(double($spine_top - $spine_bottom) / $pitch))}]
set step_x  [expr {($spine_right - $spine_left) / $columns}]
set step_y  [expr {($spine_top - $spine_bottom) / $levels}]
set group   0
set spares  0
for {set column 0} {$column < $columns} {incr column} {
  for {set level 0} {$level < $levels} {incr level} {
    set x [expr {$spine_left + $column * $step_x + $step_x / 2}]
    set y [expr {$spine_bottom + $level * $step_y + $step_y / 2}]
    incr spares [place_spare_group $group $x $y]
    incr group
  }
}
puts [format "global_place: %d spare cells in %d groups, %d x %d at %.1f x %.1f um" \
        $spares $group $columns $levels [ord::dbu_to_microns $step_x] [ord::dbu_to_microns $step_y]]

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
report_spares 7_global_place
report_stage 7_global_place
save_stage 7_global_place
