# ------------------------------------------------------------------
# touch_fixes.tcl   clock window and path sizing for the touch-up stage
# ------------------------------------------------------------------
#
# Procedures for eco_touch.tcl, with the settings of touch_settings.tcl,
# beside those of edit_fixes.tcl. Each works on the open database through
# odb, times its edits on the stage's extracted parasitics (a new net has
# its pins' capacitance only until the stage routes it) and reports what
# it changed.

# Clock arrival (slow, late, rising) at an iterm, or "" where it has none
proc iterm_arrival {iterm} {
    set value [get_property [iterm_sta_pin $iterm] arrival_max_rise]
    return $value
}

# Clock sinks of core_clk: {iterm arrival} for every register and SRAM
# clock pin on the clock's tree, as the own clock-tree check counts them.
proc core_clock_sinks {} {
    global block
    set sinks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![is_clock_sink $iterm]} {
                continue
            }
            set pin [iterm_sta_pin $iterm]
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {"core_clk" ni $clocks} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                lappend sinks [list $iterm $arrival]
            }
        }
    }
    return $sinks
}

# A buffer or delay cell of the clock tree
proc is_stage_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Register and SRAM instances below a net of the clock tree, through
# buffers and delay cells
proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_sink $iterm]} {
                lappend found $inst
            } elseif {[is_stage_cell $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $found
}

proc input_fanout {net} {
    return [llength [lmap it [$net getITerms] {expr {[$it getIoType] eq "INPUT" ? $it : [continue]}}]]
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Worst setup slack (slow) out of a sink and worst hold slack (fast) at
# its data inputs; for an SRAM, over its read-data outputs and its
# inputs, with the SRAM's own hold margin.
proc sink_margins {inst} {
    set out 1e9
    set hold 1e9
    set name [$inst getName]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [iterm_sta_pin $iterm]
            set which [expr {[$iterm getIoType] eq "OUTPUT" ? "slack_max" : "slack_min"}]
            set value [get_property $pin $which]
            if {$value eq "" || [[$iterm getMTerm] getName] eq "A_CLK"} {
                continue
            }
            if {$which eq "slack_max"} {
                set out [expr {min($out, $value)}]
            } else {
                set hold [expr {min($hold, $value)}]
            }
        }
        return [list $out $hold 1]
    }
    foreach pin_name {Q QN} {
        if {[$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
            set out [expr {min($out, [pin_slack $name/$pin_name slack_max])}]
        }
    }
    foreach pin_name {D SCD} {
        if {[$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
            set hold [expr {min($hold, [pin_slack $name/$pin_name slack_min])}]
        }
    }
    return [list $out $hold 0]
}

# ------------------------------------------------------------------
# Far clock buffers
# ------------------------------------------------------------------
#
# A clock buffer whose driver, another clock buffer, stands more than
# the distance (um) away, while a sibling of that driver (a buffer on
# the same parent net, so at the same level of the tree) stands at less
# than the share of that distance and has room under the fanout limit,
# takes its input from that sibling. The move is undone where a register
# below then has less than the hold margin (ns, fast) on the paths out
# of it or less than the setup margin (ns, slow) at its data input. On the base database
# after the stage of 4fbc84e the leaf buffer of seven bb_cfg registers
# hung on a buffer 280 um away, with a sibling of that buffer 19 um
# away, and clocked them at 2.78 ns, 0.13 ns after any other leaf.
proc reparent_far_clock_buffers {distance_limit share fanout_limit hold_margin setup_margin} {
    global block dbu
    set moved 0
    set limit [expr {$distance_limit * $dbu}]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![is_clock_buffer $inst]} {
            continue
        }
        set in [[$inst findITerm A] getNet]
        if {$in eq "NULL" || [$in getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver_inst $in]
        if {$driver eq "" || ![is_clock_buffer $driver]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance > $limit} {
            lappend candidates [list $inst $driver $distance]
        }
    }
    foreach entry $candidates {
        lassign $entry inst driver distance
        set in [[$inst findITerm A] getNet]
        set parent [[$driver findITerm A] getNet]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance [expr {$share * $distance}]
        foreach iterm [$parent getITerms] {
            set sibling [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || $sibling eq $driver || ![is_clock_buffer $sibling]} {
                continue
            }
            set out [[$sibling findITerm X] getNet]
            if {$out eq "NULL" || [input_fanout $out] >= $fanout_limit} {
                continue
            }
            lassign [$sibling getLocation] sx sy
            set sibling_distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$sibling_distance < $best_distance} {
                set best $out
                set best_distance $sibling_distance
            }
        }
        if {$best eq ""} {
            continue
        }
        set clock_pin [$inst findITerm A]
        set before [iterm_arrival $clock_pin]
        $clock_pin disconnect
        $clock_pin connect $best
        set after [iterm_arrival $clock_pin]
        set broken ""
        foreach sink [sinks_below [[$inst findITerm X] getNet]] {
            lassign [sink_margins $sink] out hold is_sram
            set setup [expr {$is_sram ? 1e9 : [pin_slack [$sink getName]/D slack_max]}]
            set downstream [expr {$is_sram ? 1e9 : [pin_slack [$sink getName]/Q slack_min]}]
            if {$downstream < $hold_margin} {
                set broken [format "hold %.3f ns after %s" $downstream [$sink getName]]
                break
            }
            if {$setup < $setup_margin} {
                set broken [format "setup %.3f ns at %s" $setup [$sink getName]]
                break
            }
        }
        if {$broken ne ""} {
            $clock_pin disconnect
            $clock_pin connect $in
            puts [format "touch: %s stays on %s (%s)" [$inst getName] [$in getName] $broken]
            continue
        }
        incr moved
        puts [format "touch: %s from %s, %.0f um away, to %s, %.0f um away (input clock %.3f to %.3f ns)" \
            [$inst getName] [$in getName] [expr {$distance / double($dbu)}] [$best getName] \
            [expr {$best_distance / double($dbu)}] $before $after]
    }
    return $moved
}

