# ------------------------------------------------------------------
# edit_extract.tcl   parasitics of the ECO's database for its edits
# ------------------------------------------------------------------
#
# One session a corner (CORNER), since extraction changes the database
# in memory and the edits must start from the routed one.

set build  $::env(BUILD_DIR)
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/extract.tcl

read_db $build/5_4_eco.odb
set corner $::env(CORNER)
extract_corner $corner $build/5_4_eco_$corner.spef
