# ---------------------------------------------------------------------------
# scan_swap.tcl : the top's flops swapped for their scan twins
# ---------------------------------------------------------------------------

source flow/top/setup.tcl

open_stage 5_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# A scan twin has the pins of its flop and SE and SI besides, so each flop is made
# anew under its own name on the same nets. SE and SI stay open until the chains and
# the scan_en tree are made by location after global placement, which so never sees
# the enable's thousands of loads.
set swapped 0
set strays  {}
foreach inst [$block getInsts] {
  if {[string match "$spare_prefix*" [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind flavour]} continue
  if {![dict exists $scan_twins $kind]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $kind]} { lappend strays [$inst getName] }
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $kind]_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin of [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set place  [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$place
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}

# The tiles' clock gates stay; any other flop or latch left, spares aside, has no scan
# twin.
if {[llength $strays]} {
  error "scan_swap: [llength $strays] flops have no scan twin, such as [lrange $strays 0 4]"
}
if {!$swapped} {
  error "scan_swap: no flop found to swap"
}

global_connect
check_supplies 6_scan_swap

set scan_report [open $reports/6_scan_swap.rpt w]
foreach channel [list stdout $scan_report] {
  puts $channel "scan_swap: $swapped flops swapped for their scan twins"
}
close $scan_report

save_stage 6_scan_swap
