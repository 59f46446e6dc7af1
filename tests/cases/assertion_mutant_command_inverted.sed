# ---------------------------------------------------------------------------
# assertion_mutant_command_inverted.sed : command register inverted in work
# ---------------------------------------------------------------------------
# file: rtl/ufd_tile_boundary.sv
# run: test=directed
# fails: clock_held_open
# Survivor 92 of the top's mutant draw: the tile counts as busy whenever its
# command register is clear, so the gate stays open and only the power changes.
s/^\(  assign tile_work = cmd_valid || \)cmd_valid_q ||/\1!cmd_valid_q ||/
