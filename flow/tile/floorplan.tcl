# ---------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, tracks, pins and taps
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl

open_netlist $tile_dir/1_synth.v
check_constraints 2_floorplan

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
if {$site eq "NULL"} {
  error "floorplan: no site $site_name in the cell LEFs"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core of the frozen outline. The goal that the synthesized area, grown as
# layout grew it, gives at the routed use is reported beside it.
set synth_area [cell_area]
set core_goal  [expr {$synth_area * $layout_growth / $routed_util}]
set rows       $core_rows
set sites      $core_sites
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set die_width  [expr {$margin_west + $core_width + $margin_east}]
set die_height [expr {$margin_south + $core_height + $margin_north}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_west $margin_south \
                   [expr {$margin_west + $core_width}] [expr {$margin_south + $core_height}]]

set routed_use [expr {$synth_area * $layout_growth / ($core_width * $core_height)}]
set outline [open $reports/2_floorplan.outline.rpt w]
foreach channel [list stdout $outline] {
  puts $channel [format "synth_area_um2   %10.1f" $synth_area]
  puts $channel [format "core_goal_um2    %10.1f" $core_goal]
  puts $channel [format "core_um          %10.3f x %.3f (%d sites, %d rows)" $core_width $core_height $sites $rows]
  puts $channel [format "die_um           %10.3f x %.3f" $die_width $die_height]
  puts $channel [format "routed_use_pct   %10.1f" [expr {100.0 * $routed_use}]]
}
close $outline

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
# Each layer's tracks follow its own pitch in its direction and the pitch of
# the layer below across it, a quarter pitch from the die's corner. M2 repeats
# with the rows: the first and last track of a row stand FIRSTLASTPITCH
# (0.045 um) from its edges and the others 0.036 um apart, seven to a row.
set below ""
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name  [$layer getName]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set cross [expr {$below eq "" ? $pitch : $below}]
  if {$name eq "M2"} {
    set first 0.045
    set count [expr {int(round(($row_height - 2 * $first) / $pitch)) + 1}]
    for {set i 0} {$i < $count} {incr i} {
      make_tracks M2 -x_pitch $cross -x_offset [expr {$cross / 4}] \
        -y_pitch $row_height -y_offset [expr {$first + $i * $pitch}]
    }
    make_tracks M2 -x_pitch $cross -x_offset [expr {$cross / 4}] \
      -y_pitch $row_height -y_offset $row_height
  } elseif {[$layer getDirection] eq "VERTICAL"} {
    make_tracks $name -x_pitch $pitch -x_offset [expr {$pitch / 4}] \
      -y_pitch $cross -y_offset [expr {$cross / 4}]
  } else {
    make_tracks $name -x_pitch $cross -x_offset [expr {$cross / 4}] \
      -y_pitch $pitch -y_offset [expr {$pitch / 4}]
  }
  set below $pitch
  if {$name eq $top_layer} break
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pins stand on the pin layer's tracks along the north edge, a fixed number of
# tracks apart, with a gap between groups. clk takes the track nearest the
# middle; the west groups run westward from it and the east groups eastward.
set layer     [$tech findLayer $pin_layer]
set pitch     [$layer getPitch]
set offset    [expr {$pitch / 4}]
set die       [$block getDieArea]
set edge_y    [expr {double([$die yMax]) / $dbu}]
set middle    [expr {int(round((([$die xMin] + [$die xMax]) / 2.0 - $offset) / $pitch))}]
set first     [expr {int(ceil(([$die xMin] + $pin_keepout * $dbu - $offset) / double($pitch)))}]
set last      [expr {int(floor(([$die xMax] - $pin_keepout * $dbu - $offset) / double($pitch)))}]
set reach     [expr {min($middle - $first, $last - $middle)}]

proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      error "floorplan: pin pattern $pattern names no port"
    }
    lappend ports {*}$found
  }
  return $ports
}

set west_groups [lmap group $pins_west { group_ports $group }]
set east_groups [lmap group $pins_east { group_ports $group }]

set spans {}
foreach groups [list $west_groups $east_groups] {
  set count [llength [concat {*}$groups]]
  lappend spans [expr {($reach - $pin_group_gap * [llength $groups]) / $count}]
}
set step [tcl::mathfunc::min {*}$spans]
if {$step < 2} {
  error "floorplan: [llength [get_ports *]] pins do not fit on the north edge ($step tracks apart)"
}

proc place_on_track {port track} {
  place_pin -pin_name $port -layer $::pin_layer -force_to_die_boundary \
    -location [list [expr {($track * $::pitch + $::offset) / double($::dbu)}] $::edge_y]
}

set placed [list $pins_middle]
place_on_track $pins_middle $middle

set track $middle
foreach group [lreverse $west_groups] {
  foreach port [lreverse $group] {
    incr track -$step
    place_on_track $port $track
    lappend placed $port
  }
  incr track -$pin_group_gap
}

set track $middle
foreach group $east_groups {
  foreach port $group {
    incr track $step
    place_on_track $port $track
    lappend placed $port
  }
  incr track $pin_group_gap
}

set missing {}
foreach port [lmap port [get_ports *] { get_full_name $port }] {
  if {$port ni $placed} { lappend missing $port }
}
if {[llength $missing]} {
  error "floorplan: ports in no pin group: $missing"
}
puts "pins: [llength $placed] on $pin_layer along the north edge, $step tracks apart"

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 2_floorplan
