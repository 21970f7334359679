# ------------------------------------------------------------------
# eco_touch.tcl   last repairs on the edit stage's routed database
# ------------------------------------------------------------------
#
# The edit stage times its edits before its own routing, on parasitics
# of the ECO's database; the nets it routes again come out with other
# loads and slews. This stage reads the edit stage's database with its
# own extraction and repairs what is left: hold at the fast corner with
# delay cells, slew at SRAM inputs and loads near a capacitance limit
# with stronger cells (edit_fixes.tcl). Only the new and resized cells
# are placed, and only the nets that changed are routed again.

set build       $::env(BUILD_DIR)
set stage_input $build/5_5_edit.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/edit_settings.tcl
source flow/touch_settings.tcl
source flow/open.tcl
source flow/eco_nets.tcl
source flow/edit_fixes.tcl

source flow/corner_rc.tcl
source_corner_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

foreach corner {slow fast} {
    read_spef -corner $corner $build/5_5_edit_$corner.spef
}
report_wns
report_tns
report_worst_slack -min

remove_fillers
lassign [snapshot] cells_before nets_before

set resized [upsize_sram_input_drivers $touch_sram_in_slew $eco_stronger_cell]
puts "touch: [llength $resized] SRAM input drivers resized"
set stdcell_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *sg13g2_stdcell_slow*]
set upsized [upsize_overloaded_drivers $stdcell_lib $touch_drive_cap_share]
puts "touch: [llength $upsized] drivers near their capacitance limit resized"
set resized [concat $resized $upsized]

# The edit stage's delay cells hold the names eco_hold_1 and up, and
# a name in use makes no cell: count on from the highest.
foreach inst [$block getInsts] {
    if {[regexp {^eco_hold_([0-9]+)$} [$inst getName] -> number] && $number > $::eco_hold_count} {
        set ::eco_hold_count $number
    }
}
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= $touch_hold_rounds} {incr round} {
    lassign [delay_hold_endpoints $touch_hold_margin $touch_hold_margin \
                 $eco_hold_setup_floor $eco_hold_delay_cell] delayed kept
    puts "touch: hold round $round, $delayed endpoints delayed, $kept left for their setup slack"
    if {$delayed == 0} {
        break
    }
}
set_case_analysis 0 [get_ports scan_en]
report_wns
report_tns
report_worst_slack -min

# Only the new and resized cells move.
set resized_names [lmap inst $resized {$inst getName}]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && $name ni $resized_names && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

lassign [touched_nets $cells_before $nets_before] touched_count touched
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "touch: $touched_count cells new or moved; wires of $destroyed nets removed"

filler_placement $fill_cells
check_placement -verbose
global_connect
global_route -allow_congestion -congestion_report_file $build/reports/5_6_touch_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/reports/5_6_touch_drc.rpt -verbose 1

for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas]} {
        break
    }
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $build/reports/5_6_touch_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_6_touch_antennas.rpt

if {![design_is_routed]} {
    error "eco_touch.tcl: nets are left unrouted"
}
global_connect
write_db $build/5_6_touch.odb
