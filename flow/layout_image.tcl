# Die picture for the README: macros, cells and the top signal layer's routes, without the supply

# Any lower layer covers the cells at this width, and the macros' M4 obstruction fills them, so
# the picture keeps M7 alone. The options are applied in name order, so Layers/* is cleared
# before M7 comes back. Detailed view is needed for the standard cells, which are under a pixel
# at this width and are otherwise skipped. Fill cells stay hidden so that the placement shows.
proc layout_image {file} {
  save_image -width 800 \
    -display_option {Layers/* false} \
    -display_option {Layers/M7 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Detailed view} true} \
    $file
}
