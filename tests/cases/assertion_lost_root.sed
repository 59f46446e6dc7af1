# ---------------------------------------------------------------------------
# assertion_lost_root.sed : lost roots point to themselves again at REFRESH
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: lost_root
# The first LOAD arm is that of the parent pointers. The root flags keep
# theirs, so a vertex that lost a link stays marked as lost.
0,/end else if (load) begin/s//end else if (load || refresh) begin/
