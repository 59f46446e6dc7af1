# ---------------------------------------------------------------------------
# check_partitions_wide_core.sed : one tile row added 40 um above the core
# ---------------------------------------------------------------------------
# level: tile
# fails: use
/^ROW ROW_0 / p
/^ROW ROW_0 / s/^ROW ROW_0 \([^ ]*\) \([0-9]*\) [0-9]* /ROW ROW_EXTRA \1 \2 130000 /
