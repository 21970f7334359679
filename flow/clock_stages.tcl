# ------------------------------------------------------------------
# clock_stages.tcl   clock delay stages for the edit and touch-up stages
# ------------------------------------------------------------------

# Puts a cell of the master, named name, between the net and the iterms,
# at (x, y); returns the cell. Its output net is a clock net.
proc insert_clock_stage {name master net iterms x y} {
    global block
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    return $cell
}

# Takes the stage out and hands its loads back to the net
proc remove_clock_stage {cell net} {
    set out [[$cell findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
}
