# ---------------------------------------------------------------------------
# dunlin_ufd_operating.toml : top power at the operating point
# ---------------------------------------------------------------------------

# Placement, power and goals, beside the top's sign-off in dunlin_ufd.toml
# (make signoff-top-operating). Design, layout, modes and tile are those of
# dunlin_ufd.toml. The last include is written by scripts/tile_operating_power.py
# from the tile's operating run, and gives each tile's power.
include = ["signoff/dunlin_ufd_operating.limits.toml", "signoff/dunlin_ufd.bumps.toml",
           "build/signoff-power/dunlin_tile_power.toml"]
design  = "designs/dunlin_ufd.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dunlin_ufd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunlin_ufd.sdc"]

[[mode]]
name = "array_off"
sdc  = ["constraints/dunlin_ufd.sdc"]

[[macro]]
name = "dunlin_tile"
lef  = "build/tile/dunlin_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/dunlin_tile_slow.lib", typical = "build/tile/dunlin_tile_typical.lib", fast = "build/tile/dunlin_tile_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
          "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage  = "layout"
reason = "scan flops replace the top's flops after the floorplan; after global placement they are stitched by location into chains 32 to 34 of the clk registers and chain 35 of the pclk registers, and scan_en reaches them through a buffer tree; the RTL leaves scan_in[35:32] unread and ties scan_out[35:32] low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The 0.5% stream with one round every 900 clk cycles, over whole window periods with
# the idle time between the windows.
[power]
workload = "test=sustained +round_period_cycles=900"
from_ns  = "operating_start_ns"
to_ns    = "operating_end_ns"
