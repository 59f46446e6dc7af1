# ---------------------------------------------------------------------------
# image.tcl : picture of a placed tile stage from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(TILE_STAGE).def

# Cells and pins show; the rails and straps would cover them.
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TILE_STAGE).png
