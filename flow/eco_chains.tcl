# ------------------------------------------------------------------
# eco_chains.tcl   chains of rebuffer cells left by timing repair
# ------------------------------------------------------------------

# Timing repair at global routing left chains of small rebuffer cells
# in series, each driving the next alone: six buf_1 cost 0.7 ns on the
# worst path of the filter bank at global route of 996b62f. Chains of
# three or more within 100 um go, and the repair below buffers those
# nets afresh. A longer chain stays, since the merged net would have
# no extracted parasitics and would look short to the repair.
proc rebuffer_next {inst} {
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} {
        return ""
    }
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$out getBTerms]]} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {![string match rebuffer* [$next getName]] || ![string match sg13g2_buf_* [[$next getMaster] getName]]} {
        return ""
    }
    return $next
}

proc rebuffer_chains {} {
    global block dbu
    set successor [dict create]
    set has_predecessor [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [rebuffer_next $inst]
            dict set successor [$inst getName] $next
            if {$next ne ""} {
                dict set has_predecessor [$next getName] 1
            }
        }
    }
    set chained {}
    dict for {name next} $successor {
        if {[dict exists $has_predecessor $name]} {
            continue
        }
        set chain [list $name]
        while {$next ne ""} {
            lappend chain [$next getName]
            set next [dict get $successor [$next getName]]
        }
        set xs [lmap cell $chain {lindex [[$block findInst $cell] getLocation] 0}]
        set ys [lmap cell $chain {lindex [[$block findInst $cell] getLocation] 1}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {[llength $chain] >= 3 && $span < 100.0} {
            lappend chained {*}$chain
        }
    }
    return $chained
}
