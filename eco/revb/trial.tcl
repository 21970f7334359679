# ------------------------------------------------------------------
# trial.tcl   LLR port timing at the north pins, before any edit
# ------------------------------------------------------------------

set trial_dir  $::env(TRIAL_DIR)
set trial_case $::env(TRIAL_CASE)

# ------------------------------------------------------------------
# Summary of the four sessions
# ------------------------------------------------------------------

# The summary runs after the four sessions, on their results alone, and
# reads no database.

# A port needs an edit when its estimated slack at the north pin is
# below these. The setup margin covers the estimate's error on a wire
# of about 1 mm and a detour that the router may take around placed
# cells. The hold margin is the flow's own.
set setup_margin 0.30
set hold_margin  0.05

proc read_slack {name} {
    global trial_dir
    set file [open $trial_dir/$name.slack]
    set results [read $file]
    close $file
    return $results
}

proc port_group {port} {
    switch -glob -- $port {
        llr_data*    {return data}
        llr_carrier* {return carrier}
        llr_ready    {return ready}
        default      {return marks}
    }
}

if {$trial_case eq "summary"} {
    set base_slow  [read_slack base.slow]
    set base_fast  [read_slack base.fast]
    set north_slow [read_slack north.slow]
    set north_fast [read_slack north.fast]
    set report [open $trial_dir/trial.rpt w]

    puts $report "Revision B trial: LLR ports at the north pins before any edit"
    puts $report ""
    puts $report "Setup at the slow corner, hold at the fast corner, slack in ns. Base: east pins,"
    puts $report "3.3 ns budgets, routed SPEF. North: north pins, 4.6 ns out and 4.2 ns in, routed"
    puts $report "SPEF and estimated port nets. Wire: pin to port cell (um)."
    puts $report ""
    puts $report [format "%-15s %9s %9s %9s %9s %8s %8s  %-5s %s" \
                      port "base su" "base ho" "north su" "north ho" "wire" "north x" "edit" "path at north"]
    set groups [dict create]
    set edits {}
    dict for {port north} $north_slow {
        set row [list [dict get $base_slow $port setup] [dict get $base_fast $port hold] \
                     [dict get $north setup] [dict get $north_fast $port hold]]
        set group [port_group $port]
        if {[dict exists $groups $group]} {
            set row [lmap value $row worst [dict get $groups $group] {expr {min($value, $worst)}}]
        }
        dict set groups $group $row
        # An output buffer moves toward its pin, and llr_ready's weakest
        # buffers take the next size.
        set edit "none"
        if {[dict get $north setup] < $setup_margin || [dict get $north_fast $port hold] < $hold_margin} {
            set edit "edit"
            if {$port eq "llr_ready"} {
                set weak [lmap entry [dict get $north path] {
                    expr {[string match {*(sg13g2_buf_1)} $entry] ? [lindex $entry 0] : [continue]}
                }]
                lappend edits "$port: size [join $weak {, }]"
            } else {
                lappend edits "$port: move [dict get $north cell] to the middle of its wire"
            }
        }
        puts $report [format "%-15s %9.3f %9.3f %9.3f %9.3f %8.1f %8.2f  %-5s %s" $port \
                          [dict get $base_slow $port setup] [dict get $base_fast $port hold] \
                          [dict get $north setup] [dict get $north_fast $port hold] \
                          [dict get $north wire] [lindex [dict get $north pin] 0] $edit \
                          [join [dict get $north path] " > "]]
    }

    puts $report ""
    puts $report "Worst of each port group"
    puts $report ""
    puts $report [format "%-10s %9s %9s %9s %9s" group "base su" "base ho" "north su" "north ho"]
    foreach group {ready marks data carrier} {
        puts $report [format "%-10s %9.3f %9.3f %9.3f %9.3f" $group {*}[dict get $groups $group]]
    }

    # The same pin places given to the port cells in their west to east
    # order, which is the shortest assignment along one edge
    set pin_xs  [lsort -real [dict values [dict map {port north} $north_slow {lindex [dict get $north pin] 0}]]]
    set pin_y   [lindex [dict get $north_slow llr_ready pin] 1]
    set cells   [lsort -real -index 0 [dict values [dict map {port north} $north_slow {dict get $north cell_at}]]]
    set ordered 0.0
    set shortest 0.0
    dict for {port north} $north_slow {
        set ordered [expr {$ordered + [dict get $north wire]}]
    }
    foreach x $pin_xs cell $cells {
        set shortest [expr {$shortest + abs($x - [lindex $cell 0]) + abs($pin_y - [lindex $cell 1])}]
    }
    puts $report ""
    puts $report [format "Port wires in pin order %.0f um, in the port cells' own west to east order %.0f um" \
                      $ordered $shortest]

    puts $report ""
    if {[llength $edits]} {
        puts $report "Ports below [format %.2f $setup_margin] ns of setup or [format %.2f $hold_margin] ns of hold at the north pins, and their edits:"
        puts $report [join $edits \n]
    } else {
        puts $report "Every port keeps [format %.2f $setup_margin] ns of setup and [format %.2f $hold_margin] ns of hold at the north pins."
    }

    foreach {title name} {"Base instances by kind" instances.txt \
                          "Port registers, their clock leaves and scan places" registers.txt} {
        set file [open $trial_dir/$name]
        puts $report ""
        puts $report $title
        puts $report ""
        puts -nonewline $report [read $file]
        close $file
    }
    close $report
    exit
}

