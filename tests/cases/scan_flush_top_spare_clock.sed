# ---------------------------------------------------------------------------
# scan_flush_top_spare_clock.sed : one spare flop clocked by rst_n
# ---------------------------------------------------------------------------
# level: top
# fails: flops
# The first spare flop's clock pin leaves its tie net for rst_n, which shift
# mode does not hold, so the flop could shift and counts as one on no chain.
s/\(spare_00_flop_0 (\.CLK(\)spare_00_low)/\1rst_n)/
