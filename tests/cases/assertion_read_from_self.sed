# ---------------------------------------------------------------------------
# assertion_read_from_self.sed : RD names its target tile as the source
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: request_expected
s/{MSG_RD, cur\[8:6\], tile_id, 30'd0, cur}/{MSG_RD, cur[8:6], cur[8:6], 30'd0, cur}/
