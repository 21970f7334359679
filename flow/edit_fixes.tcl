# ------------------------------------------------------------------
# edit_fixes.tcl   edits on the ECO's database that repair does not make
# ------------------------------------------------------------------
#
# Procedures for eco_edit.tcl, with the settings of edit_settings.tcl.
# Each works on the open database through odb and reports what it
# changed.

proc eco_slow_scene {} {
    return [sta::find_scene slow]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A clock sink: the clock pin of a register or an SRAM. Clock buffers,
# the tree's dummy loads (inverters) and clock gates are no sinks.
proc is_clock_sink {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
        return [string equal [[$iterm getMTerm] getName] A_CLK]
    }
    return [expr {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Clock sinks with slow slew over the limit, on nets that also drive
# clock buffers, go to the nearest such buffer's output net that has
# room under the fanout limit. The buffer is driven by the same net and
# does not invert, so each sink keeps its clock and gate.
proc move_far_clock_pins {slew_limit fanout_limit} {
    global block dbu
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend children [list $inst $out]
                }
            } elseif {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks] || ![llength $children]} {
            continue
        }
        foreach iterm $sinks {
            set slew [get_property [iterm_sta_pin $iterm] slew_max]
            if {$slew <= $slew_limit} {
                continue
            }
            lassign [iterm_centre $iterm] x y
            set best ""
            set best_distance 1e12
            foreach child $children {
                lassign $child inst out
                set fanout [llength [lmap it [$out getITerms] {expr {[$it getIoType] eq "INPUT" ? $it : [continue]}}]]
                if {$fanout >= $fanout_limit} {
                    continue
                }
                lassign [$inst getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best_distance} {
                    set best $out
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "eco: clock pin [[$iterm getInst] getName] (slew [format %.3f $slew] ns) has no buffer with room"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "eco: clock pin %s (slew %.3f ns) moved from %s to %s, %.0f um away" \
                [[$iterm getInst] getName] $slew [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        }
    }
    return $moved
}

# SRAM output nets over the capacitance limit get a buffer beside the
# pin, on the side of the SRAM that faces its loads (the pin edge). The
# buffer is made through the database: insert_buffer with a location
# stopped in the detailed placer (SIGFPE in pointOffMacro) inside the
# ECO's session. The next detailed placement makes its place legal.
proc buffer_sram_outputs {cap_limit buffer_cell halo} {
    global block dbu
    set scene [eco_slow_scene]
    set master [[ord::get_db] findMaster $buffer_cell]
    set inserted 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set ymid [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set sta_net [get_nets [$net getName]]
            set cap [sta::Net_capacitance $sta_net $scene max]
            # Net_capacitance is in farads
            if {$cap <= $cap_limit * 1e-12} {
                continue
            }
            lassign [iterm_centre $iterm] x y
            # Just outside the halo, beyond the pin's edge
            set offset [expr {int(($halo + 2.0) * $dbu)}]
            if {$y < $ymid} {
                set y [expr {[$box yMin] - $offset - [$master getHeight]}]
            } else {
                set y [expr {[$box yMax] + $offset}]
            }
            set name "eco_sram_out_[incr inserted]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set pin_net [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm A] connect $pin_net
            [$buffer findITerm X] connect $net
            puts [format "eco: %s on %s/%s (%.1f fF)" $name [$inst getName] [[$iterm getMTerm] getName] [expr {$cap * 1e15}]]
        }
    }
    return $inserted
}

# The net that carries test_mode into the design: its port buffer's
# output. An antenna diode on the port net is not a load of the logic;
# any other load beside the buffer stops the stage.
proc test_mode_net {} {
    global block
    set port_net [[$block findBTerm test_mode] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        error "edit_fixes.tcl: the test_mode port net has [llength $loads] loads besides antenna diodes, not its port buffer alone"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "edit_fixes.tcl: the test_mode port net drives [$inst getName] ([[$inst getMaster] getName]), not a buffer"
    }
    return [[$inst findITerm X] getNet]
}

# Each scan_out port's output buffer takes its chain's last flop through
# an AND gate with test_mode, so that scan_out is low outside test mode,
# as the RTL has it. Without it scan_out follows a datapath flop in
# operation, and the four-state reset check on the base database's netlist saw
# scan_out[0] to scan_out[13] unknown from 1,563 ns on, once the flops
# took unknown data from the SRAM models. The buffer stays between the
# gate and the port. A gate already in place is left as it is.
proc gate_scan_outputs {gate_master_name} {
    global block
    set gate_master [[ord::get_db] findMaster $gate_master_name]
    set test_net [test_mode_net]
    set gated 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set out_net [$bterm getNet]
        set drivers [lmap iterm [$out_net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            error "edit_fixes.tcl: [$bterm getName] has [llength $drivers] drivers"
        }
        set buffer [[lindex $drivers 0] getInst]
        set master [[$buffer getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            error "edit_fixes.tcl: [$bterm getName] is driven by [$buffer getName] ($master), not a buffer"
        }
        set name output_scan_out_${index}_gate
        if {[$block findInst $name] ne "NULL"} {
            continue
        }
        set buffer_in [$buffer findITerm A]
        set data [$buffer_in getNet]
        lassign [$buffer getLocation] x y
        set gate [odb::dbInst_create $block $gate_master $name]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set gated_net [odb::dbNet_create $block ${name}_net]
        $buffer_in disconnect
        [$gate findITerm A] connect $data
        [$gate findITerm B] connect $test_net
        [$gate findITerm X] connect $gated_net
        $buffer_in connect $gated_net
        incr gated
    }
    puts "eco: $gated scan outputs gated by [$test_net getName]"
    return $gated
}

# test_mode reaches its loads through a tree of buffers in which no net
# drives more than max_loads pins, so that every net of it keeps the
# fanout limit of 8 with room for the antenna diodes that the routing
# stages may add. The antenna diodes on the buffered net are taken off,
# since its wires are routed again and the antenna rounds after routing
# judge the new nets. The loads are split in two along the longer side
# of their bounding box until each part has max_loads pins or fewer;
# each part gets a buffer at the load nearest its centre (the placer
# makes the place legal), and the buffers' inputs are split again in the
# same way until the port buffer drives max_loads pins or fewer. Run
# after every edit that adds a load to the net (gate_scan_outputs).
# Returns the number of buffers added.
proc split_sinks {sinks max_loads} {
    if {[llength $sinks] <= $max_loads} {
        return [list $sinks]
    }
    set xs [lmap entry $sinks {lindex $entry 1}]
    set ys [lmap entry $sinks {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
                   [split_sinks [lrange $sorted $half end] $max_loads]]
}

set ::eco_test_mode_count 0

# repair_antennas names its diodes ANTENNA_1 and up from the first free
# number, and stops (SIGSEGV in setDiodeLoc) when the next number is
# taken: with ANTENNA_74 to ANTENNA_78 taken off, the edit stage's first
# antenna round made ANTENNA_74 to ANTENNA_78 and then failed on
# ANTENNA_79. The diodes with the highest numbers take the numbers freed.
proc fill_diode_names {gaps} {
    global block
    set numbers [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            dict set numbers $number $inst
        }
    }
    foreach gap [lsort -integer $gaps] {
        set highest [tcl::mathfunc::max 0 {*}[dict keys $numbers]]
        if {$highest <= $gap} {
            continue
        }
        set inst [dict get $numbers $highest]
        $inst rename ANTENNA_$gap
        dict unset numbers $highest
        dict set numbers $gap $inst
        puts "eco: ANTENNA_$highest renamed ANTENNA_$gap"
    }
}

proc distribute_test_mode {max_loads buffer_cell} {
    global block
    set master [[ord::get_db] findMaster $buffer_cell]
    set root [test_mode_net]
    set diodes 0
    set gaps {}
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
                lappend gaps $number
            }
            odb::dbInst_destroy $inst
            incr diodes
            continue
        }
        lappend sinks [list $iterm {*}[iterm_centre $iterm]]
    }
    fill_diode_names $gaps
    set added 0
    while {[llength $sinks] > $max_loads} {
        set next {}
        foreach group [split_sinks $sinks $max_loads] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set xs [lmap entry $group {lindex $entry 1}]
            set ys [lmap entry $group {lindex $entry 2}]
            set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
            set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
            set best ""
            foreach entry $group {
                lassign $entry iterm x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $iterm
                    set best_distance $distance
                }
            }
            lassign [[$best getInst] getLocation] x y
            while {[$block findInst eco_test_mode_[incr ::eco_test_mode_count]] ne "NULL"} {}
            set name eco_test_mode_$::eco_test_mode_count
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $net
            lappend next [list [$buffer findITerm A] {*}[iterm_centre [$buffer findITerm A]]]
            incr added
        }
        set sinks $next
    }
    puts "eco: test_mode net [$root getName]: $diodes antenna diodes taken off, $added buffers added"
    return $added
}

