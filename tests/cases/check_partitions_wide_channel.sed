# ---------------------------------------------------------------------------
# check_partitions_wide_channel.sed : tiles 1 and 5 moved 3 um east
# ---------------------------------------------------------------------------
# level: top
# fails: channels
/^ *- u_tile_[15] dunlin_tile / s/( 105840 /( 108840 /
