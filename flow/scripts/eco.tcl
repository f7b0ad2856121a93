# Mulgara route ECO
# The last stage on the routed design: it repairs what the route repair and the root trim left of setup, hold, slew and
# capacitance, by cell sizing and hold buffers, and routes only what changed. It times the trim's database on the
# extraction that the stage's first session wrote (flow/scripts/extract.tcl). r16 left one
# setup path in u_regs at -0.023 ns at the slow corner once the repair's own new wires were extracted. The repair aims
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN above zero, so that the new wires keep the slack on the side of zero.

source [file join [file dirname [info script]] route_util.tcl]
read_built_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORTS_DIR)/5_9_eco_before_$corner.spef
}

set problems 0
set repair_timing [timing_violated]
set violators [lsort -unique [concat [electrical_violators] [crowded_macro_outputs]]]
if {$repair_timing || [llength $violators]} {
    puts "route ECO: [llength $violators] pins over a slew or capacitance limit"
    set drc_report $::env(REPORTS_DIR)/5_9_eco_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    # As in the route repair, setup repair only sizes cells and swaps pins and keeps every buffer on the routed nets
    route_edits "route ECO" $route_args {
        if {$repair_timing} {
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
                -skip_gate_cloning -skip_buffer_removal -verbose
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        }
        buffer_violating_nets $violators
    }
    set antennas [repair_antenna_rounds $route_args 5_9_eco]
    set problems [route_problems "route ECO" $drc_report $antennas]
} else {
    puts "route ECO: timing and limits are met at every corner, nothing to change"
}

# Write the database, then extract it for the record
# Extraction drops the router's patches, so the database is written first, as in the route repair.
write_stage $::env(STAGE_DB)
extract_corners $::env(REPORTS_DIR)/5_9_eco
report_corner_timing 5_9_eco
puts "route ECO: [llength [electrical_violators]] pins over a slew or capacitance limit after the ECO"
if {$problems} {
    error "route ECO: the routing is not clean"
}
