# ------------------------------------------------------------------
# route_settings.tcl   settings of global routing's repair
# ------------------------------------------------------------------

# Slew and capacitance are repaired at global routing with a margin
# (percent), since the 532c79c database, repaired without one, had 32
# pins over their capacitance limit and 10 over their slew limit once
# extracted.
set route_slew_margin  10
set route_cap_margin   10
