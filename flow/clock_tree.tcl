# ------------------------------------------------------------------
# clock_tree.tcl   clock tree construction and measurement procedures
# ------------------------------------------------------------------

proc micron {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc center {box axis} {
    global dbu
    return [expr {([$box ${axis}Min] + [$box ${axis}Max]) / (2.0 * $dbu)}]
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_inv_*} $name]}]
}

# A buffer that drives part of a tree, not a dummy load
proc is_tree_buffer {inst} {
    if {![is_buffer $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Centre of a pin's shapes, in um
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [center $box x] [center $box y]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pins grouped by location into a number of clusters (k-means), each
# seeded at the pin farthest from the start and the seeds before it
proc location_clusters {iterms count start} {
    set points [lmap iterm $iterms {pin_point $iterm}]
    set seeds  [list $start]
    for {set k 0} {$k < $count} {incr k} {
        set farthest 0
        set best -1
        set index 0
        foreach point $points {
            set nearest 1e30
            foreach seed $seeds {
                set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1]))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set best $index
            }
            incr index
        }
        lappend seeds [lindex $points $best]
    }
    set centres [lrange $seeds 1 end]

    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set members [lrepeat $count {}]
        foreach point $points iterm $iterms {
            set nearest 1e30
            set choice 0
            for {set k 0} {$k < $count} {incr k} {
                set centre [lindex $centres $k]
                set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set choice $k
                }
            }
            lset members $choice [concat [lindex $members $choice] [list [list $iterm {*}$point]]]
        }
        set centres [lmap group $members {
            list [mean [lmap entry $group {lindex $entry 1}]] [mean [lmap entry $group {lindex $entry 2}]]
        }]
    }
    return [lmap group $members {lmap entry $group {lindex $entry 0}}]
}

# Buffers from one point to another, evenly spaced at most the trunk
# spacing apart, the first at the start and the last at the end point.
# Returns the buffers and the net that the last one drives. Buffer k is
# NAME_k and drives net NAME_net_k: an instance and a net of one name
# make the netlist unreadable to Icarus and the SPEF ambiguous, since a
# node NAME:n could then be a net's or an instance's.
proc buffer_line {name input from to} {
    global block dbu trunk_buffer trunk_spacing
    lassign $from x0 y0
    lassign $to x1 y1
    set length   [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set master   [[ord::get_db] findMaster $trunk_buffer]
    set net      $input
    set buffers  {}
    for {set k 0} {$k <= $segments} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / double($segments)}]
        set y [expr {$y0 + ($y1 - $y0) * $k / double($segments)}]
        set inst [odb::dbInst_create $block $master ${name}_$k]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$k]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        lappend buffers $inst
    }
    return [list $buffers $net]
}

# Nets of a tree that drive clock pins of registers or SRAMs
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {![is_buffer $inst]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Nets of a tree with more loads than the fanout limit are split among
# new buffers by location, west to east.
proc limit_tree_fanout {root} {
    global cts_leaf_fanout split_buffer
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks [loads $net]
        foreach iterm $sinks {
            if {[is_tree_buffer [$iterm getInst]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        if {[llength $sinks] <= $cts_leaf_fanout} {
            continue
        }
        set groups [expr {int(ceil([llength $sinks] / double($cts_leaf_fanout)))}]
        if {$groups > $cts_leaf_fanout} {
            error "clock_tree.tcl: [$net getName] has [llength $sinks] loads, too many to split once"
        }
        set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm {*}[pin_point $iterm]}]]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $sorted [expr {$g * [llength $sorted] / $groups}] \
                                      [expr {($g + 1) * [llength $sorted] / $groups - 1}]]
            set pins [lmap entry $group {
                set iterm [lindex $entry 0]
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins $pins \
                -location [list [mean [lmap entry $group {lindex $entry 1}]] [mean [lmap entry $group {lindex $entry 2}]]] \
                -buffer_name clk_split -net_name clk_split_net
        }
        puts "cts: [$net getName] split into $groups for [llength $sinks] loads"
    }
}

# The branch of a clock pin: the unit of its clock gate, the spur from
# the trunk's end that it hangs on, or the clock port it comes from
proc branch_of {iterm} {
    global branch_cache
    set net  [$iterm getNet]
    set path {}
    while {1} {
        if {[info exists branch_cache($net)]} {
            set branch $branch_cache($net)
            break
        }
        lappend path $net
        if {[llength [$net getBTerms]]} {
            set branch [[lindex [$net getBTerms] 0] getName]
            break
        }
        set inst [driver_of $net]
        if {$inst eq ""} {
            set branch undriven
            break
        }
        if {[regexp {^clk_spur_(.+)_\d+$} [$inst getName] -> branch]} {
            break
        }
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set branch [regsub {^u_cg_([^.]+)\..*$} [$inst getName] {\1}]
            break
        }
        set input ""
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                set input [$in getNet]
            }
        }
        set net $input
    }
    foreach net $path {
        set branch_cache($net) $branch
    }
    return $branch
}

# Late arrival at the slow corner of every register and SRAM clock pin,
# by branch
proc branch_arrivals {} {
    global branch_cache
    array unset branch_cache
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set branch [branch_of $iterm]
        dict lappend arrivals $branch [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Middle of the arrival range of each core_clk branch
proc branch_middles {} {
    set middles [dict create]
    dict for {branch values} [branch_arrivals] {
        if {$branch ne "ring_clk"} {
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set middles $branch $middle
        }
    }
    return $middles
}

# One more buffer ahead of a branch's head pins
proc delay_head {heads name} {
    global balance_buffer
    set box  [[[lindex $heads 0] getInst] getBBox]
    set pins [lmap head $heads {
        get_pins "[[$head getInst] getName]/[[$head getMTerm] getName]"
    }]
    set net  {}
    if {[llength $pins] > 1} {
        set net [list -net [[[lindex $heads 0] getNet] getName]]
    }
    insert_buffer -buffer_cell $balance_buffer {*}$net -load_pins $pins \
        -location [list [center $box x] [center $box y]] \
        -buffer_name $name -net_name ${name}_net
}

# Insertion delay and skew at the slow corner, by clock and branch
proc report_tree {file} {
    global clock_insertion_max clock_skew_max
    set report [open $file w]
    set arrivals [branch_arrivals]
    set clocks [dict create]
    dict for {branch values} $arrivals {
        set clock [expr {$branch eq "ring_clk" ? "ring_clk" : "core_clk"}]
        dict lappend clocks $clock {*}$values
        puts $report [format "branch %-10s sinks %5d  min %6.3f  mean %6.3f  max %6.3f ns" $branch \
                          [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
                          [tcl::mathfunc::max {*}$values]]
    }
    dict for {clock values} $clocks {
        set insertion [tcl::mathfunc::max {*}$values]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
        set verdict [expr {$insertion <= $clock_insertion_max && $skew <= $clock_skew_max ? "within" : "outside"}]
        set line [format "clock %-8s sinks %5d  insertion %6.3f ns  skew %6.3f ns  %s the %.1f / %.1f ns targets" \
                      $clock [llength $values] $insertion $skew $verdict $clock_insertion_max $clock_skew_max]
        puts $line
        puts $report $line
    }

    # Every clock net was met on the way up from the sinks.
    global branch_cache
    set worst_fanout 0
    foreach net [array names branch_cache] {
        set worst_fanout [expr {max($worst_fanout, [llength [loads $net]])}]
    }
    puts $report "largest clock net fanout $worst_fanout"
    close $report
    report_clock_latency -scenes slow >> $file
    report_clock_skew -setup -scenes slow >> $file
}
