# The router leaves a net without guides alone, routed or not, so each pass takes the guides of the nets
# that it must not route. Routed trunks without them kept their wires in the later passes, while with
# them the router wrote 310 of 953 trunks again among the new signal wires, with jogs on Metal2 and
# Metal3. Read back, about 650 places on trunk wires count as spacing violations against the trunk's
# own metal, which the router cannot repair without guides, and each iteration over them took up to
# 3.5 minutes. The signal nets' own violations were gone after four iterations, so the signal pass
# stops after eight and the antenna pass after five.
proc hold_guides {nets} {
    set held {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend held [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
    }
    return $held
}
proc restore_guides {held} {
    foreach entry $held {
        lassign $entry net layer via_layer x_min y_min x_max y_max congested terminal
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
        if {$terminal} { $guide setIsConnectedToTerm 1 }
    }
}

