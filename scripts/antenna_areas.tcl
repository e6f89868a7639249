# Antenna areas of the block's signal pins, from the cells' LEF files.
# cell_antenna_areas reads the ANTENNAGATEAREA and ANTENNADIFFAREA of every cell pin in the given LEF files
# (the default oxide model; a pin that gives an area for several layers counts its largest), and
# net_antenna_areas sums them over the cell pins that a net joins inside the block: the gate area that a
# wire from the pin charges, and the diffusion (drivers and diodes) that discharges it. Both the abstract
# and its check read them.

proc cell_antenna_areas {lef_files} {
    set areas {}
    foreach file $lef_files {
        set channel [open $file]
        set macro ""
        set pin ""
        set oxide 1
        set line_number 0
        while {[gets $channel line] >= 0} {
            incr line_number
            set text [string trim $line]
            if {[regexp {^MACRO (\S+)$} $text -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^PIN (\S+)$} $text -> pin]} {
                set oxide 1
            } elseif {$pin ne "" && $text eq "END $pin"} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^ANTENNAMODEL OXIDE(\d+) ;$} $text -> oxide]} {
            } elseif {$pin ne "" && [regexp {^ANTENNA(GATE|DIFF)AREA (\S+)( LAYER \S+)? ;$} $text -> kind value]} {
                if {![string is double -strict $value]} { error "$file:$line_number: $value is not a number" }
                if {$oxide != 1} continue
                set key [string tolower $kind]
                set name "$macro/$pin"
                if {![dict exists $areas $name $key] || [dict get $areas $name $key] < $value} {
                    dict set areas $name $key $value
                }
            } elseif {$pin ne "" && [string match ANTENNA* $text] && ![string match ANTENNAPARTIAL* $text]
                      && ![string match ANTENNAMAX* $text]} {
                error "$file:$line_number: not understood: $text"
            }
        }
        close $channel
    }
    if {[dict size $areas] == 0} { error "no antenna area in $lef_files" }
    return $areas
}

proc net_antenna_areas {net areas} {
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $areas $name gate]} { set gate [expr {$gate + [dict get $areas $name gate]}] }
        if {[dict exists $areas $name diff]} { set diff [expr {$diff + [dict get $areas $name diff]}] }
    }
    return [list $gate $diff]
}
