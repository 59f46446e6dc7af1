# ---------------------------------------------------------------------------
# assertion_add_wrong_tile.sed : ADD names the root in the sending tile
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: add_expected
# The root's index is kept, so the arbiter still finds a root there.
s/{MSG_ADD, cur\[8:6\], tile_id, cur, 10'd0, payload}/{MSG_ADD, cur[8:6], tile_id, tile_id, cur[5:0], 10'd0, payload}/
