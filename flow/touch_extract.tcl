# ------------------------------------------------------------------
# touch_extract.tcl   parasitics of the edit stage's database
# ------------------------------------------------------------------
#
# One session a corner (CORNER), as edit_extract.tcl, for the touch-up
# stage that follows the edit stage.

set build  $::env(BUILD_DIR)
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/extract.tcl

read_db $build/5_5_edit.odb
set corner $::env(CORNER)
extract_corner $corner $build/5_5_edit_$corner.spef
