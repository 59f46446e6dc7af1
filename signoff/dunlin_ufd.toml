# ---------------------------------------------------------------------------
# dunlin_ufd.toml : sign-off of the top level with its eight tiles
# ---------------------------------------------------------------------------

# The bump feed points are generated from the power grid (make top-bump-map).
include = ["signoff/dunlin_ufd.limits.toml", "signoff/dunlin_ufd.bumps.toml"]
design  = "designs/dunlin_ufd.json"

# The top is large and its tiles are read as macros; every tool gets four times its
# usual time.
patience = 4

# The routed top (make top-gds); -D layout=9_detail_place points the layout checks at
# the placed design.
[vars]
layout = "final"

[files]
synth = "build/top/1_synth.v"
def   = "build/top/$layout.def"
gds   = "build/top/$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# One constraints file; SIGNOFF_MODE selects the clocks and the case analysis.
[[mode]]
name = "func"
sdc  = ["constraints/dunlin_ufd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunlin_ufd.sdc"]

[[mode]]
name = "array_off"
sdc  = ["constraints/dunlin_ufd.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is timed in every mode. The limits give the functional ports their budgets
# outside shift and the scan ports theirs in shift; in the other modes each keeps the
# same budget, and the scan ports take the syndrome's.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "array_off"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "syn_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "cor_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
# The hardened tile, from its own flow; each view is written at one corner.
[[macro]]
name = "dunlin_tile"
lef  = "build/tile/dunlin_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/dunlin_tile_slow.lib", typical = "build/tile/dunlin_tile_typical.lib", fast = "build/tile/dunlin_tile_fast.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The APB slave on pclk hands every access to the registers on clk with a request and
# an acknowledge, each through a two-flop synchronizer; the address, data and read value
# are held while they cross.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "board resets, each through a two-flop synchronizer in its own domain"

# Outside shift the constraints leave the scan inputs' setup unchecked, so they count as
# asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func", "array_off"]
reason = "scan_en is 0 outside shift, so every scan flop takes its functional data and the chain inputs carry nothing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_q*"]
reason = "APB request from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.ack_q*", "u_apb_regs.engaged_q*", "u_apb_regs.reset_flag_q*"]
reason = "acknowledge, engaged and reset flags from clk back into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.addr_q*", "u_apb_regs.write_q*", "u_apb_regs.wdata_q*"]
reason = "held on pclk from the request until the acknowledge; clk reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.rdata_q*", "u_apb_regs.rerror_q*"]
reason = "written on clk when the request is seen, before the acknowledge rises, and held until the next request, since a clk reset clears them only once the synchronized request is low; pclk reads them only after the synchronized acknowledge, while its request is still high"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The peak workload: the syndrome stream at a 1% error rate, every tile growing on
# every step. The window holds the decoding of its windows back to back and not the
# weight load before them.
[power]
workload = "test=peak_workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The tile chains 0 to 31 are wired in the RTL through the tiles. The top's chains 32 to
# 35 are tied in the RTL and stitched in the layout, with the scan_en tree that drives
# the top's scan flops.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
          "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage  = "layout"
reason = "scan flops replace the top's flops after the floorplan; after global placement they are stitched by location into chains 32 to 34 of the clk registers and chain 35 of the pclk registers, and scan_en reaches them through a buffer tree; the RTL leaves scan_in[35:32] unread and ties scan_out[35:32] low"
