# ---------------------------------------------------------------------------
# dunlin_tile.toml : sign-off of the decoder tile partition
# ---------------------------------------------------------------------------

include = "signoff/dunlin_tile.limits.toml"
design  = "designs/dunlin_tile.json"

# The flow ends at detailed placement for now; final.def and final.gds are
# the names that the routed stages will write.
[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# One constraints file; SIGNOFF_MODE selects the clock and case analysis.
[[mode]]
name = "func"
sdc  = ["constraints/dunlin_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunlin_tile.sdc"]

[[mode]]
name = "array_off"
sdc  = ["constraints/dunlin_tile.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top's share of each port path, in percent of the period and counted
# from the mean clock arrival; the constraints derive them. Drivers and loads
# are the top's own limits.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name       = "nbr_*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = "rst_n"
input_pct  = [0.0, 30.0]

[[timing.port]]
name       = "tile_id*"
input_pct  = [0.0, 30.0]

[[timing.port]]
name       = "cmd_*"
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = "msg_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "rpt_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "sts_*"
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"
