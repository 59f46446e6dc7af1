# ---------------------------------------------------------------------------
# check_views_setup_shift.awk : cor_ready setup arc of the func SS view 10 ps late
# ---------------------------------------------------------------------------
# view: func_slow
# fails: setup of cor_ready on clk
# Every value of the setup_rising tables under pin cor_ready gains 10 ps; the
# rest of the view is copied unchanged.

/^ *pin\("/ {
  pin = $0
  sub(/^ *pin\("/, "", pin)
  sub(/".*$/, "", pin)
  setup = 0
}
/timing\(\)/ {
  setup = 0
}
pin == "cor_ready" && /timing_type : setup_rising;/ {
  setup = 1
}
setup && /^ *(values\()?"[-0-9.,]+"/ {
  line = $0
  match(line, /"[-0-9.,]+"/)
  head = substr(line, 1, RSTART)
  tail = substr(line, RSTART + RLENGTH - 1)
  count = split(substr(line, RSTART + 1, RLENGTH - 2), values, ",")
  body = ""
  for (index_value = 1; index_value <= count; index_value++) {
    body = body (index_value > 1 ? "," : "") sprintf("%.2f", values[index_value] + 10)
  }
  print head body tail
  next
}
{
  print
}
