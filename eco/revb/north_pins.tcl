# ------------------------------------------------------------------
# north_pins.tcl   revision B LLR pins on the north edge
# ------------------------------------------------------------------

# LLR ports in pin order, west to east on the north edge
proc llr_port_order {} {
    global block
    set data {}
    set carrier {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match {llr_data\[*\]} $name]} {
            lappend data $name
        } elseif {[string match {llr_carrier\[*\]} $name]} {
            lappend carrier $name
        }
    }
    set ports [concat llr_ready llr_valid llr_first llr_last \
                   [lsort -dictionary $data] [lsort -dictionary $carrier]]
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "north_pins.tcl: no port $port"
        }
    }
    if {[llength $ports] != 22} {
        error "north_pins.tcl: [llength $ports] LLR ports found, not 22"
    }
    return $ports
}

# Moves the ports, given west to east, to the free east part of the
# north edge. Needs block, tech, dbu, core and die of the session, the
# flow's settings and clock_tree.tcl's micron. Returns the free edge,
# the island's west end and the group's ends (um).
proc place_north_pins {llr_ports} {
    global block tech dbu core die macro_halo macro_channel pin_layer_across

    # The north strip's SRAMs touch the core's north edge. The east
    # island is the SRAMs of the east half level with the one that
    # touches the east edge clear of both strips. The west island stands
    # in the same row.
    set strip_end [$core xMin]
    set island_row ""
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set box   [$inst getBBox]
        set north [expr {[$core yMax] - [$box yMax] < $macro_halo * $dbu}]
        set south [expr {[$box yMin] - [$core yMin] < $macro_halo * $dbu}]
        set east  [expr {[$core xMax] - [$box xMax] < $macro_halo * $dbu}]
        if {$north} {
            set strip_end [expr {max($strip_end, [$box xMax])}]
        } elseif {$east && !$south} {
            set island_row [$box yMin]
        }
    }
    if {$island_row eq ""} {
        error "north_pins.tcl: no SRAM against the east edge between the strips"
    }
    set island_west [$core xMax]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $macros {
        if {[[$inst getBBox] yMin] == $island_row && [[$inst getBBox] xMin] > $middle_x} {
            set island_west [expr {min($island_west, [[$inst getBBox] xMin])}]
        }
    }
    set free_west [expr {[micron $strip_end] + $macro_channel}]
    set free_east [micron [$core xMax]]

    # Pins on the layer and in the shape of the base's north and south
    # pins, two tracks apart
    set layer [$tech findLayer $pin_layer_across]
    set pitch [expr {2 * [micron [$layer getPitchX]]}]
    set pin_box ""
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer && [$box yMin] == [$die yMin]} {
                    set pin_box $box
                }
            }
        }
    }
    if {$pin_box eq ""} {
        error "north_pins.tcl: no base pin on $pin_layer_across at the south edge to copy"
    }
    set pin_size [list [micron [$pin_box getDX]] [micron [$pin_box getDY]]]

    # The port flops stand south of the east island's west end, and the
    # island blocks Metal2 to Metal4, so their wires turn north in the
    # channel west of it. The group ends there, where the estimated
    # wires, which ignore the island, are those that the router can take.
    set group_east [expr {$pitch * floor(([micron $island_west] - $macro_halo) / $pitch)}]
    set group_west [expr {$group_east - $pitch * ([llength $llr_ports] - 1)}]
    if {$group_west < $free_west || $group_east > $free_east} {
        error [format "north_pins.tcl: pins %.2f to %.2f um leave the free north edge, %.2f to %.2f um" \
                   $group_west $group_east $free_west $free_east]
    }

    set x $group_west
    foreach port $llr_ports {
        place_pin -pin_name $port -layer $pin_layer_across -location [list $x [micron [$die yMax]]] \
            -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return [dict create free_west $free_west free_east $free_east island_west [micron $island_west] \
                group_west $group_west group_east $group_east]
}
