# Mulgara extraction of a routed stage
# Extracts the database given for each corner into SPEF files with the prefix given, in a session of its own, so that
# a stage that routes again reads them without extracting ahead of its detailed route.

source [file join [file dirname [info script]] backend_util.tcl]
read_built_stage $::env(PREVIOUS_DB)
extract_corners $::env(EXTRACT_PREFIX)
report_corner_timing [file tail $::env(EXTRACT_PREFIX)]
