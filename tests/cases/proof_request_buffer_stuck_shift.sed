# ---------------------------------------------------------------------------
# proof_request_buffer_stuck_shift.sed : entries not shifted on a pop
# ---------------------------------------------------------------------------
# fails: entries_kept
s/req_buffer\[i\] <= req_buffer\[(i + 1) % CREDITS\];/req_buffer[i] <= req_buffer[i];/
