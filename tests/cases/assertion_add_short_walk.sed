# ---------------------------------------------------------------------------
# assertion_add_short_walk.sed : an add walk ends at its first remote vertex
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: add_on_root
# The walk stays on the vertex that it read, which is not a root when the
# answer says so, and sends its ADD there.
s/if (ptr_valid && !ptr_root) begin/if (ptr_valid \&\& !ptr_root \&\& job != JOB_ADD) begin/
s/^\( *\)if (ptr_root) begin/\1if (ptr_root || job == JOB_ADD) begin/
