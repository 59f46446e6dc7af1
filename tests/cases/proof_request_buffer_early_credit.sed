# ---------------------------------------------------------------------------
# proof_request_buffer_early_credit.sed : request credit returned on arrival
# ---------------------------------------------------------------------------
# fails: credits_conserved
s/msg_in_req_credit <= req_pop;/msg_in_req_credit <= req_in_valid;/
