# ----------------------------------------------------------------------
# layout_image.tcl  Picture of a routed level for the documents
# ----------------------------------------------------------------------
# openroad -exit scripts/layout_image.tcl, with IMAGE_LEFS, IMAGE_DEF,
# IMAGE_PNG and IMAGE_RESOLUTION (um per pixel) set.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps cover the signal routes at this scale, and fill
# hides the placement, so both are left out.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(IMAGE_PNG)
