# ---------------------------------------------------------------------------
# cell_report.tcl : the tile's cells by kind and stage
# ---------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/tile/open.tcl
source scripts/cell_kinds.tcl

set database [cell_report_setting CELL_REPORT_DB "$tile_dir/11_finish.odb"]
set output   [cell_report_setting CELL_REPORT_OUT "$reports/cell_report.rpt"]
set stage    [file rootname [file tail $database]]

set block [open_cell_database $database]

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
set cells       [classify $block]
set kind_totals [kind_counts $database $cells]
set total       [expr {[llength $cells] / 2}]

if {[info exists ::env(CELL_REPORT_COUNTS)] && $::env(CELL_REPORT_COUNTS) ne ""} {
  write_stage_counts $::env(CELL_REPORT_COUNTS) $stage $kind_totals
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
line "cell report of %s (%s)" $stage $database
line "%d cells without fill, decaps and taps; %d of them of no kind" $total [dict get $kind_totals other]
line ""

lassign [stage_table [cell_report_setting CELL_REPORT_STAGES ""] $stage $kind_totals] stage_names stage_counts
kind_section 1 $stage_names $stage_counts
other_section 2 $stage

file mkdir [file dirname $output]
write_text $output $text
puts -nonewline $text
