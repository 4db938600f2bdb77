# Layout picture
source flow/common.tcl
read_db $out/$::env(IMAGE_STAGE).odb

# Draw cells, macros and pins without the supply grid
# At a quarter micron a pixel the standard cells are still drawn; coarser pictures leave them out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/$::env(IMAGE_STAGE).png
