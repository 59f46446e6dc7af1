# ---------------------------------------------------------------------------
# assertion_lack_for_read.sed : every request is answered with LACK
# ---------------------------------------------------------------------------
# file: rtl/ufd_link_port.sv
# run: test=directed
# fails: answer_expected
s/assign answer     = head_is_link/assign answer     = head_valid/
