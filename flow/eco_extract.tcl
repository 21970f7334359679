# ------------------------------------------------------------------
# eco_extract.tcl   parasitics of the routed database for the ECO
# ------------------------------------------------------------------
#
# One session a corner (CORNER), since extraction changes the database
# in memory and the ECO must start from the routed one.

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/extract.tcl

read_db $build/5_3_antenna.odb
extract_corner $corner $build/5_3_antenna_$corner.spef
