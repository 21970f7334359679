# ------------------------------------------------------------------
# finish_settings.tcl   scan, clock tree and routing settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains 0 to 14 on core_clk and the last chain on ring_clk, as in the SDC
set scan_core_chains   15
set scan_port_buffer   sg13g2_buf_4

# Flops are ordered up one half of their strip and down the other, in
# bands of this height, so that both ends of a chain lie at the south.
set scan_band_height   22.68

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Trunk from the core_clk pin to the core centre. Buffers of the
# largest size stand far apart, because a stage costs about 0.13 ns at
# the slow corner and 1000 um of Metal4 or Metal5 adds little to that.
set trunk_buffer       sg13g2_buf_16
set trunk_spacing      1000.0

# IHP's Liberty allows a fanout of 8, clock nets included. Leaves are
# built one short of it, so that each SRAM can join the nearest leaf.
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_fanout    8
set cts_leaf_diameter  60
set cts_buffer_distance 300

# Clock nets over the fanout limit are split by buffers of this size.
set split_buffer       sg13g2_buf_8

# Branches are balanced by buffers of this size at their heads, each
# worth about this delay at the slow corner.
set balance_buffer     sg13g2_buf_4
set balance_step       0.13

# Clock nets from the trunk down, on the layers that carry it
set clock_layer_min    Metal4
set clock_layer_max    Metal5

# Tree targets at the slow corner, shown in the stage reports
set clock_insertion_max 3.0
set clock_skew_max      0.6

# ------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------

set setup_margin       0.0
set hold_margin        0.05

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Share of each layer's tracks held back from the global router.
# Metal2 and Metal3 carry the access to the cells' Metal1 pins, so they
# are held back most. The grid and the SRAMs on Metal4 and Metal5 are
# blockages that the router counts already.
set route_adjustment [dict create \
    Metal2 0.65 \
    Metal3 0.50 \
    Metal4 0.15 \
    Metal5 0.15]

set antenna_diode      sg13g2_antennanp
set antenna_iterations 5
set antenna_margin     10

# Fill cells only, no decap cells
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# Detailed routing and extraction
# ------------------------------------------------------------------

set route_end_iteration 64

# The kit's OpenRCX pattern rules of the flow, at every corner. The
# kit's max, nom and min rules made with magic were tried first: on the
# routed database of 532c79c they gave 1,474 nets over 0.3 pF against 12
# with the pattern rules, most of it coupling (0.22 pF between two nodes
# of neighbouring 400 um nets), and a slow-corner setup WNS of -14.7 ns.
set extraction_rules [dict create \
    slow $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    typ  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    fast $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]

# The rules are nominal. The slow and fast corners take their
# capacitance, coupling included, times these factors (about 12% from
# nominal, as the kit's corners of wire capacitance).
set extraction_cap_factor [dict create slow 1.12 typ 1.0 fast 0.88]

# ------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------

# Detailed routing of the 532c79c database took some nets around the
# SRAM strips that global routing had taken across them (1,423 um of
# wire for u_mf_bank.taps[183], against 450 um of bounding box), so
# slack and capacitance are repaired again on extracted parasitics.
set eco_slew_margin    10
set eco_cap_margin     10
set eco_setup_margin   0.05
set eco_hold_margin    0.05
