# ---------------------------------------------------------------------------
# assertion_gate_misses_request.sed : tile gate ignores crossbar requests
# ---------------------------------------------------------------------------
# file: rtl/dunlin_ufd.sv
# run: test=directed
# fails: offer_while_stopped
s/^\(      tile_offer\[t\] = \)xbar_req_valid\[t\] || /\1/
