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

# Find the pins over a slew or capacitance limit at any corner
# The report is read line by line, and a count of violations that no line names stops the stage.
proc electrical_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        }
    }
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$count && ![llength $pins]} {
        error "route repair: $count slew or capacitance violations, but no report line names a pin"
    }
    return [lsort -unique $pins]
}

# Buffer the nets that break a slew or capacitance limit on the extracted wires
# Each such net gets a buffer beside its driver, which then drives only that short wire. Repair by resizing cannot
# serve an SRAM's read data, and the routed wires of a few long nets came out at up to twice their global-route
# estimate, past any margin at global route. Clock nets belong to the tree and are only listed.
# List the SRAM output pins whose load comes near their limit
# Sign-off's extraction read 64.1 fF on a read-data net that the flow's put just under the macros' 64 fF, so these
# nets are held to a lower figure of their own.
proc crowded_macro_outputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [get_nets -of_objects [get_pins $name]]
            foreach corner $::env(CORNERS) {
                set load [sta::Net_capacitance $net [sta::find_scene $corner] max]
                if {$load > $::env(ROUTE_MACRO_CAP_FF) * 1e-15} {
                    lappend pins $name
                    break
                }
            }
        }
    }
    return $pins
}

proc buffer_violating_nets {pins} {
    set nets {}
    foreach name $pins {
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "route repair: the violating pin $name matches [llength $pin] pins"
        }
        set sta_net [get_nets -of_objects $pin]
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL"} {
            error "route repair: no net at the violating pin $name"
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "route repair: [$net getName] is a clock net and is left to the tree"
            continue
        }
        dict set nets [$net getName] [list $net $sta_net]
    }
    set count 0
    dict for {name objects} $nets {
        lassign $objects net sta_net
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_bterm $driver]} {
            puts "route repair: $name is driven by a port and is left as it is"
            continue
        }
        set box [$driver getBBox]
        set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr count
        insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -net $sta_net -location [list $x $y] \
            -buffer_name eco_buffer_$count -net_name eco_net_$count
        puts "route repair: $name buffered by $::env(ECO_BUFFER_CELL) at ($x, $y)"
    }
    return [dict size $nets]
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

# Repair timing and limits on a routed design
# Repair runs on the extracted parasitics. Setup repair only sizes cells and swaps pins, since its buffering rebuilds a
# net's tree from global routes that no longer match the wires (RSZ-0074). repair_design stays out: it counts antenna
# diodes as fanout and split the reset and scan enable trees with weak buffers that the new wires then made slow.
proc repair_routed {route_args repair_timing violators} {
    route_edits "route repair" $route_args {
        # Keep every buffer on the routed nets
        # Removing one makes the resizer rebuild the merged net from global routes that a routed database no longer
        # holds, and it stops with RSZ-0074.
        if {$repair_timing} {
            repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering \
                -skip_gate_cloning -skip_buffer_removal -verbose
            repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
        }
        buffer_violating_nets $violators
    }
}

# Make edits on a routed design and route what they changed
# The edits run in the caller's scope. Every net whose pins changed or moved loses its wires, and the router then
# routes those nets again and leaves the rest as they are.
proc route_edits {label route_args edits} {
    set block [ord::get_db_block]
    set before [wiring_signatures]
    global_route -start_incremental
    uplevel 1 $edits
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
    puts "$label: $touched nets changed, routing them again"
    # Leave a crowded gcell to the detailed router
    # The rerouted nets must fit beside every wire already laid, so the incremental global route can end with a few
    # gcells over capacity (GRT-0116 in r10, after 521 nets changed). The detailed router clears such spots, and the
    # stage still fails on any violation it leaves.
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
}

# Report each tree's mean insertion delay against its target
proc report_insertion {label targets} {
    set arrivals [register_clock_arrivals]
    foreach {clock clock_targets} $targets {
        set parts {}
        foreach corner $::env(CORNERS) target $clock_targets {
            set mean [mean_of [arrival_values $arrivals $clock $corner]]
            lappend parts [format "%s mean %.3f ns, %+.0f ps from %.3f ns" $corner [expr {$mean * 1e9}] \
                [expr {($mean - $target * 1e-9) * 1e12}] $target]
        }
        puts "$label: $clock [join $parts {; }]"
    }
}
