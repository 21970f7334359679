# ------------------------------------------------------------------
# eco.tcl   revision B: LLR pins north, their nets routed again
# ------------------------------------------------------------------

set revb_dir  $::env(REVB_DIR)
set final_dir $revb_dir/final
set reports   $revb_dir/reports
file mkdir $final_dir $reports

set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/clock_tree.tcl
source eco/revb/north_pins.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set llr_ports [llr_port_order]
place_north_pins $llr_ports

set port_nets {}
foreach port $llr_ports {
    set net [[$block findBTerm $port] getNet]
    lappend port_nets $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "revb: [llength $llr_ports] LLR pins on the north edge, wires of [llength $port_nets] nets removed"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that keep their wires keep them through detailed routing, so
# only the port nets and any neighbour in conflict are routed again.
global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $reports/eco_drc.rpt -verbose 1

# Antenna repair only where the new wires need it. Each round refills
# the rows, as in the base flow, so the count of changed cells grows.
for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas]} {
        break
    }
    puts "revb: antenna round $round"
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted"
}

# ------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------

global_connect
report_wire_length -net [lmap net $port_nets {$net getName}] -detailed_route \
    -file $reports/eco_port_wires.rpt
write_db  $final_dir/snowfinch_det.odb
write_def $final_dir/snowfinch_det.def