# ------------------------------------------------------------------
# Useful skew held inside the clock window
# ------------------------------------------------------------------
#
# The edit stage's skew stages (eco_skew_*) form chains from a leaf net
# to a group of registers. While a group's latest clock is past the
# ceiling (ns), the chain's first stage takes the first of trim_cells
# that brings the clock inside it; where none does, the stage is taken
# out and its loads go back to the leaf net. Taken out whole, eco_skew_2
# and eco_skew_6 (dlygate4sd1_1), 14 and 21 ps past the ceiling on the
# layout of the mended RTL, cost u_mf_bank.v_re[15] and its neighbours
# their slack (-0.164 ns at sign-off; put back in a trial on the
# sign-off extraction, with their input nets lumped, +0.053 ns).
# Returns {stages taken out, stages trimmed}.
proc skew_chain_heads {} {
    global block
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match eco_skew_* [$inst getName]]} {
            continue
        }
        set driver [net_driver_inst [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match eco_skew_* [$driver getName]]} {
            lappend heads $inst
        }
    }
    return $heads
}

proc latest_below {net} {
    set latest 0
    foreach sink [sinks_below $net] {
        set clock [expr {[string match RM_IHPSG13_* [[$sink getMaster] getName]] ? "A_CLK" : "CLK"}]
        set arrival [iterm_arrival [$sink findITerm $clock]]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc cap_skew_chains {ceiling trim_cells} {
    set removed 0
    set trimmed 0
    foreach head [skew_chain_heads] {
        while {$head ne ""} {
            set leaf [[$head findITerm A] getNet]
            set out  [[$head findITerm X] getNet]
            set latest [latest_below $out]
            if {$latest <= $ceiling} {
                break
            }
            # A faster cell in the first stage's place, where one brings
            # the clocks below it inside the window
            set old [$head getMaster]
            set kept ""
            foreach cell $trim_cells {
                set master [[ord::get_db] findMaster $cell]
                if {$master eq "NULL"} {
                    error "touch_fixes.tcl: no cell $cell"
                }
                if {$master eq $old} {
                    continue
                }
                $head swapMaster $master
                set trial [latest_below $out]
                if {$trial <= $ceiling} {
                    set kept $cell
                    break
                }
                $head swapMaster $old
            }
            if {$kept ne ""} {
                incr trimmed
                puts [format "touch: skew stage %s from %s to %s (clock %.3f ns past %.3f ns, now %.3f ns)" \
                    [$head getName] [$old getName] $kept $latest $ceiling $trial]
                break
            }
            set next ""
            foreach iterm [$out getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [string match eco_skew_* [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                }
            }
            set name [$head getName]
            remove_clock_stage $head $leaf
            incr removed
            puts [format "touch: skew stage %s taken out (clock %.3f ns past %.3f ns)" $name $latest $ceiling]
            set head $next
        }
    }
    return [list $removed $trimmed]
}

# ------------------------------------------------------------------
# Early clocks lifted into the window
# ------------------------------------------------------------------
#
# Sinks whose clock arrives before the floor (ns, slow) take their clock
# through stages of their own, grouped by clock net: a buffer that
# drives them, then delay cells or buffers ahead of it, until each is at
# the floor or the stages reach max_stages. A stage that takes a sink's
# outgoing setup slack under out_margin, its hold slack under
# hold_margin (sram_hold_margin at an SRAM's inputs) or its clock past
# the ceiling is taken out again. Sinks of one net more than the radius
# (um) apart get stages of their own. Returns {sinks stages left}.
set ::touch_lift_count 0

proc lift_check {iterms floor ceiling out_margin hold_margin sram_hold_margin lowest_name} {
    upvar $lowest_name lowest
    set lowest 1e9
    foreach iterm $iterms {
        set arrival [iterm_arrival $iterm]
        set lowest [expr {min($lowest, $arrival)}]
        if {$arrival > $ceiling} {
            return [format "clock of %s at %.3f ns" [[$iterm getInst] getName] $arrival]
        }
        lassign [sink_margins [$iterm getInst]] out hold is_sram
        if {$out < $out_margin} {
            return [format "setup %.3f ns after %s" $out [[$iterm getInst] getName]]
        }
        if {$hold < ($is_sram ? $sram_hold_margin : $hold_margin)} {
            return [format "hold %.3f ns at %s" $hold [[$iterm getInst] getName]]
        }
    }
    return ""
}

# Clusters of iterms, each within the radius (um, Manhattan) of its
# first iterm, taken in order of x
proc iterm_clusters {iterms radius} {
    global dbu
    set limit [expr {$radius * $dbu}]
    set placed [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[iterm_centre $iterm]}]]
    set clusters {}
    foreach entry $placed {
        lassign $entry iterm x y
        set found -1
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex $clusters $i 0] sx sy
            if {abs($x - $sx) + abs($y - $sy) <= $limit} {
                set found $i
                break
            }
        }
        if {$found < 0} {
            lappend clusters [list [list $x $y] [list $iterm]]
        } else {
            set members [lindex $clusters $found 1]
            lappend members $iterm
            lset clusters $found 1 $members
        }
    }
    return [lmap cluster $clusters {lindex $cluster 1}]
}

