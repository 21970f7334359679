# ------------------------------------------------------------------
# eco_sram_diodes.tcl   antenna diodes at the SRAMs' signal pins
# ------------------------------------------------------------------
#
# check_antennas sees of an SRAM only the figures in its LEF, so a net
# into or out of one can break the antenna rule in the GDS while the
# flow's checks pass. Each SRAM input gets a diode beside it, just
# outside the halo, and each cell input that an SRAM output drives gets
# one beside its cell. Only the diodes move in the placement, and only
# their nets are routed again.

set build       $::env(BUILD_DIR)
set stage_input $build/5_7_clock_pins.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/open.tcl
source flow/edit_fixes.tcl

source flow/corner_rc.tcl
source_corner_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers

# ------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------

# A net keeps to the fanout limit of the SDC and the cells (8 pins),
# so a pin whose diode would take its net over it is listed and left.
set diode_fanout_limit 8
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count  0
set diode_nets   [dict create]
set diode_places [dict create]
set skipped      {}

proc net_fanout {net} {
    set pins [llength [lmap iterm [$net getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]}
    }]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr pins
        }
    }
    return $pins
}

proc add_diode {net x y pin_name} {
    global block diode_master diode_count diode_nets diode_places skipped diode_fanout_limit
    if {[net_fanout $net] >= $diode_fanout_limit} {
        lappend skipped "$pin_name ([$net getName], [net_fanout $net] pins)"
        return
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_[incr diode_count]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set diode_places [$diode getName] [list $x $y]
    dict set diode_nets [$net getName] 1
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}

# A tie cell stands as close to its pin as a diode would (20 to 60 um
# on the placed database), and its own diffusion joins the net there,
# so a tied input gets no diode.
proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# An input's diode stands just outside the halo beyond the pin's edge,
# where the placer moves it to the nearest free site.
set offset [expr {int(($macro_halo + 1.0) * $dbu)}]
set srams 0
set tied  0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    incr srams
    set box [$inst getBBox]
    set ymid [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "INPUT"} {
            if {[tie_driven $net]} {
                incr tied
                continue
            }
            lassign [iterm_centre $iterm] x y
            if {$y < $ymid} {
                set y [expr {[$box yMin] - $offset - [$diode_master getHeight]}]
            } else {
                set y [expr {[$box yMax] + $offset}]
            }
            add_diode $net $x $y $pin_name
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load getIoType] ne "INPUT" || [[$cell getMaster] getType] eq "CORE_ANTENNACELL"} {
                    continue
                }
                add_diode $net {*}[$cell getLocation] "[$cell getName]/[[$load getMTerm] getName]"
            }
        }
    }
}
puts "sram diodes: $diode_count diodes on [dict size $diode_nets] nets of $srams SRAMs, $tied tied inputs without"
foreach pin $skipped {
    puts "sram diodes: none at $pin, at the fanout limit"
}

# Every other cell is locked while the placer makes the diodes legal.
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set furthest 0.0
dict for {name place} $diode_places {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
    set furthest [expr {max($furthest, $distance)}]
}
puts [format "sram diodes: moved at most %.1f um by the placer" $furthest]

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

foreach name [dict keys $diode_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "sram diodes: wires of [dict size $diode_nets] nets removed"

filler_placement $fill_cells
check_placement -verbose
global_connect
global_route -allow_congestion -congestion_report_file $build/reports/5_8_sram_diodes_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/reports/5_8_sram_diodes_drc.rpt -verbose 1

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
        -output_drc $build/reports/5_8_sram_diodes_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_8_sram_diodes_antennas.rpt

if {![design_is_routed]} {
    error "eco_sram_diodes.tcl: nets are left unrouted"
}
global_connect
write_db $build/5_8_sram_diodes.odb
