# Mulgara reset-assertion crossing timing
#
# Times every path by which one clock domain's reset reaches a register or port of the other domain, through the
# asynchronous clear or set of a register, at one mode and one corner. OpenSTA follows a clear-to-output arc only with
# sta_preset_clear_arcs_enabled set, and its default leaves these paths out of every report, so this session sets it.
# The setup (max) and hold (min) paths of both directions are listed with their slack, each by its startpoint, the
# register whose clear or set it passes and its endpoint. The session fails on a negative slack, on a search without a
# path (except the shift mode's hold, below), on a named crossing register that no path passes, and on a path that it
# can't place.

set mode $::env(RESET_CROSSING_MODE)
set corner $::env(RESET_CROSSING_CORNER)
set out $::env(RESET_CROSSING_OUT)
set path_limit $::env(RESET_CROSSING_PATH_LIMIT)
file mkdir $out

# Registers that the specification names as the crossings of each direction
# Each must be passed by a setup path in both modes and by a hold path in the functional mode, so that a renamed
# register or a lost arc shows. The AXI slave's two flops that the register file reads take the AXI reset through D,
# so no path is expected from aclk; an empty search there stands only where the AXI reset does reach clear pins
# (their recovery checks), so that the search itself is shown to run.
set named_crossings {
    clk-aclk {u_regs/core_in_reset u_regs/acknowledge}
    aclk-clk {}
}

# Read the layout and the corner's parasitics
foreach library $::env(RESET_CROSSING_LIBS) {
    read_liberty $library
}
read_db $::env(RESET_CROSSING_DB)
read_spef $::env(RESET_CROSSING_SPEF)

# Read the committed constraints of the mode, with the analysis that sign-off sets
set ::clock_tree_built 1
source constraints/mulgara_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Follow the clear and set arcs to the register outputs
set ::sta_preset_clear_arcs_enabled 1

# A test may add a fault here, such as a delay on a reset net
if {[info exists ::env(RESET_CROSSING_FAULT)] && $::env(RESET_CROSSING_FAULT) ne ""} {
    puts "reset crossing: sourcing the fault $::env(RESET_CROSSING_FAULT)"
    source $::env(RESET_CROSSING_FAULT)
}

# The asynchronous clear and set pins of every register
set async_pins [all_registers -async_pins]
if {[llength $async_pins] == 0} {
    error "reset crossing: no register has an asynchronous clear or set pin"
}
foreach pin $async_pins {
    set is_async([get_full_name $pin]) 1
}
puts "reset crossing: $mode $corner, [llength $async_pins] asynchronous clear and set pins"

# The register whose clear or set pin a path passes first, and the path's startpoint
# The path's pins run from the endpoint back to the clock source, so the data part is the list up to the startpoint.
proc crossing_of {path} {
    set start [get_full_name [[$path start_path] pin]]
    set pins [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
    set first [lsearch -exact $pins $start]
    if {$first < 0} {
        error "reset crossing: the startpoint $start is not on its own path"
    }
    foreach name [lrange $pins $first end] {
        if {[info exists ::is_async($name)]} {
            return [list $start $name]
        }
    }
    error "reset crossing: a path from $start passes no asynchronous pin"
}

proc instance_of {pin_name} {
    return [file dirname $pin_name]
}

proc ns {seconds} {
    return [format "%.3f" [expr {$seconds * 1e9}]]
}

set failures {}
set setup_starts [dict create]
set table [open $out/paths.tsv w]
puts $table [join {mode corner direction check slack_ns startpoint crossing_pin endpoint} "\t"]
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner direction check paths endpoints crossing_registers worst_slack_ns worst_endpoint} "\t"]

