# ------------------------------------------------------------------
# eco_touch.tcl   last repairs on the edit stage's routed database
# ------------------------------------------------------------------
#
# The edit stage times its edits before its own routing, on parasitics
# of the ECO's database; the nets it routes again come out with other
# loads and slews. This stage reads the edit stage's database with its
# own extraction and repairs what is left: slew at SRAM inputs and loads
# near a capacitance limit with stronger cells (edit_fixes.tcl); outputs
# over a slew limit with a buffer beside them; the
# clock window of the own clock-tree check, by far clock buffers moved to
# a nearer sibling of their driver, useful skew taken back to the latest
# clock of the tree and early sinks given stages of their own; setup
# with stronger cells on the failing paths (touch_fixes.tcl) and with
# useful skew inside the window (edit_fixes.tcl); and hold
# at the fast corner with delay cells. Only the new and resized cells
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
source flow/clock_stages.tcl
source flow/edit_fixes.tcl
source flow/touch_fixes.tcl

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

# The clock window, with the clocks as the stage reads them
proc report_clock_window {tag} {
    set arrivals [lmap entry [core_clock_sinks] {lindex $entry 1}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "touch: core_clk %s: %d sinks, %.3f to %.3f ns, skew %.3f ns" \
        $tag [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
}
report_clock_window "from the edit stage"

# Worst setup (slow) and hold (fast) over the paths themselves: after
# the netlist edits below, OpenSTA's design-wide worst slack (report_wns)
# read -9.0 ns on the base database where no path had less than -0.18 ns.
proc report_worst_paths {tag} {
    foreach {delay scene} {max slow min fast} {
        set worst 1e9
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        puts [format "touch: %s, worst %s slack %.3f ns (%s)" $tag [expr {$delay eq "max" ? "setup" : "hold"}] $worst $scene]
    }
}
set reparented [reparent_far_clock_buffers $touch_far_clock_distance $touch_far_clock_share \
                    $eco_clock_fanout $touch_far_clock_hold $touch_far_clock_setup]
puts "touch: $reparented far clock buffers moved to a nearer driver"

# A connection that changes, even one that a trial above made and took
# back, drops the net's extracted parasitics in OpenSTA, and the net then
# reads as if it had no wire: on the base database the leaf of the bb_cfg registers read
# 2.64 ns in place of 2.78 ns after a trial on its driver's net. Read
# again, the extraction holds for every net but the moved buffers'
# (whose old pins it names: STA-1651).
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_5_edit_$corner.spef
}

# After the extraction is read again, so that the long nets keep their
# extracted wire as a lumped load from here on
puts "touch: [buffer_slow_drivers $touch_slew_limit $touch_slew_buffer] slow outputs buffered"

# Ceiling: the latest clock outside the skew stages; floor below it
set ceiling 0
foreach entry [core_clock_sinks] {
    lassign $entry iterm arrival
    set driver [net_driver_inst [$iterm getNet]]
    if {($driver eq "" || ![string match eco_skew_* [$driver getName]]) && $arrival > $ceiling} {
        set ceiling $arrival
    }
}
set floor [expr {$ceiling - ($touch_skew_limit - $touch_skew_margin)}]
puts [format "touch: clock window %.3f to %.3f ns" $floor $ceiling]
lassign [cap_skew_chains $ceiling [list $eco_skew_buffer sg13g2_buf_1]] removed trimmed
puts "touch: $trimmed skew stages given a faster cell, $removed taken out"
report_clock_window "after the skew stages"

lassign [lift_early_clocks $floor $ceiling $touch_lift_out_margin $touch_lift_hold_margin \
             $touch_lift_sram_hold_margin $touch_lift_stages $touch_lift_buffer \
             $eco_skew_delay_cell $touch_lift_radius] lifted lift_stages unlifted
puts "touch: $lifted early sinks lifted by $lift_stages stages, $unlifted left"
report_clock_window "after the lift"

set sized [upsize_failing_paths $touch_size_target $touch_size_rounds $touch_size_tries \
               $touch_size_gain $touch_hold_margin]
puts "touch: [llength $sized] cells on failing paths made stronger"
set resized [concat $resized $sized]
report_worst_paths "after the sizing"

# Useful skew inside the window for the capture registers still under
# the edit stage's target, as in the edit stage: delay_capture_clocks
# keeps every register clock at or below the latest that it reads, now
# the window's ceiling. On the layout of the mended RTL the paths from
# u_mf_bank.u_index[0] to v_re[13] and v_re[47] (-0.058 and -0.038 ns at
# sign-off) had gained no skew in the edit stage, where they had read
# above the target, and the sizing above had found no stronger cell
# that helped them.
foreach inst [$block getInsts] {
    if {[regexp {^eco_skew_([0-9]+)$} [$inst getName] -> number] && $number > $::eco_skew_count} {
        set ::eco_skew_count $number
    }
}
lassign [delay_capture_clocks $eco_skew_target $eco_skew_out_margin $eco_skew_hold_margin \
             $eco_skew_stages $eco_skew_buffer $eco_skew_delay_cell] skewed skew_stages
puts "touch: clocks of $skewed registers delayed by $skew_stages buffer stages"
report_clock_window "after the skew"
report_worst_paths "after the skew"

set advanced [advance_launch_clocks $eco_skew_target $touch_launch_setup_margin \
                  $touch_launch_hold_margin $floor $eco_clock_fanout]
puts "touch: $advanced launch clocks taken one stage earlier"
report_clock_window "after the launch clocks"
report_worst_paths "after the launch clocks"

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
report_worst_paths "after the hold rounds"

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
