# ---------------------------------------------------------------------------
# stage_check_rail_cut.tcl : the middle VDD rail cut from the M5 straps
# ---------------------------------------------------------------------------
# check: check_supplies
# fails: VDD grid is not in one piece
# Every via above M1 at the height of the VDD rail nearest the core's middle
# is removed. The M1 and M2 rails of that row, and the cells on them, then
# form a part of the grid of their own.

set block  [ord::get_db_block]
set net    [$block findNet VDD]
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc box_centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rail nearest the middle
set rail {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
    set y [box_centre_y $box]
    if {$rail eq "" || abs($y - $middle) < abs($rail - $middle)} {
      set rail $y
    }
  }
}
if {$rail eq ""} {
  error "stage_check_rail_cut: no M2 rail on VDD"
}

# Via stacks to the straps
set cut 0
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] || [box_centre_y $box] != $rail} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M1"} continue
    odb::dbSBox_destroy $box
    incr cut
  }
}
if {$cut == 0} {
  error "stage_check_rail_cut: no via on the VDD rail at $rail"
}
