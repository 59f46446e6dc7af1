# ---------------------------------------------------------------------------
# assertion_link_in_find.sed : FIND links pairs whose loser is remote
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: link_expected
# A local link in FIND would broadcast its notice without any LINK message and
# meet notice_expected first, so only pairs whose loser lies in another tile
# are linked. The loser is chosen as in DECIDE.
s/end else if (cur == root_first || job == JOB_FIND) begin/end else if (cur == root_first || (job == JOB_FIND \&\& ({size_first, root_first} < {root_size, cur} ? root_first[8:6] : cur[8:6]) == tile_id)) begin/
