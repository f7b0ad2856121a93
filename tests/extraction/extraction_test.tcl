# Extraction factor test
# Extracts the final database twice in one session, as the trim stage does, and expects both extractions to pass their
# own check and to give the same total capacitance at each corner. It then writes the corner files as the flow did
# before the fix, each corner extracted anew with its own factor given to adjust_rc, and expects the check to fail on
# them. A run that cannot extract, or whose files hold no net, fails.

source [file join [file dirname [info script]] .. .. flow scripts backend_util.tcl]
read_stage $::env(FINAL_DB)
set work $::env(EXTRACTION_TEST_DIR)
file mkdir $work

extract_corners $work/first
extract_corners $work/second
set failed 0
foreach corner [concat nominal $::env(CORNERS)] {
    set first [spef_total_capacitance $work/first_$corner.spef]
    set second [spef_total_capacitance $work/second_$corner.spef]
    puts [format "extraction test: %s total %.6g in the first extraction, %.6g in the second" $corner $first $second]
    if {abs($second - $first) > 1e-6 * $first} {
        puts "extraction test: FAIL, a second extraction in the session changed the $corner capacitance"
        set failed 1
    }
}

# The corner files as the flow wrote them before the fix
file copy -force $work/first_nominal.spef $work/unfixed_nominal.spef
foreach corner $::env(CORNERS) {
    set factor $::env(RCX_CAP_FACTOR_[string toupper $corner])
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $work/unfixed_$corner.spef
}
if {[catch {check_spef_factors $work/unfixed} message]} {
    puts "extraction test: the check failed on the unfixed files, as it must: $message"
} else {
    puts "extraction test: FAIL, the check passed the files of the unfixed extraction"
    set failed 1
}
if {$failed} {
    puts "extraction test: FAIL"
    exit 1
}
puts "extraction test: PASS"
