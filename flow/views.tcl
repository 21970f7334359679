# ------------------------------------------------------------------
# views.tcl   hand-off views written from the final database
# ------------------------------------------------------------------

set build     $::env(BUILD_DIR)
set final_dir $::env(FINAL_DIR)
set views     $::env(VIEWS_DIR)
set view      $::env(VIEW)
source flow/settings.tcl
source flow/finish_settings.tcl

set ::clock_tree_built 1
set design snowfinch_det

# Liberty files of one corner
proc corner_libraries {corner} {
    return $::env([string toupper $corner]_LIB_FILES)
}

switch $view {
    lef {
        read_db $final_dir/$design.odb
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }

    netlist {
        read_db $final_dir/$design.odb
        write_verilog -remove_cells $fill_cells $views/$design.v
    }

    spef {
        set corner $::env(CORNER)
        source flow/extract.tcl
        read_db $final_dir/$design.odb
        extract_corner $corner $views/${design}_$corner.spef
    }

    liberty {
        # One corner alone in the session, because with several loaded
        # the fast view takes the slow clock-to-output delays.
        set corner $::env(CORNER)
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
        read_db $final_dir/$design.odb
        read_spef $views/${design}_$corner.spef

        # write_timing_model adds the driving cell of the clock port to
        # every arc, so the SDC is read without its driving cells.
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        read_sdc constraints/func.sdc
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell

        write_timing_model -library_name ${design}_$corner -cell_name $design \
            $views/${design}_$corner.lib
    }

    sdc {
        # The port delays refer to a register whose clock arrival is
        # nearest the mean at both corners, so both are loaded.
        set mode $::env(MODE)
        define_corners slow fast
        foreach corner {slow fast} {
            foreach lib [corner_libraries $corner] {
                read_liberty -corner $corner $lib
            }
        }
        read_db $final_dir/$design.odb
        foreach corner {slow fast} {
            read_spef -corner $corner $views/${design}_$corner.spef
        }
        read_sdc constraints/$mode.sdc
        write_sdc -no_timestamp $views/$design.$mode.sdc
    }

    pins {
        read_db $final_dir/$design.odb
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set die   [$block getDieArea]
        set rows  {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set distances [dict create \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
                    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                    set along [expr {$edge in {south north} ? $x : $y}]
                    lappend rows [list $edge $along [[$box getTechLayer] getName] \
                                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$bterm getName]]
                }
            }
        }
        set order [dict create south 0 east 1 north 2 west 3]
        set rows [lsort -command {apply {{a b} {
            upvar order order
            set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
            expr {$by_edge ? $by_edge : [lindex $a 1] - [lindex $b 1]}
        }}} $rows]
        set file [open $views/$design.pins w]
        puts $file "# Signal pin order of $design: edge, layer, centre x and y in um, pin."
        puts $file "# The supply pins are the TopMetal1 straps of the grid."
        puts $file "# South and north run west to east, east and west south to north."
        foreach row $rows {
            lassign $row edge along layer x y name
            puts $file [format "%-6s %-10s %10.3f %10.3f  %s" $edge $layer $x $y $name]
        }
        close $file
    }

    default {
        error "views.tcl: unknown view $view"
    }
}
