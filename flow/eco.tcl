# ------------------------------------------------------------------
# eco.tcl   slack, slew and capacitance repair on the routed database
# ------------------------------------------------------------------
#
# Starts from the routed and antenna-clean database with the parasitics
# that eco_extract.tcl wrote from it, repairs, routes the touched nets
# again, and repeats the antenna rounds of antenna.tcl.

set build       $::env(BUILD_DIR)
set stage_input $build/5_3_antenna.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/open.tcl
source flow/report.tcl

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
# Before: extracted timing, and each net's pins and each cell's place
# ------------------------------------------------------------------

# The repair times the nets that it changes on placement estimates, and
# every other net on its extracted parasitics. The global router stays
# closed until the repair ends. With global-route estimates and an
# incremental session open its edge usage wrapped to 65535 in the setup
# repair (GRT-0229), and with placement estimates the open session
# stopped on the removal of the chain buffers (GRT-0703). With the SPEF
# alone the repair timed changed nets by wire load models and put a
# buf_1 on a 0.21 pF net that it saw as short.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_antenna_$corner.spef
}
report_stage 5_4_eco_before

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

lassign [snapshot] cells_before nets_before

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Chains of rebuffer cells (eco_chains.tcl) go first.
source flow/eco_chains.tcl
set chained [rebuffer_chains]
puts "eco: [llength $chained] rebuffer cells in chains of three or more removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose

# scan_en free, as at the tree and at global routing, for hold on the
# shift paths
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Wires of every net whose pins changed, moved or were resized
# ------------------------------------------------------------------

lassign [snapshot] cells_after nets_after
set touched_cells [dict create]
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
        dict set touched_cells $name 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched_cells] cells new, moved or resized; wires of $destroyed nets removed"

# A whole global route gives the guides of the touched nets. Around the
# SRAM strips' ends the channels are full, and an incremental route of
# 2,444 nets stopped on overflow there (GRT-0116), so congestion is
# allowed. Detailed routing resolves what overflow is left, and its
# violation count is the check.
global_route -allow_congestion -congestion_report_file $build/reports/5_4_eco_congestion.rpt

# ------------------------------------------------------------------
# Fill, route, antennas
# ------------------------------------------------------------------

# One detailed route, and the antennas that it leaves are reported, not
# repaired. With the overflow left above, detailed routing refused the
# guides after any antenna repair: after a round that put 26 diodes
# behind the routed nets (DRT-0352, on the base database of 6d8495f), and after a repair
# on the global routes ahead of it (the base database of fec28e9). On the base database of 6d8495f this
# single detailed route ended with 0 violations and 15 antenna nets.
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_4_eco_antennas.rpt

if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted"
}
global_connect
write_db $build/5_4_eco.odb