# A delay cell ahead of each endpoint whose hold slack at the fast corner
# is under the margin, or under sram_margin at an SRAM pin, with scan_en
# free so that the shift paths count too, unless the endpoint's setup
# slack is under the floor. Each cell drives that endpoint alone.
set ::eco_hold_count 0

proc delay_hold_endpoints {margin sram_margin setup_floor delay_master_name} {
    global block
    set master [[ord::get_db] findMaster $delay_master_name]
    set inserted 0
    set skipped 0
    # The paths are read in full first, and the setup slacks after: a
    # setup query or an edit to the netlist frees them (a crash in
    # Path::vertex when read after one).
    set ends {}
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
                     -endpoint_path_count 1 -slack_max [expr {max($margin, $sram_margin)}]] {
        lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    # An output port has no cell; an SRAM pin takes the SRAM margin.
    set ends [lmap entry $ends {
        lassign $entry pin_name hold
        set pin [get_pins -quiet $pin_name]
        set cell [expr {$pin eq "" ? "" : [get_property [get_cells -of_objects $pin] ref_name]}]
        expr {$hold < ([string match RM_IHPSG13_* $cell] ? $sram_margin : $margin) ? $entry : [continue]}
    }]
    set found [lmap entry $ends {
        lassign $entry pin_name hold
        list $pin_name $hold [get_property [get_pins $pin_name] slack_max]
    }]
    foreach entry $found {
        lassign $entry pin_name hold setup
        if {$setup < $setup_floor} {
            puts [format "eco: hold %.3f ns at %s left, setup slack %.3f ns" $hold $pin_name $setup]
            incr skipped
            continue
        }
        set split [string last / $pin_name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL"} {
            error "edit_fixes.tcl: no instance for $pin_name"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        lassign [iterm_centre $iterm] x y
        incr inserted
        set name "eco_hold_[incr ::eco_hold_count]"
        set delay [odb::dbInst_create $block $master $name]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $delayed
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delayed
        puts [format "eco: %s before %s (hold %.3f ns, setup %.3f ns)" $name $pin_name $hold $setup]
    }
    return [list $inserted $skipped]
}

# Pins that break an antenna rule, from a report of check_antennas: a
# list of {net instance pin ratio}, the ratio being the largest of the pin's
# area ratios that the report marks VIOLATED.
proc antenna_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set last 0.0
    set worst 0.0
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    lappend lines "Net: end"
    foreach line $lines {
        set is_net [regexp {^Net:\s+(\S+)} $line -> net_name]
        set is_pin [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]
        if {$is_net || $is_pin} {
            if {$pin ne "" && $worst > 0.0} {
                set split [string last / $pin]
                lappend pins [list $net [string range $pin 0 [expr {$split - 1}]] \
                                  [string map {\\ {}} [string range $pin [expr {$split + 1}] end]] $worst]
            }
            if {$is_net} {
                set net $net_name
                set pin ""
            } else {
                set pin $pin_name
            }
            set worst 0.0
        } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
            set last $ratio
        } elseif {[string match *VIOLATED* $line]} {
            set worst [expr {max($worst, $last)}]
        }
    }
    return $pins
}

