# ---------------------------------------------------------------------------
# dunlin_tile_eco.toml : sign-off of a metal-only change of the tile
# ---------------------------------------------------------------------------

# The tile's own configuration, read on the changed layout of make tile-eco:
#   signoff run signoff/dunlin_tile_eco.toml -D layout=eco/final
include = ["signoff/dunlin_tile.toml"]

# The change is made on a copy of the routed tile (base.def beside the
# result) with spare cells that stand in it already, so no cell is added,
# removed or moved and the cell layers stay as they were. Of the logic only
# what the sign-off counts as buffers and inverter pairs may differ.
[frozen]
start  = "build/tile/eco/base.def"
keep   = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: nets re-driven through spare cells placed with the tile"