proc lift_early_clocks {floor ceiling out_margin hold_margin sram_hold_margin max_stages buffer_cell delay_cell radius} {
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set delay_master  [[ord::get_db] findMaster $delay_cell]
    set by_net [dict create]
    foreach entry [core_clock_sinks] {
        lassign $entry iterm arrival
        if {$arrival < $floor} {
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
    }
    # A stage drives only sinks near each other: its wire is not known
    # until the stage routes it.
    set groups {}
    dict for {net_name iterms} $by_net {
        foreach cluster [iterm_clusters $iterms $radius] {
            lappend groups $net_name $cluster
        }
    }
    set lifted 0
    set stages 0
    set left 0
    global block
    foreach {net_name iterms} $groups {
        set net [$block findNet $net_name]
        # Sinks that break a margin with the first stage leave the group.
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [iterm_centre $iterm] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set first [insert_clock_stage touch_lift_[incr ::touch_lift_count] $buffer_master $net $iterms $x $y]
        set broken [lift_check $iterms $floor $ceiling $out_margin $hold_margin $sram_hold_margin lowest]
        if {$broken ne ""} {
            remove_clock_stage $first $net
            puts "touch: no lift on $net_name ($broken)"
            incr left [llength $iterms]
            continue
        }
        set head [$first findITerm A]
        set count 1
        while {$lowest < $floor && $count < $max_stages} {
            set added ""
            foreach master [list $buffer_master $delay_master] {
                set cell [insert_clock_stage touch_lift_[incr ::touch_lift_count] $master $net [list $head] $x $y]
                set broken [lift_check $iterms $floor $ceiling $out_margin $hold_margin $sram_hold_margin trial]
                if {$broken eq ""} {
                    set added $cell
                    set lowest $trial
                    break
                }
                remove_clock_stage $cell $net
            }
            if {$added eq ""} {
                break
            }
            set head [$added findITerm A]
            incr count
        }
        incr lifted [llength $iterms]
        incr stages $count
        puts [format "touch: %d lift stages for %d sinks of %s, earliest now %.3f ns%s" \
            $count [llength $iterms] $net_name $lowest \
            [expr {$lowest < $floor ? " (short of the floor: $broken)" : ""}]]
    }
    return [list $lifted $stages $left]
}

# ------------------------------------------------------------------
# Stronger cells on failing paths
# ------------------------------------------------------------------
#
# For each endpoint under the target setup slack (slow), the cells of its
# worst path are tried in order of their stage delay (the cell and the
# wire after it): each takes the next stronger cell of its family (the
# launching register too) and keeps it where the endpoint's slack grows
# by at least the gain (ns) while, on the paths through the cell's
# outputs and its inputs' drivers (sizing_watch), setup (slow) keeps the
# target or does not fall and hold (fast) keeps the margin (ns) or does
# not fall. The placer then makes the bigger cells' places legal and the
# stage routes their nets again. On the base database after the stage of 4fbc84e the
# worst path started at a tap register of drive 1 with 177 fF on its
# output (1.09 ns) into a buf_2 with 260 fF (0.95 ns).
proc stronger_master {cell} {
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $cell -> family drive]} {
        return ""
    }
    foreach stronger {2 3 4 8 16} {
        if {$stronger <= $drive} {
            continue
        }
        set candidate ${family}_$stronger
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
                set barred 1
            }
        }
        set master [[ord::get_db] findMaster $candidate]
        if {$master ne "NULL" && !$barred} {
            return $master
        }
    }
    return ""
}

