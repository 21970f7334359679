# ------------------------------------------------------------------
# corner_rc.tcl   estimated wire RC by corner, as extraction has it
# ------------------------------------------------------------------
#
# The platform's layer RC is one nominal set. Sign-off extracts the
# slow corner with 1.12 times the nominal capacitance and the fast one
# with 0.88 (extraction_cap_factor), so the estimates from global
# routes take the same factors. At the nominal values, the slow-corner
# estimate of the 532c79c database missed its extracted slack by 1.2 ns.

proc source_corner_rc {file} {
    global extraction_cap_factor
    rename ::set_layer_rc ::nominal_set_layer_rc
    rename ::set_wire_rc  ::nominal_set_wire_rc
    foreach corner {slow fast} {
        set ::corner_rc_factor [dict get $extraction_cap_factor $corner]
        set ::corner_rc_name   $corner
        foreach command {set_layer_rc set_wire_rc} {
            proc ::$command {args} [string map [list COMMAND $command] {
                set i [lsearch -exact $args -capacitance]
                if {$i >= 0} {
                    incr i
                    lset args $i [expr {[lindex $args $i] * $::corner_rc_factor}]
                }
                ::nominal_COMMAND {*}$args -corner $::corner_rc_name
            }]
        }
        source $file
    }
    rename ::set_layer_rc {}
    rename ::set_wire_rc  {}
    rename ::nominal_set_layer_rc ::set_layer_rc
    rename ::nominal_set_wire_rc  ::set_wire_rc
}
