# ------------------------------------------------------------------
# check_floorplan.tcl   layout and settings against floorplan targets
# ------------------------------------------------------------------

set failures {}

proc fail {what} {
    global failures
    lappend failures $what
    puts "FAIL $what"
}

proc micron {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

source flow/settings.tcl

# Targets of the floorplan
set utilisation_target    0.52
set utilisation_tolerance 0.03
set aspect_target         1.5
set aspect_tolerance      0.01
set channel_range         {30.0 40.0}
set north_gap_min         500.0
set south_gap_min         380.0

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

set layout $::env(CHECK_DB)
if {[file extension $layout] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

if {$target_utilisation != $utilisation_target} {
    fail "settings: target utilisation $target_utilisation, not $utilisation_target"
}
if {$aspect_ratio != $aspect_target} {
    fail "settings: aspect ratio $aspect_ratio, not $aspect_target"
}
if {$north_clearance < $north_gap_min || $south_clearance < $south_gap_min} {
    fail "settings: strip clearances $north_clearance and $south_clearance um"
}
if {$macro_channel < [lindex $channel_range 0] || $macro_channel > [lindex $channel_range 1]} {
    fail "settings: channel $macro_channel um outside $channel_range"
}
set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
if {$top_signal > [[$tech findLayer Metal5] getRoutingLevel]
    || [[$tech findLayer $signal_layer_min] getRoutingLevel] < 1} {
    fail "settings: signal layers $signal_layer_min to $signal_layer_max"
}

# ------------------------------------------------------------------
# Outline and utilisation
# ------------------------------------------------------------------

set core_width  [micron [$core dx]]
set core_height [micron [$core dy]]
set aspect      [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
    fail [format "core is %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area  0.0
set macro_area 0.0
set cells      {}
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilisation %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
          [expr {100 * $utilisation}] $cell_area $macro_area [expr {$core_width * $core_height}]]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
    fail [format "utilisation %.1f%%, target %.0f%% within %.0f points" [expr {100 * $utilisation}] \
              [expr {100 * $utilisation_target}] [expr {100 * $utilisation_tolerance}]]
}

# ------------------------------------------------------------------
# SRAM strips and islands
# ------------------------------------------------------------------

set site_width 0.48
set row_height 3.78
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set middle  [expr {($core_y0 + $core_y1) / 2}]

# The group's SRAMs, west to east, with the rules every member meets
proc sram_group {pattern count orient} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found [list [micron [[$inst getBBox] xMin]] [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        fail "[llength $found] SRAMs match $pattern, not $count"
    }
    set ordered [lmap entry [lsort -real -index 0 $found] {lindex $entry 2}]
    if {[lmap inst $ordered {$inst getName}] ne [lsort [lmap inst $ordered {$inst getName}]]} {
        fail "$pattern: SRAMs are not in name order from the west"
    }
    foreach inst $ordered {
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], not $orient"
        }
    }
    return $ordered
}

# A strip or island: one row, a channel apart, returning its span
proc sram_row {insts} {
    global macro_channel
    set boxes [lmap inst $insts {$inst getBBox}]
    set bottom [micron [[lindex $boxes 0] yMin]]
    foreach inst $insts box $boxes {
        if {abs([micron [$box yMin]] - $bottom) > 0.01} {
            fail "[$inst getName] is not in line with its row"
        }
    }
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] inst [lrange $insts 1 end] {
        set gap [expr {[micron [$right xMin]] - [micron [$left xMax]]}]
        if {$gap < $macro_channel - 0.01} {
            fail [format "[$inst getName] has a %.2f um channel, under %.0f" $gap $macro_channel]
        }
    }
    return [list [micron [[lindex $boxes 0] xMin]] [micron [[lindex $boxes end] xMax]] \
                 $bottom [micron [[lindex $boxes 0] yMax]]]
}

set mf_bufs     [sram_group mf_buf*    2 R0]
set metric_sets [sram_group metric_*   4 MX]
set burst_bufs  [sram_group burst_buf* 2 MX]
set rev_bufs    [sram_group rev_buf*   2 MX]
if {[llength $macros] != 10} {
    fail "[llength $macros] SRAMs, not 10"
}

lassign [sram_row $mf_bufs] west east bottom top
if {$west - $core_x0 > $site_width || $core_y1 - $top > $row_height} {
    fail "north strip is not in the north-west corner"
}
if {$core_x1 - $east < $north_gap_min} {
    fail [format "north strip stops %.1f um short of the east edge, under %.0f" [expr {$core_x1 - $east}] $north_gap_min]
}

