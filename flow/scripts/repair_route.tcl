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

# Time the repaired design
write_stage $::env(STAGE_DB)
extract_corners $::env(REPORTS_DIR)/5_7_repair
report_corner_timing 5_7_repair
set left [electrical_violators]
puts "route repair: [llength $left] pins over a slew or capacitance limit after repair"
set crowded [crowded_macro_outputs]
puts "route repair: [llength $crowded] SRAM outputs above $::env(ROUTE_MACRO_CAP_FF) fF after repair: [join $crowded {, }]"
if {$problems} {
    error "route repair: the routing is not clean"
}
