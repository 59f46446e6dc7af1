# ---------------------------------------------------------------------------
# assertion_pointer_from_self.sed : PTR names the requester as its source
# ---------------------------------------------------------------------------
# file: rtl/ufd_link_port.sv
# run: test=directed
# fails: response_expected
s/: {MSG_PTR, answer_dst, tile_id, /: {MSG_PTR, answer_dst, answer_dst, /