# The pins whose paths a stronger cell changes: its outputs, whose
# paths get faster (hold), and the drivers of its inputs, whose loads
# grow (setup). OpenSTA's design-wide worst slack is not read here: after
# the netlist edits of this stage it read -9.0 ns on the base database where no path
# had less than -0.18 ns.
proc sizing_watch {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend pins [iterm_sta_pin $iterm]
        } elseif {[$iterm getIoType] eq "INPUT"} {
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    lappend pins [iterm_sta_pin $other]
                }
            }
        }
    }
    return $pins
}

# {setup hold} slack (ns) through each pin
proc watch_slacks {pins} {
    return [lmap pin $pins {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        list [expr {$setup eq "" ? 1e9 : $setup}] [expr {$hold eq "" ? 1e9 : $hold}]
    }]
}

proc upsize_failing_paths {target rounds tries gain hold_margin} {
    global block
    set resized [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        # Paths are read in full before any edit (a netlist edit frees them).
        set work {}
        foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                         -endpoint_path_count 1 -slack_max $target] {
            set endpoint [get_full_name [get_property $end endpoint]]
            set stages {}
            set previous ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output" && $previous ne ""} {
                    lappend stages [list [get_full_name [get_cells -of_objects $pin]] $arrival $previous]
                }
                set previous $arrival
            }
            # Stage delay: from the cell's input to the next cell's input
            set delays {}
            set count [llength $stages]
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $stages $i] cell out_arrival in_arrival
                set next_arrival [expr {$i + 1 < $count ? [lindex $stages [expr {$i + 1}] 2] : $out_arrival}]
                lappend delays [list $cell [expr {$next_arrival - $in_arrival}]]
            }
            lappend work [list $endpoint [get_property $end slack] [lsort -real -decreasing -index 1 $delays]]
        }
        set changed 0
        set this_round [dict create]
        foreach item $work {
            lassign $item endpoint start_slack delays
            set tried 0
            foreach entry $delays {
                if {$tried >= $tries} {
                    break
                }
                lassign $entry cell_name delay
                set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
                if {$inst eq "NULL" || [dict exists $this_round $cell_name]} {
                    continue
                }
                set old [$inst getMaster]
                set new [stronger_master [$old getName]]
                if {$new eq ""} {
                    continue
                }
                incr tried
                set watched [sizing_watch $inst]
                set slack [pin_slack $endpoint slack_max]
                set before [watch_slacks $watched]
                $inst swapMaster $new
                set new_slack [pin_slack $endpoint slack_max]
                set after [watch_slacks $watched]
                set broken [expr {$new_slack - $slack < $gain}]
                foreach old_pair $before new_pair $after {
                    lassign $old_pair old_setup old_hold
                    lassign $new_pair new_setup new_hold
                    if {($new_setup < $old_setup - 1e-4 && $new_setup < $target)
                        || ($new_hold < $old_hold - 1e-4 && $new_hold < $hold_margin)} {
                        set broken 1
                    }
                }
                if {$broken} {
                    $inst swapMaster $old
                    continue
                }
                dict set this_round $cell_name 1
                dict set resized $cell_name $inst
                incr changed
                puts [format "touch: %s from %s to %s, %s slack %.3f to %.3f ns (stage %.3f ns)" \
                    $cell_name [$old getName] [$new getName] $endpoint $slack $new_slack $delay]
            }
        }
        puts [format "touch: sizing round %d, %d cells stronger" $round $changed]
        if {$changed == 0} {
            break
        }
    }
    return [dict values $resized]
}

