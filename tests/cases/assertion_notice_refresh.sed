# ---------------------------------------------------------------------------
# assertion_notice_refresh.sed : every tile broadcasts a notice at REFRESH
# ---------------------------------------------------------------------------
# file: rtl/ufd_link_port.sv
# run: test=directed
# fails: notice_expected
s/^\(  assign ntc_send *= link_notice_valid || add_notice_valid\);/\1 || refresh;/
