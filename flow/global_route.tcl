# ------------------------------------------------------------------
# global_route.tcl   global routing, repair, antennas and fill
# ------------------------------------------------------------------

set build       $::env(BUILD_DIR)
set stage_input $build/4_3_cts_repair.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/open.tcl
source flow/report.tcl

# ------------------------------------------------------------------
# Layers and tracks
# ------------------------------------------------------------------

# The floorplan puts the routing tracks on the cell grid: the site
# width across and a ninth of the row height along, where the cells'
# pins lie. Tracks off that grid slow routing badly, so a change there
# stops the stage.
proc pitch {coordinates} {
    global dbu
    return [expr {double([lindex $coordinates 1] - [lindex $coordinates 0]) / $dbu}]
}
set site    [[lindex [$block getRows] 0] getSite]
set pitch_x [expr {double([$site getWidth]) / $dbu}]
set pitch_y [expr {double([$site getHeight]) / $dbu / 9}]
set tech    [[ord::get_db] getTech]
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {abs([pitch [$grid getGridX]] - $pitch_x) > 1e-3 || abs([pitch [$grid getGridY]] - $pitch_y) > 1e-3} {
        error "global_route.tcl: $name tracks are not at $pitch_x by $pitch_y um"
    }
}

source flow/route_settings.tcl
source flow/corner_rc.tcl
source_corner_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
foreach corner {slow fast} {
    set_wire_rc -clock -layers [list $clock_layer_min $clock_layer_max] -corner $corner
}
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Port diodes
# ------------------------------------------------------------------

# The block's abstract carries no antenna figures, so the top level's
# wires to an input pin are unchecked against the gate behind it. Each
# input gets a diode beside its first load.
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set load [lindex [$net getITerms] 0]
    if {$load eq ""} {
        continue
    }
    set diode [odb::dbInst_create $block $diode_master port_diode_[regsub -all {[][]} [$bterm getName] _]]
    set location [[$load getInst] getLocation]
    $diode setLocation {*}$location
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
detailed_placement
global_connect

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# The congestion map is drawn now, while the router still holds usage.
if {[ord::openroad_gui_compiled]} {
    gui::show "source flow/picture_congestion.tcl" false
}

# ------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_global_route_unrepaired

repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# scan_en free again, for hold on the shift paths
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt

# ------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/5_1_antennas.rpt
check_placement -verbose

# Fill goes in ahead of detailed routing, so that the router sees it.
filler_placement $fill_cells
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route
global_connect
write_db $build/5_1_global_route.odb
