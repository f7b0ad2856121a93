# Mulgara global routing

source [file join [file dirname [info script]] backend_util.tcl]
read_built_stage $::env(PREVIOUS_DB)

# Set the layers
# Signals stay on Metal2 to Metal5. Each layer gives up part of its capacity, Metal2 the most because the pin
# access crowds it, which shortens detailed routing far more than it lengthens the wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and read the overflow
proc routed_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "global route: $message"
    }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical total]} {
        puts "global route: no overflow in the nets routed again"
        return
    }
    puts "global route: total overflow $total, worst gcell $horizontal horizontal and $vertical vertical"
    if {$total} {
        error "global route: the routing overflows, so detailed routing is not worth starting"
    }
}

pin_access
routed_overflow -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/5_5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing 5_5_grt_before_repair

# Repair what the routes changed
# Cells that repair adds or moves are legalized and their nets routed again incrementally. Slew and capacitance keep a
# margin, since the extracted wires come out heavier than the global routes. A few long nets came out at twice their
# estimate, past any margin; the route repair buffers those on the extracted wires. Buffering every wire over 400 um
# here put 461 buffers on 354 nets, well under the 1,471 um that the resizer finds best for delay, left 653
# endpoints failing setup, and the incremental router then stopped (GRT-0228).
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
routed_overflow -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_grt_congestion_repair.rpt

# Repair antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
if {[catch {check_placement -verbose} message]} {
    error "global route: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_grt_antennas.rpt

estimate_parasitics -global_routing
check_constraints
report_corner_timing 5_5_grt

write_stage $::env(STAGE_DB)
