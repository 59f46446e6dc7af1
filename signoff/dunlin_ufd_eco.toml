# ---------------------------------------------------------------------------
# dunlin_ufd_eco.toml : the top's metal-only change on its spare cells
# ---------------------------------------------------------------------------

# The top's own configuration, read on the changed layout of make top-eco:
#   signoff run signoff/dunlin_ufd_eco.toml -D layout=eco/final
include = ["signoff/dunlin_ufd.toml"]

# The change is made on a copy of the routed top (base.def beside the result), and
# uses only spare cells that stand in it already: no cell is added, removed or moved,
# and the cell layers stay as they were.
[frozen]
start  = "build/top/eco/base.def"
keep   = ["logic", "placement", "base_layers", "pins", "outline"]
reason = "a metal-only change: nets re-driven through spare cells placed with the top"
