# ------------------------------------------------------------------
# eco_nets.tcl   the nets that an ECO changes
# ------------------------------------------------------------------
#
# A snapshot of each net's pins and each cell's master and place, and
# the nets whose pins changed, moved or were resized since a snapshot.
# Used by eco.tcl and eco_edit.tcl.

# Each net's pins, and each cell's master and place
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

# Nets whose pins changed, moved or were resized since the snapshot
proc touched_nets {cells_before nets_before} {
    global block
    lassign [snapshot] cells_after nets_after
    set touched_cells [dict create]
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
            dict set touched_cells $name 1
        }
    }
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend names $name
        }
    }
    return [list [dict size $touched_cells] $names]
}

