# ------------------------------------------------------------------
# picture_overview.tcl   layout overview with SRAMs, grid and pins (GUI session)
# ------------------------------------------------------------------

if {![ord::openroad_gui_compiled]} {
    error "picture_overview.tcl: this OpenROAD is built without its GUI"
}
read_db $::env(PICTURE_DB)

proc draw_overview {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_width  [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]

    # Picture area, with room around the die for the pin labels and a
    # band under it for the legend
    set image_width 1000
    set margin_x [expr {0.10 * $die_width}]
    set margin_y [expr {0.08 * $die_height}]
    set legend_y [expr {-$margin_y - 0.05 * $die_height}]
    set area [list [expr {-$margin_x}] [expr {$legend_y - 0.04 * $die_height}] \
        [expr {$die_width + $margin_x}] [expr {$die_height + $margin_y}]]
    set microns_per_pixel [expr {($die_width + 2 * $margin_x) / $image_width}]
    set gap  [expr {12 * $microns_per_pixel}]
    set font 17

    # Signal pins by die edge
    set pins {}
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set side [lindex [lsort -real -index 1 [list \
            [list west $x] [list east [expr {$die_width - $x}]] \
            [list south $y] [list north [expr {$die_height - $y}]]]] 0 0]
        dict lappend pins $side [list [$bterm getName] $x $y]
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }

    # Cells, grid straps and pin shapes, no signal wires
    set strap_colors {TopMetal1 #00c0ff Metal5 #ff5050}
    gui::set_display_controls "*" visible false
    dict for {layer color} $strap_colors {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color $color
    }
    foreach layer [dict keys $pin_layers] {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/Segments" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # SRAMs by wrapper instance, each name in the largest font that fits
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [regsub {\.[^.]+$} [$inst getName] ""]
        set box  [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {[$box getDX] / double($dbu) / $microns_per_pixel}]
        set size  [expr {min($font, int($width / (0.65 * [string length $name])))}]
        add_label -position [list $x $y] -color white -size $size $name
    }

    # A marker outside the die at each pin. The GUI's own pin markers
    # stay off, since it also puts one in the middle of every supply strap.
    set markers {west \u25b6 east \u25c0 south \u25b2 north \u25bc}
    dict for {side group} $pins {
        foreach pin $group {
            lassign [lrange $pin 1 2] x y
            switch $side {
                west  {set x [expr {-$gap / 2}]}
                east  {set x [expr {$die_width + $gap / 2}]}
                south {set y [expr {-$gap / 2}]}
                north {set y [expr {$die_height + $gap / 2}]}
            }
            add_label -position [list $x $y] -color yellow -size 10 [dict get $markers $side]
        }
    }

    # One label a side, with its ports by prefix or by name where alone
    dict for {side group} $pins {
        set names [lmap pin $group {lindex $pin 0}]
        set label {}
        foreach prefix [lsort -unique [lmap name $names {regsub {_.*$} $name ""}]] {
            set members [lsearch -all -inline -glob $names ${prefix}_*]
            lappend label [expr {[llength $members] > 1 ? "${prefix}_*" : [lindex $members 0]}]
        }
        set xs [lsort -real [lmap pin $group {lindex $pin 1}]]
        set ys [lsort -real [lmap pin $group {lindex $pin 2}]]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        switch $side {
            west  {set position [list [expr {-$margin_x / 2}] [expr {$y + $gap}]]}
            east  {set position [list [expr {$die_width + $margin_x / 2}] [expr {$y + $gap}]]}
            south {set position [list $x [expr {-1.5 * $gap}]]}
            north {set position [list $x [expr {$die_height + 1.5 * $gap}]]}
        }
        set anchor [expr {$side eq "south" ? "top center" : "bottom center"}]
        add_label -position $position -anchor $anchor -color yellow -size $font [join $label "  "]
    }

    # Legend
    set legend [list "TopMetal1 straps" [dict get $strap_colors TopMetal1] \
                     "Metal5 straps"    [dict get $strap_colors Metal5] \
                     "standard cells"   #a0a0a0]
    set step [expr {$die_width / 3}]
    set x [expr {$step / 2}]
    foreach {text color} $legend {
        add_label -position [list $x $legend_y] -color $color -size $font $text
        set x [expr {$x + $step}]
    }

    # save_image only warns when it cannot write the file.
    set png $::env(PICTURE_PNG)
    file delete $png
    save_image -area $area -width $image_width $png
    if {![file exists $png]} {
        error "picture_overview.tcl: no picture written to $png"
    }
}

# Under openroad -gui the picture is drawn at once. Otherwise gui::show
# opens the GUI (offscreen with QT_QPA_PLATFORM=offscreen), draws it and
# returns.
if {[gui::enabled]} {
    draw_overview
} else {
    gui::show draw_overview false
}
