# ---------------------------------------------------------------------------
# scan_flush_tile_cut.sed : a tile chain cut, one flop's SI on its D
# ---------------------------------------------------------------------------
# level: tile
# fails: chain 3, flops
# The 727th flop of chain 3 takes its own D net on SI, so the chain ends in
# functional logic and the 726 flops before it lead nowhere. The flop is named
# as in the present layout, where stitching by location put it on chain 3.
s/\(\\u_vertex_array\.g_edge\[31\]\.weight\[2\]\$_SDFFE_PP0P_  ([^;]*\.D(\)\([^)]*\)\()[^;]*\.SI(\)[^)]*)/\1\2\3\2)/
