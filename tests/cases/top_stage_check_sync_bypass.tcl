# ---------------------------------------------------------------------------
# top_stage_check_sync_bypass.tcl : rst_n fed past the synchronizer's first flop
# ---------------------------------------------------------------------------
# check: check_constraints
# fails: u_sync_rst.sync_q
# The second flop of the rst_n synchronizer takes the net of the first flop's
# D input. Its D input is then an endpoint that nothing times, beside the
# first flop's D input, which the allowed list names.

proc find_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "top_stage_check_sync_bypass: $pattern matches [llength $found] flops"
  }
  return [lindex $found 0]
}

set first  [find_flop {u_sync_rst.meta_q*}]
set second [find_flop {u_sync_rst.sync_q*}]

set input [$second findITerm D]
$input disconnect
$input connect [[$first findITerm D] getNet]
