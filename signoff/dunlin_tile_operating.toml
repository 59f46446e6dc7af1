# ---------------------------------------------------------------------------
# dunlin_tile_operating.toml : tile power at the operating point
# ---------------------------------------------------------------------------

# Placement, power and goals, beside the tile's sign-off in dunlin_tile.toml
# (make signoff-tile-operating). Design, layout and modes are those of
# dunlin_tile.toml.
include = "signoff/dunlin_tile_operating.limits.toml"
design  = "designs/dunlin_tile.json"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dunlin_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunlin_tile.sdc"]

[[mode]]
name = "array_off"
sdc  = ["constraints/dunlin_tile.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The 0.5% stream with one round every 900 clk cycles, tile 0, over whole window
# periods with the idle time between the windows.
[power]
workload = "test=sustained +round_period_cycles=900"
from_ns  = "operating_start_ns"
to_ns    = "operating_end_ns"
