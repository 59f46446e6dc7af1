# ---------------------------------------------------------------------------
# dunlin_tile.toml : sign-off of the decoder tile partition
# ---------------------------------------------------------------------------

include = "signoff/dunlin_tile.limits.toml"
design  = "designs/dunlin_tile.json"

# The routed, repaired and filled tile (make tile-gds); -D layout=eco/final
# points the layout checks at a metal-only change of it (make tile-eco).
[vars]
layout = "final"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/$layout.def"
gds   = "build/tile/$layout.gds"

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
# Power
# ---------------------------------------------------------------------------
# The peak workload of tile 0, counted over the decoding of its windows back to
# back and not over the weight load before them.
[power]
workload = "test=peak_workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------
# The command word is the top's 64-bit word; the tile's commands use bits 41 to 0.
[[allow]]
what   = "unread_input"
names  = ["cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]",
          "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]",
          "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]",
          "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
          "cmd_data[62]", "cmd_data[63]"]
reason = "the top's command word is 64 bits wide and the tile's commands use bits 41 to 0 only; the tile boundary drives the rest low"

# A request names vertices of the receiving tile and its source; the destination field
# has been spent by the crossbar, and the payload ends at bit 14.
[[allow]]
what   = "unread_input"
names  = ["msg_in_req_data[15]", "msg_in_req_data[16]", "msg_in_req_data[17]",
          "msg_in_req_data[18]", "msg_in_req_data[19]", "msg_in_req_data[20]",
          "msg_in_req_data[21]", "msg_in_req_data[22]", "msg_in_req_data[23]",
          "msg_in_req_data[24]", "msg_in_req_data[25]", "msg_in_req_data[26]",
          "msg_in_req_data[27]", "msg_in_req_data[28]", "msg_in_req_data[29]",
          "msg_in_req_data[30]", "msg_in_req_data[31]", "msg_in_req_data[32]",
          "msg_in_req_data[33]", "msg_in_req_data[34]", "msg_in_req_data[35]",
          "msg_in_req_data[36]", "msg_in_req_data[37]", "msg_in_req_data[38]",
          "msg_in_req_data[42]", "msg_in_req_data[43]", "msg_in_req_data[44]"]
reason = "a request's payload ends at bit 14 and its destination field is spent by the crossbar before the tile; these bits carry 0 or the routed destination"

# A response's source and destination are spent by the crossbar, and its widest field
# ends at bit 35.
[[allow]]
what   = "unread_input"
names  = ["msg_in_rsp_data[36]", "msg_in_rsp_data[37]", "msg_in_rsp_data[38]",
          "msg_in_rsp_data[39]", "msg_in_rsp_data[40]", "msg_in_rsp_data[41]",
          "msg_in_rsp_data[42]", "msg_in_rsp_data[43]", "msg_in_rsp_data[44]"]
reason = "a response's source and destination fields are spent by the crossbar and its fields end at bit 35, so the tile reads no bit from 36 to 44"

