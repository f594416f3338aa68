# Die picture for the README: macros, cells and the upper signal routes, without the supply

# M2 to M4 would cover the cells, and the macros' M4 obstruction would fill them, so the picture
# keeps M5 to M7. The options are applied in name order, so Layers/* is cleared before those
# come back. Detailed view is needed for the standard cells, which are about one pixel at this
# width and are otherwise skipped. Fill cells stay hidden so that the placement density shows.
proc layout_image {file} {
  save_image -width 800 \
    -display_option {Layers/* false} \
    -display_option {Layers/M5 true} \
    -display_option {Layers/M6 true} \
    -display_option {Layers/M7 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Detailed view} true} \
    $file
}