# Antenna diodes beside each pin that a check_antennas report names,
# one for each started multiple of the ratio step. Returns the nets.
proc add_pin_diodes {report diode_master ratio_step} {
    global block
    set master [[ord::get_db] findMaster $diode_master]
    set diode_pin [lindex [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }] 0]
    set nets [dict create]
    set count 0
    foreach entry [antenna_pins $report] {
        lassign $entry net_name inst_name pin_name ratio
        set net  [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "edit_fixes.tcl: antenna report names $net_name at $inst_name/$pin_name, which the database lacks"
        }
        set diodes [expr {max(1, int(ceil($ratio / $ratio_step)))}]
        lassign [iterm_centre [$inst findITerm $pin_name]] x y
        for {set k 0} {$k < $diodes} {incr k} {
            set diode [odb::dbInst_create $block $master "eco_antenna_[incr count]"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm $diode_pin] connect $net
        }
        dict set nets $net_name 1
        puts [format "eco: %d antenna diodes at %s on %s (ratio %.1f)" $diodes $inst_name $net_name $ratio]
    }
    return [dict keys $nets]
}

# Rails along the top of an SRAM halo get no via stack from pdngen,
# because the SRAM grid's halo reaches them, and such a rail then feeds
# its cells from its ends alone. Each crossing of a Metal1 rail with a
# TopMetal1 strap of the same net that has no stack gets a copy of the
# stack at another crossing of that net. Returns the new stacks' boxes.
proc has_stack {stacks x y} {
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $stacks [list [expr {$x / 100 + $dx}] [expr {$y / 100 + $dy}]]]} {
                return 1
            }
        }
    }
    return 0
}

