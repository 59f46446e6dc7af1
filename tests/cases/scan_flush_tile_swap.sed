# ---------------------------------------------------------------------------
# scan_flush_tile_swap.sed : two tile chains swap their second halves
# ---------------------------------------------------------------------------
# level: tile
# fails: chain 0, chain 2
# A flop of chain 0 and one of chain 2 (named as in the present layout)
# exchange their SI nets, so scan_out[0] carries the pattern of scan_in[2]
# and scan_out[2] that of scan_in[0].
s/\(\\u_merge_arbiter\.size\[16\]\[1\]\$_SDFFE_PP0P_  ([^;]*\.SI(\)\([^)]*\)\(.*\\u_vertex_array\.g_edge\[52\]\.weight\[2\]\$_SDFFE_PP0P_  ([^;]*\.SI(\)\([^)]*\)/\1\4\3\2/