lassign [sram_row $metric_sets] west east bottom top
if {$core_x1 - $east > $site_width || $bottom - $core_y0 > $row_height} {
    fail "south strip is not in the south-east corner"
}
if {$west - $core_x0 < $south_gap_min} {
    fail [format "south strip leaves %.1f um at the south-west, under %.0f" [expr {$west - $core_x0}] $south_gap_min]
}
set south_start $west

lassign [sram_row $burst_bufs] west east bottom top
set west_island_top $top
if {$west - $core_x0 > $site_width || abs(($bottom + $top) / 2 - $middle) > $row_height} {
    fail "west island is not at the west edge at mid height"
}

lassign [sram_row $rev_bufs] west east bottom top
set east_island_top $top
if {$core_x1 - $east > $site_width || abs(($bottom + $top) / 2 - $middle) > $row_height} {
    fail "east island is not at the east edge at mid height"
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[micron [$box xMin]] - $macro_halo}] [expr {[micron [$box yMin]] - $macro_halo}] \
         [expr {[micron [$box xMax]] + $macro_halo}] [expr {[micron [$box yMax]] + $macro_halo}]
}]

proc inside_keepout {x0 y0 x1 y1} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 0.01 && $kx0 + 0.01 < $x1 && $y0 < $ky1 - 0.01 && $ky0 + 0.01 < $y1} {
            return 1
        }
    }
    return 0
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[inside_keepout [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]} {
        fail "row [$row getName] reaches into an SRAM halo"
    }
}
# Cells are held to the halos once legalised, when they all sit on rows.
set site_dbu  [expr {round($site_width * $dbu)}]
set row_dbu   [expr {round($row_height * $dbu)}]
set off_rows  0
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} {
        incr off_rows
    }
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[inside_keepout $x $y $x $y]} {
        incr intruders
    }
}
if {$off_rows} {
    puts "$off_rows cells are not legalised yet, so the halos are held by the rows alone"
} elseif {$intruders} {
    fail "$intruders cells stand in SRAM halos or channels"
}

# ------------------------------------------------------------------
# Pins by interface and edge
# ------------------------------------------------------------------

set pin_groups {
    left   {smp_*}
    right  {llr_*}
    bottom {ring_* scan_* test_mode core_clk core_rst_n}
}

proc pin_edge {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { return [list left [micron [$box yMin]]] }
            if {[$box xMax] == [$die xMax]} { return [list right [micron [$box yMin]]] }
            if {[$box yMin] == [$die yMin]} { return [list bottom [micron [$box xMin]]] }
            if {[$box yMax] == [$die yMax]} { return [list top [micron [$box xMin]]] }
        }
    }
    return {none 0}
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {edge patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    lassign [pin_edge $bterm] edge place
    if {$wanted eq ""} {
        fail "pin $name belongs to no interface"
    } elseif {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
    } elseif {$edge eq "left" && ($place < $west_island_top || $place > $west_island_top + $pin_span)} {
        fail [format "pin $name at y %.1f is not level with the west island" $place]
    } elseif {$edge eq "right" && ($place < $east_island_top || $place > $east_island_top + $pin_span)} {
        fail [format "pin $name at y %.1f is not level with the east island" $place]
    } elseif {$edge eq "bottom" && $place > $south_start - $macro_halo} {
        fail [format "pin $name at x %.1f is not west of the south strip" $place]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                fail "pin $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

set plain_flops 0
set scan_flops  0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]
              && [[ord::get_db] findMaster sg13g2_s[string range $master 7 end]] ne "NULL"} {
        incr plain_flops
    }
}
puts "scan flops $scan_flops, flops with a scan twin left unswapped $plain_flops"
if {$plain_flops || !$scan_flops} {
    fail "$plain_flops flops are not swapped for scan flops"
}

# ------------------------------------------------------------------
# Layers: signals up to Metal5, supplies on TopMetal1, TopMetal2 empty
# ------------------------------------------------------------------

set top_metal [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $top_metal} {
                fail "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$supply || $wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            fail "signal [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
foreach net {VDD VSS} {
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [[$block findBTerm $net] getBPins] {$bpin getBoxes}]] {
        [$box getTechLayer] getName
    }]]
    if {$layers ne "TopMetal1"} {
        fail "$net pins are on {$layers}, not TopMetal1"
    }
}
foreach blockage [$block getObstructions] {
    if {[[$blockage getBBox] getTechLayer] eq $top_metal} {
        fail "an obstruction lies on TopMetal2"
    }
}

if {[llength $failures]} {
    puts "check-floorplan FAIL: [llength $failures] failures, first [lindex $failures 0]"
    exit 1
}
puts [format "check-floorplan PASS: %s: utilisation %.1f%%, core %.1f x %.1f um, SRAMs, pins and layers as planned" \
          $layout [expr {100 * $utilisation}] $core_width $core_height]
