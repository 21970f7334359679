# ------------------------------------------------------------------
# edit_settings.tcl   settings of the edits after the timing ECO
# ------------------------------------------------------------------
#
# Sourced by eco_edit.tcl, whose stage follows the ECO's detailed route.

# SRAM output nets with more than this capacitance at the slow corner
# (pF) get a buffer beside the SRAM pin. The outputs' limit is 64 fF;
# on the base database of 87542a0 nineteen read-data nets had up to 97.5 fF, single
# wires from the SRAM pin to a multiplexer up to 300 um away, which the
# repair had left as they were.
set eco_sram_out_cap    0.045
set eco_sram_out_buffer sg13g2_buf_4

# A register or SRAM clock pin whose slew at the slow corner is over
# this (ns), on a clock net that also drives clock buffers, moves to the
# nearest of those buffers that has room under the fanout limit. On the base database
# of 87542a0 a buf_16 at (499, 796) drove two flops and three leaf
# buffers over 800 um of wire, and a flop's clock slew read 496.7 ps at
# the typical corner against 150 ps.
set eco_clock_pin_slew  0.15
set eco_clock_fanout    8

# Each pin that the ECO's antenna report names gets one diode for each
# started multiple of this ratio. On the base database of 87542a0 the ECO's rerouted
# scan-input nets, up to 2,000 um long, broke the antenna rule on Metal3
# (ratio up to 1028.6 against 200), and a repair after the ECO's own
# detailed route could not be routed (DRT-0352).
set eco_diode_ratio_step 400.0

# Each scan_out port's buffer takes its chain's last flop through this
# gate with test_mode (edit_fixes.tcl, gate_scan_outputs). The buffer
# stays: with the gate in its place, sign-off's port_buffers item found
# the 16 scan_out ports meeting logic directly.
set eco_scan_out_gate   sg13g2_and2_2

# test_mode reaches its loads through a tree of these buffers, no net of
# which drives more than this many pins (edit_fixes.tcl,
# distribute_test_mode). The limit is 8 (set_max_fanout, and the cells'
# own); the 3 left free are for antenna diodes that the antenna rounds
# may add. On the layout of the mended RTL, before the tree, the port
# buffer's net drove 16 scan-output gates, 10 other logic inputs and 5
# antenna diodes.
set eco_test_mode_fanout 5
set eco_test_mode_buffer sg13g2_buf_4

# Endpoints whose hold slack at the fast corner (extracted, scan_en free)
# is under this margin (ns) get this delay cell ahead of them, unless
# their setup slack is under the floor (ns). Sign-off of the base database after the
# first edit stage read hold -0.038 ns at mf_buf0 A_DIN[6] (func) and
# -0.007 ns at burst_buf1.rd_data[7] SCD (shift), at the fast corner.
# After the stage of cb61984 it read -0.002 ns at that SCD pin, which
# the stage had seen just over a margin of 0.08 ns before its routing.
set eco_hold_margin      0.10
# SRAM input pins take a wider margin (ns): their hold time follows the
# slew at the SRAM's clock pin, which is known only once the stage has
# routed that net. On the base database, a variant of the stage with other edits
# rerouted the clock net of burst_buf0, whose pin the SRAM clock step
# had moved up the tree; the slew there went from 0.161 to 0.291 ns at
# the fast corner, the hold time from 0.328 to 0.424 ns, and hold at
# A_ADDR[4] from +0.107 to -0.049 ns.
set eco_hold_sram_margin 0.25
set eco_hold_setup_floor 0.5
set eco_hold_delay_cell  sg13g2_dlygate4sd1_1
set eco_hold_rounds      3

# Rebuffer cells by this name that drive only another one are taken
# out (edit_fixes.tcl, bypass_rebuffer_chains).
set eco_chain_pattern rebuffer*

# SRAM inputs with more slew than this at the slow corner (ns) get a
# stronger driver. The SRAMs' limit is 0.595 ns. The stage's routing
# moved slews at SRAM inputs by up to 0.1 ns on the base database: a variant read 0.60
# to 0.62 ns at rev_buf0 and rev_buf1 A_DIN[4] and burst_buf1 A_DIN[8],
# which the step had left under 0.50 ns before routing.
set eco_sram_in_slew  0.45
set eco_stronger_cell [dict create \
    sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4 \
    sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4]

# Signal nets whose guides come this close (um) to a new rail via stack
# lose their wires and are routed again.
set eco_stack_clearance 1.0

# An SRAM whose read data has less setup slack than this (ns) at the
# slow corner takes its clock up to this many levels higher in the tree
# (edit_fixes.tcl, advance_sram_clocks).
set eco_sram_read_margin  0.3
set eco_sram_clock_levels 2

# A driver whose output net has more than this share of the pin's
# capacitance limit at the slow corner takes the next stronger cell of
# its family (edit_fixes.tcl, upsize_overloaded_drivers). The share
# leaves room for the nets that the stage routes again.
set eco_drive_cap_share 0.9

# Useful skew (edit_fixes.tcl, delay_capture_clocks): registers under
# the target setup slack (ns) at the slow corner get a buffer in their
# clock and up to this many stages in all, delay cells ahead of the
# buffer, if their outgoing paths keep the margin (ns) and their hold
# slack, at the fast corner, keeps its margin (ns). A buf_2 stage gave
# about 0.09 ns at the slow corner on the base's ECO database, where the
# acc2 and v_re registers needed up to 0.33 ns. With a hold margin of
# 0.12 ns the v_re registers, whose hold slack was 0.21 to 0.28 ns,
# stopped at -0.143 ns of setup slack there. The hold rounds below leave
# an endpoint alone whose setup slack is under their floor, so they do
# not take back what the skew gives.
set eco_skew_target     0.05
set eco_skew_out_margin 0.3
set eco_skew_hold_margin 0.08
set eco_skew_stages     4
set eco_skew_buffer     sg13g2_buf_2
set eco_skew_delay_cell sg13g2_dlygate4sd1_1
