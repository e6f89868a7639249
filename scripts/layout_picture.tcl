source flow/common.tcl
read_db $::env(PICTURE_DB)
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2}

switch $::env(PICTURE_VIEW) {
    routed {
        # cells, macros, pins and the keep-out, without the power grid
        set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
            -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false}
            -display_option {Misc/Instances/Names false}}
    }
    placement {
        # placed cells and named macros, without wires
        set options {}
        foreach layer $routing_layers { lappend options -display_option [list Layers/$layer false] }
        lappend options -display_option {Misc/Instances/Names true}
    }
    clock {
        # clock wires only, each layer in its own colour
        set options {-display_option {Nets/Signal false} -display_option {Nets/Power false}
            -display_option {Nets/Ground false} -display_option {Layers/TopMetal1 false}
            -display_option {Layers/TopMetal2 false} -display_option {Misc/Instances/Names false}}
    }
    default { error "PICTURE_VIEW must be routed, placement or clock" }
}
save_image -width 1000 {*}$options $::env(PICTURE_FILE)