proc add_rail_vias {net_name} {
    global block dbu
    set net  [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set rails  {}
    set straps {}
    set stacks [dict create]
    foreach box [$wire getWires] {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 200}] [expr {([$box yMin] + [$box yMax]) / 200}]]
        if {[$box isVia]} {
            dict lappend stacks $centre $box
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal1" && [$box getDX] > [$box getDY]} {
            lappend rails $box
        } elseif {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
            lappend straps $box
        } elseif {[$box getDX] < 10 * $dbu && [$box getDY] < 10 * $dbu} {
            dict lappend stacks $centre $box
        }
    }

    # Reference stack: the shapes centred on one crossing
    set reference {}
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        foreach strap $straps {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            set key [list [expr {$x / 100}] [expr {$y / 100}]]
            if {[dict exists $stacks $key]} {
                set reference [list $x $y [dict get $stacks $key]]
                break
            }
        }
        if {$reference ne ""} {
            break
        }
    }
    if {$reference eq ""} {
        error "edit_fixes.tcl: no via stack on $net_name to copy"
    }
    lassign $reference x0 y0 shapes

    set added {}
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        foreach strap $straps {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {$x < [$rail xMin] || $x > [$rail xMax] || $y < [$strap yMin] || $y > [$strap yMax]} {
                continue
            }
            if {[has_stack $stacks $x $y]} {
                continue
            }
            foreach shape $shapes {
                set dx [expr {$x - $x0}]
                set dy [expr {$y - $y0}]
                if {[$shape isVia]} {
                    odb::dbSBox_create $wire [$shape getBlockVia] $x $y [$shape getWireShapeType]
                } else {
                    odb::dbSBox_create $wire [$shape getTechLayer] \
                        [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                        [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] [$shape getWireShapeType]
                }
                lappend added [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                                   [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
            }
            puts [format "eco: via stack on %s at (%.2f, %.2f)" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return $added
}

# Signal nets whose routing guides on Metal2 to Metal5 come within the
# margin (um) of a box. Their wires may cross a new via stack, so they are
# routed again.
proc nets_near_boxes {boxes margin} {
    global block dbu
    set reach [expr {int($margin * $dbu)}]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
                continue
            }
            set guide_box [$guide getBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$guide_box xMin] <= $x1 + $reach && [$guide_box xMax] >= $x0 - $reach &&
                    [$guide_box yMin] <= $y1 + $reach && [$guide_box yMax] >= $y0 - $reach} {
                    dict set found [$net getName] 1
                    break
                }
            }
        }
    }
    return [dict keys $found]
}

