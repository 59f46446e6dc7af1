# ---------------------------------------------------------------------------
# assertion_gate_held_open.sed : tile gate follows TCLK_EN alone
# ---------------------------------------------------------------------------
# file: rtl/ufd_tile_boundary.sv
# run: test=directed
# fails: clock_held_open
s/^\(  assign clock_enable = power_tclk_en\) && .*;$/\1;/
