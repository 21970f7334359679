# ------------------------------------------------------------------
# views_sdc.tcl   revision B's SDC views, one mode a session
# ------------------------------------------------------------------

set final_dir $::env(FINAL_DIR)
set views     $::env(VIEWS_DIR)
set mode      $::env(MODE)
set design    snowfinch_det
set ::clock_tree_built 1
source flow/settings.tcl
source flow/finish_settings.tcl

# The port delays refer to a register whose clock arrival is nearest
# the mean at both corners, so both are loaded.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $final_dir/$design.odb
foreach corner {slow fast} {
    read_spef -corner $corner $views/${design}_$corner.spef
}
read_sdc constraints/revb/$mode.sdc
write_sdc -no_timestamp $views/$design.$mode.sdc