# Rebuffer chains
#
# Setup repair can string rebuffer cells, each driving only the next,
# within a few microns. On the base database of 87542a0 one chain of 17 buf_1 cells
# inside 20 um carried 2.7 ns of the worst path. Every rebuffer cell whose
# only load is another rebuffer cell is taken out, and that load joins its
# input net, so the last cell of each chain stays.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc bypass_rebuffer_chains {pattern} {
    global block
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![is_buffer $inst]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$out getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            continue
        }
        set next [[lindex $loads 0] getInst]
        if {[string match $pattern [$next getName]] && [is_buffer $next]} {
            lappend chained $inst
        }
    }
    foreach inst $chained {
        set in  [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                $iterm disconnect
                $iterm connect $in
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    return [llength $chained]
}

# SRAM input drivers
#
# SRAM inputs whose slew at the slow corner is over the margin (ns) get
# the next stronger driver of the same function from the list. The pins
# left over their limit by the edit stage of cb61984 were driven by
# inv_1 and buf_2 cells over 140 fF of wire. Returns the resized cells.
proc upsize_sram_input_drivers {slew_margin stronger} {
    global block
    set resized {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            set slew [get_property [iterm_sta_pin $iterm] slew_max]
            if {$slew eq "" || $slew <= $slew_margin} {
                continue
            }
            set drivers [lmap it [[$iterm getNet] getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}]
            if {[llength $drivers] != 1} {
                puts "eco: [$inst getName]/[[$iterm getMTerm] getName] has no single driver"
                continue
            }
            set driver [[lindex $drivers 0] getInst]
            set old [[$driver getMaster] getName]
            if {![dict exists $stronger $old]} {
                puts [format "eco: %s/%s slew %.3f ns, driver %s (%s) has no stronger cell listed" \
                    [$inst getName] [[$iterm getMTerm] getName] $slew [$driver getName] $old]
                continue
            }
            set new [dict get $stronger $old]
            $driver swapMaster [[ord::get_db] findMaster $new]
            lappend resized $driver
            puts [format "eco: %s/%s slew %.3f ns, driver %s from %s to %s" \
                [$inst getName] [[$iterm getMTerm] getName] $slew [$driver getName] $old $new]
        }
    }
    return $resized
}

# SRAM clocks
#
# An SRAM whose read data reaches its registers with less setup slack
# than the margin (ns) takes its clock from the input of the buffer that
# drives it, one level of the tree at a time, up to the given number of
# levels and while that net has room under the fanout limit. On the base database the
# clock of mf_buf0 arrived 0.78 ns after that of its read-data registers,
# which an access of 6.8 ns at the slow corner cannot spare.
proc advance_sram_clocks {margin levels fanout_limit} {
    global block
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_slack [get_property [iterm_sta_pin $iterm] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack >= $margin} {
            continue
        }
        set clock_pin [$inst findITerm A_CLK]
        set start [get_property [iterm_sta_pin $clock_pin] arrival_max_rise]
        set arrival $start
        for {set level 0} {$level < $levels && $start - $arrival < $margin - $slack} {incr level} {
            set net [$clock_pin getNet]
            set drivers [lmap it [$net getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}]
            set driver [[lindex $drivers 0] getInst]
            if {[llength $drivers] != 1 || ![is_buffer $driver]} {
                break
            }
            set parent [[$driver findITerm A] getNet]
            set fanout [llength [lmap it [$parent getITerms] {expr {[$it getIoType] eq "INPUT" ? $it : [continue]}}]]
            if {$fanout >= $fanout_limit} {
                break
            }
            $clock_pin disconnect
            $clock_pin connect $parent
            set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
            incr moved
            puts [format "eco: %s clock from %s to %s (read slack %.3f ns, clock %.3f to %.3f ns)" \
                [$inst getName] [$net getName] [$parent getName] $slack $start $arrival]
        }
    }
    return $moved
}

