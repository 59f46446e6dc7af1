# ---------------------------------------------------------------------------
# image.tcl : picture of a placed top-level stage from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(TOP_STAGE).def

# Cells, tiles and pins show; the rails and straps would cover them.
save_image -width 3200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TOP_STAGE).png
