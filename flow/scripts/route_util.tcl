# Mulgara routing helpers

source [file join [file dirname [info script]] backend_util.tcl]

# Repair antennas in rounds
# Each round of diodes costs another pass of the router over the changed nets.
proc repair_antenna_rounds {route_args label} {
    for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
        set violations [check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas_$round.rpt]
        puts "$label: $violations antenna violations before round $round"
        if {!$violations} {
            return 0
        }
        repair_antennas $::env(ANTENNA_CELL) -iterations 1
        detailed_route {*}$route_args
    }
    return [check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.rpt]
}

# Count what the router left
proc route_problems {label drc_report antennas} {
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    set open_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                && [$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    puts "$label: $markers DRC markers, $antennas antenna violations, $open_nets nets without wires"
    return [expr {$markers + $antennas + $open_nets}]
}

# Find a setup or hold violation at any corner
proc timing_violated {} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
            puts "route repair: setup or hold is violated at the $corner corner"
            return 1
        }
    }
    return 0
}

# Record what each signal net connects and where
proc wiring_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Repair timing on a routed design
# Repair runs on the extracted parasitics. Setup repair only sizes cells and swaps pins, since its buffering rebuilds a
# net's tree from global routes that no longer match the wires (RSZ-0074). repair_design stays out: it counts antenna
# diodes as fanout and split the reset and scan enable trees with weak buffers that the new wires then made slow.
# Every net whose pins changed or moved loses its wires, and the router then routes those nets again and leaves the
# rest as they are.
proc repair_routed_timing {route_args} {
    set block [ord::get_db_block]
    set before [wiring_signatures]
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    set touched 0
    dict for {name pins} [wiring_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "route repair: $touched nets changed, routing them again"
    global_route -end_incremental
    detailed_route {*}$route_args
}