# ------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------

set base_db      $::env(BASE_DB)
set base_spef    $::env(BASE_SPEF)
set trial_corner $::env(TRIAL_CORNER)
if {$trial_case ni {base north} || $trial_corner ni {slow fast}} {
    error "trial.tcl: case $trial_case at corner $trial_corner, not base or north at slow or fast"
}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/clock_tree.tcl
source eco/revb/north_pins.tcl

# One corner a session, as sign-off times it. With both corners loaded,
# the base's port slacks at the slow corner came out 38 ps from
# sign-off's.
define_corners $trial_corner
foreach lib $::env([string toupper $trial_corner]_LIB_FILES) {
    read_liberty -corner $trial_corner $lib
}

# The database is changed in memory only. Nothing here writes it back.
read_db $base_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set llr_ports [llr_port_order]

proc port_net {port} {
    global block
    return [[$block findBTerm $port] getNet]
}

# The cell on the inside of each port: the output buffer, or the input
# buffer of llr_ready
proc port_cell {port} {
    foreach iterm [[port_net $port] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            return $inst
        }
    }
    error "trial.tcl: $port reaches no cell"
}

proc port_point {port} {
    global block
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [center $box x] [center $box y]]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [center $box x] [center $box y]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routed length of each port net in the base
report_wire_length -net $llr_ports -detailed_route -file $trial_dir/$trial_case.$trial_corner.wire
set routed_length [dict create]
set file [open $trial_dir/$trial_case.$trial_corner.wire]
foreach line [split [read $file] \n] {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.]+)} $line -> net length]} {
        dict set routed_length $net $length
    }
}
close $file

# ------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------

if {$trial_case eq "north"} {
    set pin_group [place_north_pins $llr_ports]
    dict with pin_group {}
}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# Estimated wires take the capacitance factor of this corner's
# extraction, as in the flow's stages.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
set scene [sta::find_scene $trial_corner]
set_wire_rc -signal \
    -resistance  [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * [dict get $extraction_cap_factor $trial_corner]}]

# The estimator must have seen the whole block before it can estimate
# one net, so every net is estimated first and the SPEF then replaces
# the estimates.
if {$trial_case eq "north"} {
    estimate_parasitics -placement
}

# Sign-off's order: parasitics, constraints, then parasitics again,
# because a load set after the SPEF is timed wrongly until it is read
# again.
set spef [string map [list "{corner}" $trial_corner] $base_spef]
read_spef $spef
if {$trial_case eq "base"} {
    read_sdc constraints/func.sdc
} else {
    read_sdc constraints/revb/func.sdc
}
read_spef $spef