foreach {from to} {clk aclk aclk clk} {
    set direction $from-$to
    foreach {delay check} {max setup min hold} {
        # OpenSTA keeps the arrivals of the previous search's -from filter, and a search from the other clock then
        # finds no path through the clear arcs, so every search starts from arrivals made again.
        sta::arrivals_invalid
        set ends [find_timing_paths -from [get_clocks $from] -through $async_pins -to [get_clocks $to] \
            -path_delay $delay -group_path_count 1000000 -endpoint_path_count $path_limit -sort_by_slack]
        set endpoint_paths [dict create]
        set register_slack [dict create]
        set worst ""
        set worst_endpoint "-"
        foreach end $ends {
            set path [$end path]
            set endpoint [get_full_name [$path pin]]
            lassign [crossing_of $path] start crossing
            set slack [$end slack]
            dict incr endpoint_paths $endpoint
            set register [instance_of $crossing]
            if {![dict exists $register_slack $register] || $slack < [dict get $register_slack $register]} {
                dict set register_slack $register $slack
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_endpoint $endpoint
            }
            puts $table [join [list $mode $corner $direction $check [ns $slack] $start $crossing $endpoint] "\t"]
        }
        set count [llength $ends]
        set endpoints [dict size $endpoint_paths]
        puts [format "reset crossing: %s %s %s %s: %d paths to %d endpoints through %d registers, worst %s ns at %s" \
            $mode $corner $direction $check $count $endpoints [dict size $register_slack] \
            [expr {$worst eq "" ? "-" : [ns $worst]}] $worst_endpoint]
        puts $summary [join [list $mode $corner $direction $check $count $endpoints [dict size $register_slack] \
            [expr {$worst eq "" ? "-" : [ns $worst]}] $worst_endpoint] "\t"]

        # Each crossing register, with the worst slack of the paths through it
        dict for {register slack} $register_slack {
            puts [format "reset crossing:     %-60s %8s ns" $register [ns $slack]]
        }

        # Judge
        # Each missed endpoint once for each register that its missing paths pass, with the worst of those paths
        if {$worst ne "" && $worst < 0.0} {
            set missed [dict create]
            foreach end $ends {
                if {[$end slack] >= 0.0} break
                set path [$end path]
                lassign [crossing_of $path] start crossing
                set key [list $start $crossing [get_full_name [$path pin]]]
                if {![dict exists $missed $key]} {
                    dict set missed $key [$end slack]
                }
            }
            dict for {key slack} $missed {
                lassign $key start crossing endpoint
                lappend failures "$direction $check slack [ns $slack] ns from $start through $crossing to $endpoint"
            }
        }
        # A full endpoint may hide crossing registers behind its worst paths
        dict for {endpoint paths} $endpoint_paths {
            if {$paths >= $path_limit} {
                lappend failures "$direction $check: $endpoint has $paths paths, the limit, so its list may be cut"
            }
        }
        # The functional mode must show both checks of both directions. The shift mode bypasses the synchronizers,
        # so its crossings start at the reset pins, whose hold the constraints declare false: it must show setup
        # paths, and a hold search may come back empty only where every setup path starts at a reset pin.
        if {$check eq "setup"} {
            set starts [lmap end $ends {get_full_name [[[$end path] start_path] pin]}]
            dict set setup_starts $direction [lsort -unique $starts]
        }
        if {$count == 0 && [llength [dict get $named_crossings $direction]] == 0} {
            # Shown to run: the domain's reset reaches clear and set pins, by their recovery checks
            sta::arrivals_invalid
            set recovery [find_timing_paths -from [get_clocks $from] -to $async_pins -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $recovery]} {
                set pin [get_full_name [[[lindex $recovery 0] path] pin]]
                puts "reset crossing: $mode $corner $direction $check: no path, and none expected; the $from domain's\
                    reset does reach clear and set pins, such as $pin"
            } else {
                lappend failures "$direction $check: neither a crossing nor a clear or set pin reached from $from"
            }
        } elseif {$count == 0 && $mode eq "shift" && $check eq "hold"} {
            set starts [dict get $setup_starts $direction]
            set others [lmap start $starts {expr {$start in {rst_n aresetn} ? [continue] : $start}}]
            if {[llength $starts] > 0 && [llength $others] == 0} {
                puts "reset crossing: $mode $corner $direction hold: no path, since every setup path starts at\
                    [join $starts {, }], whose hold the constraints declare false"
            } else {
                lappend failures "$direction $check: no path found, though setup paths start at\
                    [join $others {, }]"
            }
        } elseif {$count == 0} {
            lappend failures "$direction $check: no path found, though the $mode mode has crossings"
        }
        if {$mode eq "func" || $check eq "setup"} {
            foreach name [dict get $named_crossings $direction] {
                set seen 0
                foreach register [dict keys $register_slack] {
                    if {[string match "$name\$*" $register] || $register eq $name} {
                        set seen 1
                    }
                }
                if {!$seen} {
                    lappend failures "$direction $check: no path passes the clear or set of $name"
                }
            }
        }
    }
}
close $table
close $summary

# Write the worst path of each direction and check in full
foreach {from to} {clk aclk aclk clk} {
    foreach delay {max min} {
        sta::arrivals_invalid
        report_checks -from [get_clocks $from] -through $async_pins -to [get_clocks $to] -path_delay $delay \
            -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $out/worst_paths.rpt
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "reset crossing: FAIL $mode $corner $failure"
    }
    puts "reset crossing: $mode $corner FAIL, [llength $failures] failures"
    exit 1
}
puts "reset crossing: $mode $corner PASS"
