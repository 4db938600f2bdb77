# Layout picture
source flow/common.tcl
read_db $out/$::env(IMAGE_STAGE).odb

# Draw cells, macros and pins without the supply grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/$::env(IMAGE_STAGE).png
