# ------------------------------------------------------------------
# eco_clock_pins.tcl   far clock pins back onto leaf buffers
# ------------------------------------------------------------------
#
# The touch-up gives a register on failing paths the clock of its leaf
# buffer's input net, which drives the other leaf buffers and can run
# far from the register. On the layout of 3c1fdf2 sign-off read 156.1 ps
# of clock slew at u_mf_bank.taps[171] CLK at the typical corner (limit
# 150 ps), 246 um from the net's driver, where the touch-up, timing the
# changed clock nets as lumped loads, had seen none. Here every register
# or SRAM clock pin over the edit stage's slew limit on such a net goes
# to the nearest leaf buffer with room (edit_fixes.tcl,
# move_far_clock_pins), on the touch-up's routed database with its own
# extraction, and only the changed nets are routed again.

set build       $::env(BUILD_DIR)
set stage_input $build/5_6_touch.odb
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
read_spef -corner slow $build/5_6_touch_slow.spef

remove_fillers
lassign [snapshot] cells_before nets_before

set moved [move_far_clock_pins $eco_clock_pin_slew $eco_clock_fanout]
puts "clock pins: $moved moved to a leaf buffer beside them"

lassign [touched_nets $cells_before $nets_before] touched_count touched
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock pins: wires of [llength $touched] nets removed"

filler_placement $fill_cells
check_placement -verbose
global_connect
if {[llength $touched]} {
    global_route -allow_congestion -congestion_report_file $build/reports/5_7_clock_pins_congestion.rpt
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $build/reports/5_7_clock_pins_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_7_clock_pins_antennas.rpt

if {![design_is_routed]} {
    error "eco_clock_pins.tcl: nets are left unrouted"
}
global_connect
write_db $build/5_7_clock_pins.odb
