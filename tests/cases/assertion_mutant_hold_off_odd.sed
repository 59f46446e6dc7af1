# ---------------------------------------------------------------------------
# assertion_mutant_hold_off_odd.sed : hold-off count bit 0 stuck at 1
# ---------------------------------------------------------------------------
# file: rtl/ufd_tile_boundary.sv
# run: test=directed
# fails: clock_held_open
# Survivor 5 of the top's mutant draw: the count never reaches the hold-off,
# so the gate stays open and only the power changes.
s/^\(      idle_count <= \)idle_count + 4'd1;/\1(idle_count + 4'd1) | 4'd1;/