# Drivers near their capacitance limit
#
# The explicit max_capacitance of each output pin in a Liberty file, as
# a dict of cell/pin, with the library's default under "default".
proc liberty_cap_limits {lib_file} {
    set limits [dict create default 1e9]
    set cell ""
    set pin ""
    set channel [open $lib_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits default $value
        } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
    }
    close $channel
    return $limits
}

proc cap_limit {limits cell pin} {
    if {[dict exists $limits $cell/$pin]} {
        return [dict get $limits $cell/$pin]
    }
    return [dict get $limits default]
}

# A standard cell whose output net has more capacitance at the slow
# corner than the given share of the pin's limit takes the next stronger
# cell of its family (the name with a larger drive number, not barred by
# DONT_USE_CELLS) whose limit the load fits under by that share. On the base database
# after the edit stage of 5d03a2d, sign-off read 317.7 fF at the Q of
# the tap register u_mf_bank.taps[102] and 303.2 fF at the Y of a NAND
# against 300 fF; both nets run across the burst SRAM strip. Buffering
# such a load (b0a1289) broke hold at the fast corner; a stronger cell
# keeps the net as routed. Returns the resized cells.
proc upsize_overloaded_drivers {lib_file share} {
    global block
    set limits [liberty_cap_limits $lib_file]
    set barred $::env(DONT_USE_CELLS)
    set scene [eco_slow_scene]
    set resized {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set drivers [lmap it [$net getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}]
        if {[llength $drivers] != 1} {
            continue
        }
        set iterm [lindex $drivers 0]
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_.+)_([0-9]+)$} $cell -> family drive]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set limit [cap_limit $limits $cell $pin]
        set cap [expr {[sta::Net_capacitance [get_nets [$net getName]] $scene max] * 1e12}]
        if {$cap <= $share * $limit} {
            continue
        }
        set choice ""
        foreach stronger {2 3 4 8 16} {
            if {$stronger <= $drive} {
                continue
            }
            set candidate ${family}_$stronger
            set master [[ord::get_db] findMaster $candidate]
            set is_barred 0
            foreach pattern $barred {
                if {[string match $pattern $candidate]} {
                    set is_barred 1
                }
            }
            if {$master eq "NULL" || $is_barred} {
                continue
            }
            if {$cap <= $share * [cap_limit $limits $candidate $pin]} {
                set choice $master
                break
            }
        }
        if {$choice eq ""} {
            puts [format "eco: %s/%s drives %.1f fF against %.1f fF, no stronger cell of %s" \
                [$inst getName] $pin [expr {$cap * 1e3}] [expr {$limit * 1e3}] $family]
            continue
        }
        $inst swapMaster $choice
        lappend resized $inst
        puts [format "eco: %s/%s drives %.1f fF against %.1f fF, from %s to %s" \
            [$inst getName] $pin [expr {$cap * 1e3}] [expr {$limit * 1e3}] $cell [$choice getName]]
    }
    return $resized
}

# Useful skew at the capture registers
#
# A register whose setup slack at the slow corner is under the target
# (ns), while the paths out of it have more than the needed delay to
# spare beyond out_margin and its hold slack is over hold_margin, takes
# its clock through a buffer (buffer_cell) that drives only such
# registers of its leaf net. Further stages go ahead of that buffer,
# each a delay cell or, where that is too much, another buffer, while a
# register of the group is under the target, up to max_stages. A stage
# that takes a register's outgoing slack under out_margin, its hold
# slack under hold_margin or its clock past the latest register clock of
# the tree is taken out again, so that the skew over the tree does not
# grow. On the base database after the edit stage of 5d03a2d the 69 failing endpoints
# were the matched-filter registers acc2 and v_re/v_im, whose outgoing
# paths had 4.5 to 6.7 ns of slack, and trellis registers with 0.04 to
# 1.5 ns.
set ::eco_skew_count 0

