# ---------------------------------------------------------------------------
# scan_flush_tile_inverter.sed : an inverter added into a tile chain
# ---------------------------------------------------------------------------
# level: tile
# fails: chain 3
# An inverter stands before SI of one flop of chain 3 (named as in the present
# layout), so the chain's polarity is no longer that of its flops.
s/\n wire /\n wire scan_flush_case_inverted;\n wire /
s/\(\\u_vertex_array\.g_edge\[71\]\.weight\[0\]\$_SDFFE_PP0P_  ([^;]*\.SI(\)\([^)]*\)\()[^;]*;\)/\1scan_flush_case_inverted\3\n INVx1_ASAP7_75t_R scan_flush_case_inverter (.A(\2),\n    .Y(scan_flush_case_inverted));/
