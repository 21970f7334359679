# ------------------------------------------------------------------
# extract.tcl   parasitics of a routed database at one corner
# ------------------------------------------------------------------
#
# Extraction drops the router's patches from the database in memory, so
# a session that extracts never writes the database afterwards.

proc extract_corner {corner spef} {
    global extraction_rules extraction_cap_factor
    set factor [dict get $extraction_cap_factor $corner]
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $spef
}