proc register_clock_iterm {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
        return ""
    }
    set clock [$inst findITerm CLK]
    return [expr {$clock eq "NULL" ? "" : $clock}]
}

proc pin_slack {pin_name which} {
    set value [get_property [get_pins $pin_name] $which]
    return [expr {$value eq "" ? 1e9 : $value}]
}

# The first margin that a group breaks, or "" where it keeps them all;
# the group's worst setup slack goes to the variable named by worst_name.
proc skew_check {insts out_margin hold_margin latest worst_name} {
    upvar $worst_name worst
    set worst 1e9
    set broken ""
    foreach inst $insts {
        set name [$inst getName]
        set worst [expr {min($worst, [pin_slack $name/D slack_max])}]
        if {$broken ne ""} {
            continue
        }
        if {[pin_slack $name/Q slack_max] < $out_margin} {
            set broken "outgoing slack at $name"
        } elseif {[pin_slack $name/D slack_min] < $hold_margin} {
            set broken "hold at $name"
        } elseif {[get_property [get_pins $name/CLK] arrival_max_rise] > $latest} {
            set broken "clock of $name past the latest"
        }
    }
    return $broken
}

proc delay_capture_clocks {target out_margin hold_margin max_stages buffer_cell delay_cell} {
    global block
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set delay_master  [[ord::get_db] findMaster $delay_cell]
    set latest 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    # Endpoint names first: a netlist edit or another query frees paths.
    set ends {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                     -endpoint_path_count 1 -slack_max $target] {
        lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    set groups [dict create]
    foreach entry $ends {
        lassign $entry pin_name slack
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || [string range $pin_name [expr {$split + 1}] end] ne "D"} {
            continue
        }
        set clock [register_clock_iterm $inst]
        if {$clock eq "" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        set need [expr {$target - $slack}]
        set out [pin_slack $inst_name/Q slack_max]
        set hold [pin_slack $pin_name slack_min]
        set arrival [get_property [get_pins $inst_name/CLK] arrival_max_rise]
        set room [expr {min($out - $out_margin, $latest - $arrival)}]
        if {$room < $need || $hold < $hold_margin} {
            puts [format "eco: skew at %s left (setup %.3f, out %.3f, hold %.3f, clock %.3f ns)" \
                $inst_name $slack $out $hold $arrival]
            continue
        }
        dict lappend groups [[$clock getNet] getName] $inst
    }
    set registers 0
    set stages 0
    dict for {net_name insts} $groups {
        set net [$block findNet $net_name]
        set clocks [lmap inst $insts {$inst findITerm CLK}]
        set x 0
        set y 0
        foreach clock $clocks {
            lassign [iterm_centre $clock] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $clocks]}]
        set y [expr {$y / [llength $clocks]}]
        # The buffer that drives the registers, then stages ahead of it
        set first [insert_clock_stage eco_skew_[incr ::eco_skew_count] $buffer_master $net $clocks $x $y]
        set broken [skew_check $insts $out_margin $hold_margin $latest worst]
        if {$broken ne ""} {
            remove_clock_stage $first $net
            puts "eco: no skew on $net_name ($broken)"
            continue
        }
        set head [$first findITerm A]
        set count 1
        while {$worst < $target && $count < $max_stages} {
            set added ""
            foreach master [list $delay_master $buffer_master] {
                set cell [insert_clock_stage eco_skew_[incr ::eco_skew_count] $master $net [list $head] $x $y]
                set broken [skew_check $insts $out_margin $hold_margin $latest trial]
                if {$broken eq ""} {
                    set added $cell
                    set worst $trial
                    break
                }
                remove_clock_stage $cell $net
            }
            if {$added eq ""} {
                puts "eco: skew on $net_name stops at $count stages ($broken)"
                break
            }
            set head [$added findITerm A]
            incr count
        }
        incr registers [llength $insts]
        incr stages $count
        puts [format "eco: %d skew stages for %d registers of %s, worst setup %.3f ns" \
            $count [llength $insts] $net_name $worst]
    }
    return [list $registers $stages]
}