# The moved pins' nets have no routes that fit, so they are estimated.
if {$trial_case eq "north"} {
    foreach port $llr_ports {
        est::estimate_parasitic_net [sta::find_net [[port_net $port] getName]]
    }
    sta::delays_invalid
}

# ------------------------------------------------------------------
# Worst path of each port
# ------------------------------------------------------------------

# Worst path of a port, to an output or from llr_ready: slack, start
# and end pins, and the cells between them. A path end lives only until
# the next search, so it is read at once.
proc worst_path {port delay} {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        error "trial.tcl: no $delay path at $port"
    }
    set end [lindex $ends 0]
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        set entry "[get_full_name $inst] ([get_property $inst ref_name])"
        if {[lindex $cells end] ne $entry} {
            lappend cells $entry
        }
    }
    return [dict create \
        slack [get_property $end slack] \
        start [get_property $end startpoint] \
        end   [get_property $end endpoint] \
        cells $cells]
}

set results [dict create]
foreach port $llr_ports {
    set cell  [port_cell $port]
    set setup [worst_path $port max]
    set hold  [worst_path $port min]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set register [[sta::sta_to_db_pin [dict get $setup end]] getInst]
    } else {
        set register [[sta::sta_to_db_pin [dict get $setup start]] getInst]
    }
    dict set results $port [dict create \
        setup     [dict get $setup slack] \
        hold      [dict get $hold slack] \
        path      [dict get $setup cells] \
        cell      [$cell getName] \
        cell_at   [inst_point $cell] \
        register  [$register getName] \
        pin       [port_point $port] \
        wire      [distance [port_point $port] [inst_point $cell]] \
        routed    [dict get $routed_length $port] \
        reach     [distance [port_point $port] [inst_point $register]]]
}

set file [open $trial_dir/$trial_case.$trial_corner.slack w]
puts $file $results
close $file

# ------------------------------------------------------------------
# Session report
# ------------------------------------------------------------------

set report [open $trial_dir/$trial_case.$trial_corner.rpt w]
if {$trial_case eq "base"} {
    puts $report "Base pins and budgets (constraints/func.sdc), $trial_corner corner, routed SPEF"
} else {
    puts $report "North pins, revision B budgets (constraints/revb/func.sdc), $trial_corner corner,"
    puts $report "routed SPEF and estimated wires on the 22 port nets"
    puts $report [format "Free north edge %.2f to %.2f um, east island from %.2f um" \
                      $free_west $free_east $island_west]
}
puts $report ""
puts $report [format "%-15s %8s %8s  %-12s %8s %8s %8s  %-34s %s" \
                  port setup hold cell wire routed reach register "pin (um)"]
dict for {port result} $results {
    puts $report [format "%-15s %8.3f %8.3f  %-12s %8.1f %8.1f %8.1f  %-34s %.2f %.2f" $port \
                      {*}[lmap key {setup hold cell wire routed reach register} {dict get $result $key}] \
                      {*}[dict get $result pin]]
}
puts $report ""
puts $report "wire: pin to port cell, routed: the base's routed port net, reach: pin to port register (um)"
puts $report ""
close $report

# Tool's lines of the worst paths, llr_ready coming first in the port list
set outputs [get_ports [lrange $llr_ports 1 end]]
report_checks -to $outputs -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $trial_dir/$trial_case.$trial_corner.rpt
report_checks -from [get_ports llr_ready] -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $trial_dir/$trial_case.$trial_corner.rpt
report_checks -to $outputs -path_delay min -group_path_count 2 -endpoint_path_count 1 \
    -digits 3 >> $trial_dir/$trial_case.$trial_corner.rpt
report_checks -from [get_ports llr_ready] -path_delay min -group_path_count 2 -endpoint_path_count 1 \
    -digits 3 >> $trial_dir/$trial_case.$trial_corner.rpt

# ------------------------------------------------------------------
# Instances of the base by kind
# ------------------------------------------------------------------

