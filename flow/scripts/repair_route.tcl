# Mulgara repair after routing

source [file join [file dirname [info script]] route_util.tcl]
read_built_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read the routed parasitics
# They come from the routing stage's extraction, since extracting here would drop the router's patches before the
# repair routes again.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ROUTE_SPEF_PREFIX)_$corner.spef
}
report_corner_timing 5_7_repair_before

# Repair and route the changed nets
set problems 0
set repair_timing [timing_violated]
set violators [lsort -unique [concat [electrical_violators] [crowded_macro_outputs]]]
if {[llength $violators]} {
    puts "route repair: [llength $violators] pins over a slew or capacitance limit: [join $violators {, }]"
}
if {$repair_timing || [llength $violators]} {
    set drc_report $::env(REPORTS_DIR)/5_7_repair_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    repair_routed $route_args $repair_timing $violators
    set antennas [repair_antenna_rounds $route_args 5_7_repair]
    set problems [route_problems "route repair" $drc_report $antennas]
} else {
    puts "route repair: timing and limits are met at every corner, nothing to repair"
}

# Trim the insertion delays at the clock ports
extract_corners $::env(REPORTS_DIR)/5_7_trim_before
report_insertion "root trim before" $::env(ROUTE_INSERTION_TARGETS)
set chains [choose_port_chains $::env(ROUTE_INSERTION_TARGETS) $::env(ROUTE_TRIM_CELLS) $::env(ROUTE_TRIM_LEAD_CELLS)]
if {[llength [concat {*}[dict values $chains]]]} {
    set drc_report $::env(REPORTS_DIR)/5_7_trim_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    route_edits "root trim" $route_args {
        dict for {clock cells} $chains {
            if {[llength $cells]} {
                insert_port_chain $clock $cells clock_trim_$clock
            }
        }
    }
    set antennas [repair_antenna_rounds $route_args 5_7_trim]
    incr problems [route_problems "root trim" $drc_report $antennas]
} else {
    puts "root trim: no chain brings a tree nearer its targets"
}

# Time the repaired design
write_stage $::env(STAGE_DB)
extract_corners $::env(REPORTS_DIR)/5_7_repair
report_corner_timing 5_7_repair
report_insertion "root trim after" $::env(ROUTE_INSERTION_TARGETS)
set left [electrical_violators]
puts "route repair: [llength $left] pins over a slew or capacitance limit after repair"
set crowded [crowded_macro_outputs]
puts "route repair: [llength $crowded] SRAM outputs above $::env(ROUTE_MACRO_CAP_FF) fF after repair: [join $crowded {, }]"
if {$problems} {
    error "route repair: the routing is not clean"
}
