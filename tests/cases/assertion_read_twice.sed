# ---------------------------------------------------------------------------
# assertion_read_twice.sed : the walk stays in WALK after a remote read
# ---------------------------------------------------------------------------
# file: rtl/ufd_parent_table.sv
# run: test=directed
# fails: pointer_expected
# The engine then sends the read again and meets its answer outside
# WAIT_PTR.
s/^\( *\)state <= ENGINE_WAIT_PTR;/\1state <= ENGINE_WALK;/
