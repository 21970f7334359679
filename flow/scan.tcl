# ------------------------------------------------------------------
# scan.tcl   scan chains stitched by flop location
# ------------------------------------------------------------------

set build       $::env(BUILD_DIR)
set stage_input $build/3_4_place.odb
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layer_min-$signal_layer_max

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

# Name as written in the Verilog netlist, without the escapes of the database
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# The clock port behind a register's clock pin, through the clock gates
proc clock_port {net} {
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
            error "scan.tcl: clock net [$net getName] is not driven from a port or a clock gate"
        }
        set net [net_of $driver CLK]
    }
}

# ------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# A synchroniser's first stage is stitched just ahead of its second
# stage, whose D it already drives, so its output reaches nothing else
# and no chain can end on it.
set first_stage [dict create]
foreach inst $flops {
    if {![string match {*stage1*} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[net_of $inst Q] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set second [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D]} {
        error "scan.tcl: synchroniser stage [$inst getName] does not drive exactly one flop D"
    }
    dict set first_stage [$second getName] $inst
}
set first_stages [dict values $first_stage]

set domain_flops [dict create core_clk {} ring_clk {}]
foreach inst $flops {
    if {$inst in $first_stages} {
        continue
    }
    set port [clock_port [net_of $inst CLK]]
    if {![dict exists $domain_flops $port]} {
        error "scan.tcl: flop [$inst getName] is clocked from port $port"
    }
    set box [$inst getBBox]
    dict lappend domain_flops $port [list $inst [center $box x] [center $box y]]
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Up the west half of the group in bands, serpentine within a band, and
# down the east half, so a chain starts and ends at its south end.
proc chain_order {placed} {
    global scan_band_height
    set placed [lsort -real -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set order  {}
    foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
        set bands [dict create]
        foreach entry $part {
            dict lappend bands [expr {int(floor([lindex $entry 2] / $scan_band_height))}] $entry
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$side eq "east"} {
            set band_keys [lreverse $band_keys]
        }
        set eastward [expr {$side eq "west"}]
        foreach key $band_keys {
            set band [lsort -real -index 1 [dict get $bands $key]]
            if {!$eastward} {
                set band [lreverse $band]
            }
            foreach entry $band {
                lappend order [lindex $entry 0]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# core_clk flops split into strips of equal count from west to east
set core_placed [lsort -real -index 1 [dict get $domain_flops core_clk]]
set chains {}
set count [llength $core_placed]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    lappend chains [chain_order [lrange $core_placed $first $last]]
}
lappend chains [chain_order [dict get $domain_flops ring_clk]]

# First stages go back in, each ahead of its second stage
set chains [lmap chain $chains {
    set stitched {}
    foreach inst $chain {
        if {[dict exists $first_stage [$inst getName]]} {
            lappend stitched [dict get $first_stage [$inst getName]]
        }
        lappend stitched $inst
    }
    set stitched
}]

# A chain ends on a flop with a reset, so that scan_out is known while
# a reset is asserted. Flops without one (the SRAM read-data registers)
# have RESET_B on a tie cell; the last flop with a reset that is no
# synchroniser stage moves to the end of its chain.
proc has_reset {inst} {
    if {[$inst findITerm RESET_B] eq "NULL"} {
        return 0
    }
    set net [net_of $inst RESET_B]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set chains [lmap chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0} {
        set inst [lindex $chain $end]
        if {[has_reset $inst] && $inst ni $first_stages && ![dict exists $first_stage [$inst getName]]} {
            break
        }
        incr end -1
    }
    if {$end < 0} {
        error "scan.tcl: a chain has no flop with a reset to end on"
    }
    if {$end < [llength $chain] - 1} {
        puts "scan: [[lindex $chain $end] getName] moved from position $end to the end of its chain"
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    }
    set chain
}]

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# Every scan enable joins the net of the scan_en port buffer, which
# already feeds the clock gates.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_buffer [[lindex [$scan_en_net getITerms] 0] getInst]
set scan_enable [net_of $scan_en_buffer X]

set core_y0 [micron [[$block getCoreArea] yMin]]
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]

proc port_buffer {name location} {
    global block buffer_master dbu
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set chain_ports {}
set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan.tcl: no scan_in or scan_out port for chain $index"
    }

    # Input buffer at the pin, into the first flop
    set pin_x [center [$scan_in getBBox] x]
    set buffer [port_buffer input_scan_in_$index [list $pin_x $core_y0]]
    [$buffer findITerm A] connect [$scan_in getNet]
    set data [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm X] connect $data

    foreach inst $chain {
        [$inst findITerm SCD] connect $data
        [$inst findITerm SCE] connect $scan_enable
        set data [net_of $inst Q]
    }

    # The RTL ties scan_out low, so the tie cell goes and an output
    # buffer drives the port from the last flop.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan.tcl: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set pin_x [center [$scan_out getBBox] x]
    set buffer [port_buffer output_scan_out_$index [list $pin_x $core_y0]]
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $out_net

    lappend chain_ports [list [$scan_in getName] [$scan_out getName]]
    incr index
}

foreach chain $chains {
    set last [lindex $chain end]
    if {$last in $first_stages} {
        error "scan.tcl: chain ends on synchroniser stage [$last getName]"
    }
    if {![has_reset $last]} {
        error "scan.tcl: chain ends on [$last getName], which has no reset"
    }
}

# ------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------

set report [open $build/reports/scan_chains.txt w]
puts $report "# Scan chains of snowfinch_det, stitched by location."
puts $report "# A chain line gives: chain, index, clock, scan_in port, scan_out port, flop count."
puts $report "# Then one line per flop in shift order: index, position, instance."
puts $report "# Position 0 takes SCD from scan_in, and the last position drives scan_out."
puts $report "# Instance names are as in the Verilog netlist, without the escape backslash."
set index 0
foreach chain $chains ports $chain_ports {
    set clock [expr {$index < $scan_core_chains ? "core_clk" : "ring_clk"}]
    puts $report [format "chain %d %s %s %s %d" $index $clock {*}$ports [llength $chain]]
    set position 0
    foreach inst $chain {
        puts $report [format "%d %d %s" $index $position [plain_name $inst]]
        incr position
    }
    incr index
}
close $report

set lengths [lmap chain $chains {llength $chain}]
puts "scan: [llength $flops] flops in [llength $chains] chains, lengths $lengths"

# ------------------------------------------------------------------
# Repair and legalise
# ------------------------------------------------------------------

# The scan enable net and the chain ends to the south-west pins are
# long and wide, so they are buffered before the tree is built. The
# functional constraints hold scan_en at 0, and repair leaves a
# constant net alone, so the case analysis is lifted meanwhile.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_scan
global_connect
write_db $build/4_1_scan.odb
