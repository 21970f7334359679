# ------------------------------------------------------------------
# touch_settings.tcl   settings of the touch-up after the edit stage
# ------------------------------------------------------------------
#
# Sourced by eco_touch.tcl after edit_settings.tcl, whose cells and
# limits it shares.

# Hold margin (ns) at the fast corner, extracted, scan_en free. The
# touch-up reads the edit stage's routed nets, so only its own delay
# cells and their short nets are estimates. On the base database, the edit stage with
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

# Far clock buffers (touch_fixes.tcl, reparent_far_clock_buffers): a
# clock buffer more than this far (um) from its driver moves to a
# sibling of the driver nearer than this share of that distance, if the
# registers below keep the hold margin after them (ns, fast) and the
# setup margin at their inputs (ns, slow). The hold rounds below repair
# what the move leaves under their margin: with a margin of 0.10 ns here
# the bb_cfg leaf of the base database stayed 280 um from its driver (hold 0.038 ns after
# bb_cfg[143]) and kept the tree's latest clock, 2.78 ns, after routing.
set touch_far_clock_distance 150
set touch_far_clock_share    0.25
set touch_far_clock_hold     0.0
set touch_far_clock_setup    0.30

# The clock window: the own clock-tree check allows 0.6 ns of skew over
# every register and SRAM clock pin at the slow corner. Its ceiling is
# the latest clock outside the edit stage's skew stages, which lose
# their first stages while past it; its floor lies the skew limit less
# the margin (ns) below, for the changes that the stage's own routing
# brings. The edit stage of 4fbc84e capped its skew at the latest clock
# that it read before routing (2.78 ns) and the routed skew stages
# reached 2.85 ns.
set touch_skew_limit  0.6
set touch_skew_margin 0.05

# Early sinks lifted to the floor (touch_fixes.tcl, lift_early_clocks):
# margins (ns) on the setup slack after each sink, on the hold slack at
# its inputs and at an SRAM's inputs, and the stages allowed.
# The first stage is a buf_4, which keeps the slew at an SRAM's clock pin
# near that of the tree's buffers, since the SRAM's hold time follows it.
# With the edit stage's SRAM margin of 0.25 ns none of the five SRAMs
# clocked before the floor on the base database could be lifted (hold 0.17 to 0.18 ns at
# their inputs after the stage); the hold rounds below take their inputs
# to the touch-up's hold margin.
set touch_lift_out_margin       0.10
set touch_lift_hold_margin      0.10
set touch_lift_sram_hold_margin 0.15
set touch_lift_stages           3
set touch_lift_buffer           sg13g2_buf_4
# Sinks of one clock net more than this apart (um, Manhattan, from the
# first of a cluster) get stages of their own. On the base database of 6398ece one buf_4
# drove four read-data registers of metric_b1, rev_buf0 and rev_buf1
# from one level-5 net, and sign-off read 178.9 ps of slew at their
# clock pins at the typical corner against 150 ps.
set touch_lift_radius           40

# Stronger cells on paths under the target setup slack (ns, slow):
# rounds, cells tried a path in order of their stage delay, the least
# gain (ns) that keeps a change, and the hold margin (ns, fast) that a
# change may not take hold under. The target leaves room for the
# stage's own routing: with a target of 0.05 ns, the base database of c5e486d kept one
# endpoint, u_mf_bank.acc2[63], at -0.056 ns on the flow's final report,
# launched by a tap register of drive 1 with 216 fF on its output that
# the stage had not tried, since it read that path above the target.
set touch_size_target 0.15
set touch_size_rounds 4
set touch_size_tries  6
set touch_size_gain   0.005

# Outputs whose slew at the slow corner, extracted, is over this (ns)
# drive a buffer of this cell beside them (touch_fixes.tcl,
# buffer_slow_drivers). The cells' limit is 2.507 ns; the layout of the
# mended RTL had outputs at 2.57 to 2.93 ns, whose nets the stage's own
# routing keeps. A limit of 1.5 ns in a trial on that layout's edit
# database also took 31 nets between 1.5 and 2.0 ns, three write-data
# nets of mf_buf0 among them, whose faster buffered paths left hold at
# the SRAM 0.039 ns, under the lift's margin, so that one early SRAM
# clock could not be lifted.
set touch_slew_limit  2.0

# Launch clocks one stage earlier (touch_fixes.tcl,
# advance_launch_clocks): the setup margin (ns, slow) kept at the
# register's D and the hold margin (ns, fast) on the paths out of it.
set touch_launch_setup_margin 0.30
set touch_launch_hold_margin  0.10
set touch_slew_buffer sg13g2_buf_4
