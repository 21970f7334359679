# ------------------------------------------------------------------
# final.tcl   final database, DEF and routed layout picture
# ------------------------------------------------------------------

set build       $::env(BUILD_DIR)
set final_dir   $::env(FINAL_DIR)
set stage_input $build/5_8_sram_diodes.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/open.tcl

global_connect
check_placement -verbose

# The top level owns TopMetal2, so the block must leave it empty.
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_metal2} {
                incr shapes
            }
        }
    }
}
if {$shapes} {
    error "final.tcl: $shapes supply shapes on TopMetal2"
}

# An instance and a net of one name make the netlist unreadable to
# Icarus and a SPEF node NAME:n ambiguous, so the stage stops on one.
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    error "final.tcl: [llength $clashes] instances share a name with a net, such as [lindex $clashes 0]"
}

write_db  $final_dir/snowfinch_det.odb
write_def $final_dir/snowfinch_det.def

if {[ord::openroad_gui_compiled]} {
    gui::show "source flow/picture_routed.tcl" false
}
