# ------------------------------------------------------------------
# clock_latency.tcl   the block's clock latency for chip integration,
#                     one corner and one mode a session
# ------------------------------------------------------------------
#
# The port budgets count from the mean clock arrival at the block's
# registers (at_mean_arrival in the SDC), so the top must know that
# mean for each clock, corner and mode. This session loads one corner's
# Liberty and SPEF view, sources the mode's constraints with the tree
# built, and prints, for each clock, the mean that the SDC's procedure
# computes and the earliest and latest register, each register's
# latency being midway between its early and late arrival as there.
#
# Environment: LATENCY_DB, LATENCY_LIBS, LATENCY_SPEF, LATENCY_SDC,
# LATENCY_CORNER, LATENCY_MODE. Output lines start with LATENCY_ and the
# last one is LATENCY_DONE; any error ends the session without it.

foreach name {LATENCY_DB LATENCY_LIBS LATENCY_SPEF LATENCY_SDC LATENCY_CORNER LATENCY_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_latency.tcl: $name is not set"
    }
}
foreach file [list $::env(LATENCY_DB) $::env(LATENCY_SPEF) $::env(LATENCY_SDC) {*}$::env(LATENCY_LIBS)] {
    if {![file readable $file]} {
        error "clock_latency.tcl: cannot read $file"
    }
}

foreach lib $::env(LATENCY_LIBS) {
    read_liberty $lib
}
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
read_spef $::env(LATENCY_SPEF)

set corner $::env(LATENCY_CORNER)
set mode   $::env(LATENCY_MODE)
puts "LATENCY_SESSION corner=$corner mode=$mode spef=$::env(LATENCY_SPEF)"

foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins] || [dict size $means] != 1} {
        error "clock_latency.tcl: $clock reaches no register, or more than one corner is loaded"
    }
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    set earliest 1e30
    set latest  -1e30
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        if {$time < $earliest} {
            set earliest $time
            set first [sta::get_full_name $pin]
        }
        if {$time > $latest} {
            set latest $time
            set last [sta::get_full_name $pin]
        }
    }
    puts [format "LATENCY_CLOCK corner=%s mode=%s clock=%s registers=%d mean=%.4f min=%.4f max=%.4f first=%s last=%s" \
              $corner $mode $clock [dict size $pins] $mean $earliest $latest $first $last]
}
puts "LATENCY_DONE"
