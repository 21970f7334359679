# ------------------------------------------------------------------
# clock_pins_extract.tcl   slow parasitics of the touch-up's database
# ------------------------------------------------------------------

set build  $::env(BUILD_DIR)
source flow/settings.tcl
source flow/finish_settings.tcl
source flow/extract.tcl

read_db $build/5_6_touch.odb
extract_corner slow $build/5_6_touch_slow.spef
