# ------------------------------------------------------------------
# revb_db_broken.tcl   database copy with a moved SRAM and supply strap
# ------------------------------------------------------------------

read_db $::env(BROKEN_FROM)
set block [ord::get_db_block]

# The first SRAM one site east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 480}] $y
        $inst setPlacementStatus LOCKED
        puts "moved [$inst getName]"
        break
    }
}

# The first supply wire of VDD taken out
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
set box [lindex [$swire getWires] 0]
odb::dbSBox_destroy $box
puts "removed one supply shape of VDD"

write_db $::env(BROKEN_TO)
