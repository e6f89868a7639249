source flow/common.tcl
read_db $::env(PICTURE_DB)

# cells, macros, pins and the keep-out, without the power grid
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
