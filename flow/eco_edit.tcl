# ------------------------------------------------------------------
# eco_edit.tcl   edits on the ECO's routed database
# ------------------------------------------------------------------
#
# Moves clock pins, gates the scan outputs, buffers the SRAM outputs,
# takes out rebuffer chains, strengthens weak SRAM input drivers, moves
# SRAM clocks up the tree, strengthens drivers near their capacitance
# limit, delays the clocks of failing capture registers with slack after
# them (useful skew), delays hold endpoints, puts antenna diodes
# where the ECO's antenna report asks for them, distributes test_mode
# through a buffer tree and adds the rail via
# stacks that the grid lacks (edit_fixes.tcl), on the ECO's routed
# database with its own extraction. Only the new and resized cells are
# placed; the nets that changed lose their wires and are routed again.
# These edits are made through the database in a stage of their own:
# made in the ECO's session, beside its incremental global route, they
# stopped the repair (EST-0104, GRT-0703, RSZ-0074), and so did an edit
# session ahead of the ECO.

set build       $::env(BUILD_DIR)
set stage_input $build/5_4_eco.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/edit_settings.tcl
source flow/open.tcl
source flow/eco_nets.tcl
source flow/clock_stages.tcl
source flow/edit_fixes.tcl

source flow/corner_rc.tcl
source_corner_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock slews, SRAM output loads and setup at the slow corner, hold at
# the fast corner, extracted
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_4_eco_$corner.spef
}

remove_fillers
lassign [snapshot] cells_before nets_before

# Clock sinks far out on a net that also drives clock buffers go to the
# nearest of those buffers.
set moved [move_far_clock_pins $eco_clock_pin_slew $eco_clock_fanout]
puts "eco: $moved clock pins moved to a buffer beside them"

# Scan outputs low outside test mode
gate_scan_outputs $eco_scan_out_gate

# SRAM output nets over their capacitance limit, which repair_design
# leaves as they are
set sram_buffers [buffer_sram_outputs $eco_sram_out_cap $eco_sram_out_buffer $macro_halo]
puts "eco: $sram_buffers SRAM output nets buffered"

# Rebuffer chains on short nets
set bypassed [bypass_rebuffer_chains $eco_chain_pattern]
puts "eco: $bypassed chained rebuffer cells taken out"

# Weak drivers of SRAM inputs
set resized [upsize_sram_input_drivers $eco_sram_in_slew $eco_stronger_cell]
puts "eco: [llength $resized] SRAM input drivers resized"

# SRAM clocks ahead of late read paths
set advanced [advance_sram_clocks $eco_sram_read_margin $eco_sram_clock_levels $eco_clock_fanout]
puts "eco: $advanced SRAM clock moves up the tree"

# Drivers near their capacitance limit take a stronger cell
set stdcell_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *sg13g2_stdcell_slow*]
set upsized [upsize_overloaded_drivers $stdcell_lib $eco_drive_cap_share]
puts "eco: [llength $upsized] drivers near their capacitance limit resized"
set resized [concat $resized $upsized]

# Useful skew at capture registers with slack to spare after them
lassign [delay_capture_clocks $eco_skew_target $eco_skew_out_margin $eco_skew_hold_margin \
             $eco_skew_stages $eco_skew_buffer $eco_skew_delay_cell] skewed skew_stages
puts "eco: clocks of $skewed registers delayed by $skew_stages buffer stages"

# Hold, with scan_en free as in the ECO, so that shift paths count. An
# endpoint still short after one delay cell gets another in the next round.
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    lassign [delay_hold_endpoints $eco_hold_margin $eco_hold_sram_margin \
                                $eco_hold_setup_floor $eco_hold_delay_cell] delayed kept
    puts "eco: hold round $round, $delayed endpoints delayed, $kept left for their setup slack"
    if {$delayed == 0} {
        break
    }
}
set_case_analysis 0 [get_ports scan_en]

# Diodes at the pins that the ECO's own antenna check named
set antenna_nets [add_pin_diodes $build/reports/5_4_eco_antennas.rpt $antenna_diode $eco_diode_ratio_step]
puts "eco: diodes on [llength $antenna_nets] nets"

# test_mode through a buffer tree, now that the scan-output gates are on it
distribute_test_mode $eco_test_mode_fanout $eco_test_mode_buffer

# Only the new and resized cells move: every other cell is locked while
# the placer makes their places legal.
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

# Rail via stacks, and the signal nets whose guides reach them
set stack_boxes [concat [add_rail_vias VDD] [add_rail_vias VSS]]
set stack_nets [nets_near_boxes $stack_boxes $eco_stack_clearance]
puts "eco: [llength $stack_boxes] via shapes added, [llength $stack_nets] signal nets near them"

# Wires of every changed net, of the nets with new diodes and of the
# nets near the new stacks
lassign [touched_nets $cells_before $nets_before] touched_count touched
set destroyed 0
foreach name [lsort -unique [concat $touched $antenna_nets $stack_nets]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $touched_count cells new or moved; wires of $destroyed nets removed"

# Fill, a global route for the guides, and a detailed route of the nets
# without wires
filler_placement $fill_cells
check_placement -verbose
global_connect
global_route -allow_congestion -congestion_report_file $build/reports/5_5_edit_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/reports/5_5_edit_drc.rpt -verbose 1

# Antenna rounds as in antenna.tcl, for what the diodes above left. The
# guides here come from a whole global route, not from the ECO's
# incremental one, whose overflow made detailed routing refuse them
# after a repair (DRT-0352).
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
        -output_drc $build/reports/5_5_edit_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_5_edit_antennas.rpt

if {![design_is_routed]} {
    error "eco_edit.tcl: nets are left unrouted"
}
global_connect
write_db $build/5_5_edit.odb