# ------------------------------------------------------------------
# Long nets of weak drivers
# ------------------------------------------------------------------
#
# An output whose slew at the slow corner, extracted, is over the limit
# (ns) drives a buffer beside it, and the buffer drives the net. On the
# layout of the mended RTL three a22oi_1 below the burst SRAM strip drove
# tap registers above it over about 250 um of routed wire (227 fF, where
# placement had estimated 49 fF); no stage had buffered them, sign-off
# read up to 2.938 ns of slew against 2.507 ns, and no stronger a22oi
# exists. With a buf_4 beside each, the same wires read 0.33 to 0.38 ns
# (lumped). Clock nets are left to the clock stages, and nets into an
# SRAM to the stages that time its pins. A net whose driver
# changes loses its extracted parasitics in OpenSTA and would read as if
# it had no wire: the long net takes its extracted wire capacitance at
# the slow corner as a lumped load for setup and that of the fast corner
# for hold, and the short net 3 fF. Returns the count.
set ::touch_slew_count 0

# Nets into an SRAM keep their drivers: the SRAM's hold follows them.
proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return 1
        }
    }
    return 0
}

# Wire capacitance (pF) of a net in a scene (slow or fast), from its
# parasitics
proc wire_capacitance {net_name corner} {
    sta::redirect_string_begin
    report_net -scene $corner -digits 5 $net_name
    set text [sta::redirect_string_end]
    # One value, or a range low-high
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "touch_fixes.tcl: report_net gave no wire capacitance for $net_name"
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc buffer_slow_drivers {limit buffer_cell} {
    global block dbu
    set master [[ord::get_db] findMaster $buffer_cell]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [is_clock_buffer $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [drives_macro $net]} {
                continue
            }
            set slew [get_property [iterm_sta_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend found [list $iterm $slew]
            }
        }
    }
    foreach entry $found {
        lassign $entry iterm slew
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set wire {}
        foreach corner {slow fast} {
            lappend wire $corner [wire_capacitance [$net getName] $corner]
        }
        while {[$block findInst touch_slew_[incr ::touch_slew_count]] ne "NULL"} {}
        set name touch_slew_$::touch_slew_count
        lassign [$inst getLocation] x y
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x + int(3.0 * $dbu)}] $y
        $buffer setPlacementStatus PLACED
        set short [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $short
        [$buffer findITerm A] connect $short
        [$buffer findITerm X] connect $net
        # Setup is read at the slow corner, hold at the fast one
        set_load -max -wire_load [dict get $wire slow] [get_nets [$net getName]]
        set_load -min -wire_load [dict get $wire fast] [get_nets [$net getName]]
        set_load -wire_load 0.003 [get_nets ${name}_net]
        puts [format "touch: %s after %s/%s (%s), slew %.3f ns on %s (%.1f fF of wire, slow)" $name [$inst getName] \
            [[$iterm getMTerm] getName] [[$inst getMaster] getName] $slew [$net getName] \
            [expr {[dict get $wire slow] * 1e3}]]
    }
    return [llength $found]
}

