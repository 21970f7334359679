# ------------------------------------------------------------------
# edit_extract.tcl   parasitics of the ECO's database for its edits
# ------------------------------------------------------------------
#
# The slow corner alone, in a session of its own, since extraction
# changes the database in memory and the edits must start from the
# routed one.

set build  $::env(BUILD_DIR)
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/extract.tcl

read_db $build/5_4_eco.odb
extract_corner slow $build/5_4_eco_slow.spef