# Nets of the cell's signal and clock pins, supplies left out
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc on_clock_net {inst} {
    foreach net [signal_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc on_port_net {inst} {
    foreach net [signal_nets $inst] {
        if {[llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

if {$trial_case eq "base" && $trial_corner eq "slow"} {
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            set kind "SRAM macros"
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind "fill cells"
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            set kind "antenna diodes"
        } elseif {[string match sg13g2_tie* $name]} {
            set kind "tie cells"
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set kind "clock gates"
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            set kind "registers"
        } elseif {[is_buffer $inst] && [on_clock_net $inst]} {
            set kind "clock tree buffers and inverters"
        } elseif {[string match sg13g2_buf_* $name] && [on_port_net $inst]} {
            set kind "port buffers"
        } elseif {[string match sg13g2_buf_* $name]} {
            set kind "repair buffers"
        } elseif {[string match sg13g2_dlygate* $name]} {
            set kind "hold delay cells"
        } else {
            set kind "logic gates"
        }
        dict incr kinds $kind
    }

    set counted 0
    set file [open $trial_dir/instances.txt w]
    foreach kind {"logic gates" registers "clock gates" "repair buffers" "hold delay cells" \
                  "port buffers" "clock tree buffers and inverters" "tie cells" "antenna diodes"} {
        set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        puts $file [format "%-34s %8d" $kind $count]
        incr counted $count
    }
    puts $file [format "%-34s %8d" "standard cells but fill" $counted]
    foreach kind {"fill cells" "SRAM macros"} {
        puts $file [format "%-34s %8d" $kind [dict get $kinds $kind]]
    }
    close $file
}

# ------------------------------------------------------------------
# Clock leaves and scan chains of the port registers
# ------------------------------------------------------------------

# The clock gate above a register, through the tree's buffers
proc clock_gate_of {inst} {
    set net [net_of $inst CLK]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "trial.tcl: clock of [$inst getName] reaches no clock gate"
        }
        if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
            return $driver
        }
        set net [net_of $driver A]
    }
}

# Chain and position of a scan flop, counted back along its scan input
# through the chain's buffers and delay cells to a scan_in port
proc scan_place {inst} {
    set position 0
    set net [net_of $inst SCD]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
            incr position
            set net [net_of $driver SCD]
        } else {
            set net [net_of $driver A]
        }
    }
    regexp {\[(\d+)\]} [[lindex [$net getBTerms] 0] getName] -> chain
    return [list $chain $position]
}

if {$trial_case eq "north" && $trial_corner eq "slow"} {
    set file [open $trial_dir/registers.txt w]
    puts $file [format "%-15s %-38s %-18s %-30s %5s %5s %8s" port register gate "clock leaf" sinks chain position]
    set gates [dict create]
    dict for {port result} $results {
        set inst [$block findInst [dict get $result register]]
        set gate [clock_gate_of $inst]
        dict set gates [$gate getName] $gate
        set leaf [net_of $inst CLK]
        puts $file [format "%-15s %-38s %-18s %-30s %5d %5d %8d" $port [dict get $result register] \
                        [$gate getName] [$leaf getName] [llength [loads $leaf]] {*}[scan_place $inst]]
    }

    # Leaves of the same gates with room under the fanout limit, nearest
    # the middle of the pin group first
    set middle [list [expr {($group_west + $group_east) / 2}] [micron [$die yMax]]]
    set room {}
    dict for {name gate} $gates {
        foreach leaf [tree_leaves [net_of $gate GCLK]] {
            set sinks [llength [loads $leaf]]
            if {$sinks < $cts_leaf_fanout} {
                set driver [driver_of $leaf]
                lappend room [list [distance $middle [inst_point $driver]] $name [$leaf getName] \
                                  [$driver getName] $sinks {*}[inst_point $driver]]
            }
        }
    }
    puts $file ""
    puts $file [format "%-18s %-30s %-18s %5s %8s %8s %8s" gate "leaf with room" driver sinks x y "to pins"]
    foreach entry [lrange [lsort -real -index 0 $room] 0 7] {
        lassign $entry far gate leaf driver sinks x y
        puts $file [format "%-18s %-30s %-18s %5d %8.1f %8.1f %8.1f" $gate $leaf $driver $sinks $x $y $far]
    }
    close $file
}
