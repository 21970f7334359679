# ------------------------------------------------------------------
# touch_settings.tcl   settings of the touch-up after the edit stage
# ------------------------------------------------------------------
#
# Sourced by eco_touch.tcl after edit_settings.tcl, whose cells and
# limits it shares.

# Hold margin (ns) at the fast corner, extracted, scan_en free. The
# touch-up reads the edit stage's routed nets, so only its own delay
# cells and their short nets are estimates. On B, the edit stage with
# useful skew left hold at -0.017 ns at burst_buf0 A_ADDR[0] and
# -0.014 ns at u_mf_bank.taps[93] D on the flow's final report, after
# its routing had moved the SRAM clock's slew and the hold time of the
# taps registers it had strengthened.
set touch_hold_margin 0.05
set touch_hold_rounds 2

# SRAM inputs whose slew at the slow corner, extracted, is over this
# (ns) get a stronger driver; the SRAMs' limit is 0.595 ns. The same
# run left metric_b1 A_DIN[14] at 0.60 ns.
set touch_sram_in_slew 0.55

# Output nets over this share of their driver's capacitance limit at the
# slow corner take a stronger cell, as in the edit stage.
set touch_drive_cap_share 0.95