# ------------------------------------------------------------------
# Early launch clocks
# ------------------------------------------------------------------
#
# A register that launches paths still under the target setup slack
# (ns, slow) takes its clock from the input net of its leaf buffer, one
# buffer stage earlier, where that net has room under the fanout limit,
# the register's clock stays at or above the window's floor, its own D
# keeps the setup margin (ns, slow) and the paths out of it keep the
# hold margin (ns, fast). Registers that start the most such paths go
# first. On the layout of the mended RTL every one of the 13 endpoints
# that missed setup at sign-off was launched by u_mf_bank.u_index[0]
# (clock 2.318 ns, the floor 2.122 ns), over a path of about 7.6 ns of
# logic. The two clock nets that a move changes keep their extracted
# wire as a lumped load. Returns the count of registers moved.
proc advance_launch_clocks {target setup_margin hold_margin floor fanout_limit} {
    global block
    set starts [dict create]
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                     -endpoint_path_count 1 -slack_max $target] {
        set start [get_full_name [get_property $end startpoint]]
        set split [string last / $start]
        if {$split < 0} {
            continue
        }
        dict incr starts [string range $start 0 [expr {$split - 1}]]
    }
    set moved 0
    foreach {inst_name paths} [lsort -integer -decreasing -stride 2 -index 1 $starts] {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            puts "touch: launch clock of $inst_name left (no such cell)"
            continue
        }
        set clock [register_clock_iterm $inst]
        if {$clock eq "" || [$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        set leaf [$clock getNet]
        set buffer [net_driver_inst $leaf]
        if {[$leaf getSigType] ne "CLOCK" || $buffer eq "" || ![is_clock_buffer $buffer]} {
            puts "touch: launch clock of $inst_name left (not on a buffer's clock net)"
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        if {[input_fanout $parent] >= $fanout_limit} {
            puts "touch: launch clock of $inst_name left ([$parent getName] has no room)"
            continue
        }
        set name [$inst getName]
        set before [pin_slack $name/Q slack_max]
        set caps {}
        foreach net [list $leaf $parent] {
            lappend caps [list [$net getName] [wire_capacitance [$net getName] slow] \
                              [wire_capacitance [$net getName] fast]]
        }
        $clock disconnect
        $clock connect $parent
        foreach cap $caps {
            lassign $cap net_name slow fast
            set_load -max -wire_load $slow [get_nets $net_name]
            set_load -min -wire_load $fast [get_nets $net_name]
        }
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        set out  [pin_slack $name/Q slack_max]
        set in   [pin_slack $name/D slack_max]
        set hold [pin_slack $name/Q slack_min]
        set broken ""
        if {$arrival < $floor} {
            set broken [format "clock %.3f ns under the floor" $arrival]
        } elseif {$in < $setup_margin} {
            set broken [format "setup %.3f ns at its D" $in]
        } elseif {$hold < $hold_margin} {
            set broken [format "hold %.3f ns after it" $hold]
        } elseif {$out <= $before} {
            set broken [format "no gain, %.3f to %.3f ns" $before $out]
        }
        if {$broken ne ""} {
            $clock disconnect
            $clock connect $leaf
            puts "touch: launch clock of $inst_name left ($broken)"
            continue
        }
        incr moved
        puts [format "touch: %s clocked from %s, before %s (%d paths; clock %.3f ns, setup after it %.3f to %.3f ns, at its D %.3f ns, hold after it %.3f ns)" \
            $inst_name [$parent getName] [$buffer getName] $paths $arrival $before $out $in $hold]
    }
    return $moved
}
