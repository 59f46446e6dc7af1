# ---------------------------------------------------------------------------
# assertion_read_wrong_vertex.sed : RD names a vertex of the sending tile
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: read_expected
s/{MSG_RD, cur\[8:6\], tile_id, 30'd0, cur}/{MSG_RD, cur[8:6], tile_id, 30'd0, tile_id, cur[5:0]}/
