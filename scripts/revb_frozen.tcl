# ------------------------------------------------------------------
# revb_frozen.tcl   supply shapes, SRAM places and cell kinds of a database
# ------------------------------------------------------------------

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set out [open $::env(FROZEN_OUT) w]

# Supply shapes, vias by their name and box
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer "via:[$via getName]"
            } else {
                set layer [[$box getTechLayer] getName]
            }
            puts $out "SUPPLY [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# Clock wires, opcode by opcode, since the router may move them while
# the tree's cells and sinks stay
package require md5
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out "CLOCKWIRE [$net getName] none"
        continue
    }
    set codes {}
    for {set i 0} {$i < [$wire count]} {incr i} {
        lappend codes "[$wire getOpcode $i]:[$wire getData $i]"
    }
    puts $out "CLOCKWIRE [$net getName] [$wire count] [md5::md5 -hex [join $codes ,]]"
}

# SRAMs and the kinds of standard cells
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lassign [$inst getLocation] x y
        puts $out "SRAM [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
        continue
    }
    set type [$master getType]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        set kind fill
    } elseif {[string match *TAP* $type] || [string match *tap* $name]} {
        set kind tap
    } else {
        set kind cell
    }
    dict incr kinds $kind
}
dict for {kind count} $kinds {
    puts $out "KIND $kind $count"
}
close $out
puts "FROZEN_DONE"
