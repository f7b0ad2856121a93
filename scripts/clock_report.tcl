# Mulgara clock report

source [file join [file dirname [info script]] .. flow scripts backend_util.tcl]
set ::clock_tree_built 1
read_stage $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]

# Take the parasitics of the stage
# A routed database is extracted, a placed one estimated from its placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock report: extracting the routed database $::env(CLOCK_REPORT_DB)"
    extract_corners [file join $::env(REPORTS_DIR) clock_report]
} else {
    puts "clock report: estimating parasitics from the placement of $::env(CLOCK_REPORT_DB)"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set arrivals [register_clock_arrivals]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set corners $::env(CORNERS)

proc ps {seconds} {
    return [format "%.0f" [expr {$seconds * 1e12}]]
}

# Insertion delay and skew of each tree
puts ""
puts [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers min_ps mean_ps max_ps skew_ps]
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $arrivals [list $clock $corner]]} {
            error "clock report: $clock reaches no register at the $corner corner"
        }
        set values [arrival_values $arrivals $clock $corner]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [mean_of $values]
        dict set means $clock $corner $mean
        dict set lows $clock $corner $low
        dict set highs $clock $corner $high
        puts [format "%-6s %-6s %9d %9s %9s %9s %9s" $clock $corner [llength $values] [ps $low] [ps $mean] [ps $high] \
            [ps [expr {$high - $low}]]]
    }
}

# Skew between the trees
puts ""
puts [format "%-12s %-6s %14s %16s" trees corner mean_gap_ps widest_gap_ps]
foreach first $clocks {
    foreach second $clocks {
        if {[string compare $first $second] >= 0} continue
        foreach corner $corners {
            set gap [expr {[dict get $means $first $corner] - [dict get $means $second $corner]}]
            set widest [expr {max([dict get $highs $first $corner] - [dict get $lows $second $corner],
                [dict get $highs $second $corner] - [dict get $lows $first $corner])}]
            puts [format "%-12s %-6s %14s %16s" "$first-$second" $corner [ps $gap] [ps $widest]]
        }
    }
}

# Classify each clock sink by what stands between it and its port
# The class names the first clock gate above the sink, and notes a branch whose buffer was cloned to meet the fanout
# limit, since each clone is a leaf that the tree builder did not balance.
proc sink_class {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return "sram"
    }
    if {[string match scan_lockup_* [$inst getName]]} {
        return "lockup latch"
    }
    set gate ""
    set split 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_bterm $driver]} break
        set driver_inst [$driver getInst]
        if {[string match clock_split_* [$driver_inst getName]]} {
            set split 1
        }
        if {[is_clock_gate [$driver_inst getMaster]]} {
            if {$gate eq ""} {
                set gate [$driver_inst getName]
            }
            set net [[$driver_inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $driver_inst]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    set class [expr {$gate eq "" ? "free register" : "gated register"}]
    if {$split} {
        append class ", split leaf"
    }
    return $class
}

# Read the latest rising clock arrival at a pin for each clock and corner
proc pin_clock_arrivals {pin_name} {
    set found {}
    set pin [get_pins $pin_name]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            dict set found $clock $corner [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
        $paths finish
    }
    return $found
}

# Gather every sink: registers, latches, clock gates' own pins aside, and the SRAM clock pins
set sinks {}
dict for {key items} $arrivals {
    lassign $key clock corner
    foreach item $items {
        lassign $item name arrival
        dict set sinks $name $clock $corner $arrival
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set root [trace_to_port $iterm]
        if {$root ni $clocks} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict for {clock by_corner} [pin_clock_arrivals $name] {
            dict for {corner arrival} $by_corner {
                dict set sinks $name $clock $corner $arrival
            }
        }
    }
}

# Break each tree down by sink class, and by clock gate
set classes {}
set gates {}
dict for {name by_clock} $sinks {
    set inst [$block findInst [file dirname $name]]
    set iterm [$inst findITerm [file tail $name]]
    set class [sink_class $iterm]
    dict for {clock by_corner} $by_clock {
        dict for {corner arrival} $by_corner {
            dict lappend classes [list $clock $class] $corner $arrival
        }
    }
}
puts ""
puts [format "%-6s %-28s %-6s %6s %9s %9s %9s %9s" clock class corner sinks min_ps mean_ps max_ps spread_ps]
foreach key [lsort [dict keys $classes]] {
    lassign $key clock class
    set by_corner {}
    foreach {corner arrival} [dict get $classes $key] {
        dict lappend by_corner $corner $arrival
    }
    foreach corner $corners {
        if {![dict exists $by_corner $corner]} continue
        set values [dict get $by_corner $corner]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-6s %-28s %-6s %6d %9s %9s %9s %9s" $clock $class $corner [llength $values] [ps $low] \
            [ps [mean_of $values]] [ps $high] [ps [expr {$high - $low}]]]
    }
}

# List the SRAM clock pins and lockup latches one by one
puts ""
puts [format "%-44s %-6s %-6s %9s %14s" "sink" clock corner arrival_ps mean_offset_ps]
dict for {name by_clock} [lsort -stride 2 -index 0 $sinks] {
    set inst [$block findInst [file dirname $name]]
    set class [sink_class [$inst findITerm [file tail $name]]]
    if {$class ni {sram "lockup latch"}} continue
    dict for {clock by_corner} $by_clock {
        foreach corner $corners {
            set arrival [dict get $by_corner $corner]
            puts [format "%-44s %-6s %-6s %9s %14s" $name $clock $corner [ps $arrival] \
                [ps [expr {$arrival - [dict get $means $clock $corner]}]]]
        }
    }
}

# Mean arrival behind each clock gate, against its tree's mean
puts ""
puts [format "%-44s %-6s %-6s %6s %14s" "clock gate" clock corner sinks mean_offset_ps]
set gated {}
dict for {name by_clock} $sinks {
    set inst [$block findInst [file dirname $name]]
    set iterm [$inst findITerm [file tail $name]]
    set gate_inst [clock_gate_above $iterm]
    set gate [expr {$gate_inst eq "NULL" ? "" : [$gate_inst getName]}]
    if {$gate eq ""} continue
    dict for {clock by_corner} $by_clock {
        dict for {corner arrival} $by_corner {
            dict lappend gated [list $gate $clock $corner] $arrival
        }
    }
}
foreach key [lsort [dict keys $gated]] {
    lassign $key gate clock corner
    set values [dict get $gated $key]
    puts [format "%-44s %-6s %-6s %6d %14s" $gate $clock $corner [llength $values] \
        [ps [expr {[mean_of $values] - [dict get $means $clock $corner]}]]]
}

# Local skew on the worst paths
# Local skew is the capture clock's arrival at the end register less the launch clock's at the start register, so a
# positive figure helps setup and hurts hold.
proc clock_pin_of {pin_name} {
    set inst [file dirname $pin_name]
    foreach candidate {CLK GATE_N GATE A_CLK B_CLK} {
        if {[llength [get_pins -quiet $inst/$candidate]]} {
            return $inst/$candidate
        }
    }
    return ""
}

proc corner_arrival {pin_name corner} {
    dict for {clock by_corner} [pin_clock_arrivals $pin_name] {
        if {[dict exists $by_corner $corner]} {
            return [dict get $by_corner $corner]
        }
    }
    return ""
}

# Hold the scan controls low, as the functional mode does
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach {check corner} {max slow min fast} {
    puts ""
    puts [format "worst %s paths at the %s corner" [expr {$check eq "max" ? "setup" : "hold"}] $corner]
    puts [format "%9s %9s %9s %9s  %s" slack_ps launch_ps capture_ps skew_ps "start -> end"]
    set path_ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 9] {
        set start [get_full_name [[[$path_end path] start_path] pin]]
        set end [get_full_name [$path_end pin]]
        set launch_pin [clock_pin_of $start]
        set capture_pin [clock_pin_of $end]
        set launch ""
        set capture ""
        if {$launch_pin ne ""} {
            set launch [corner_arrival $launch_pin $corner]
        }
        if {$capture_pin ne ""} {
            set capture [corner_arrival $capture_pin $corner]
        }
        set skew [expr {$launch ne "" && $capture ne "" ? [ps [expr {$capture - $launch}]] : "port"}]
        puts [format "%9s %9s %9s %9s  %s -> %s" [ps [$path_end slack]] \
            [expr {$launch eq "" ? "port" : [ps $launch]}] [expr {$capture eq "" ? "port" : [ps $capture]}] \
            $skew $start $end]
    }
}

# Find the register behind or before each port
# Only buffers and inverters may stand between a port and its register. A port that meets other logic first is listed
# as such.
proc register_behind {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![is_clock_gate $master] && [[$iterm getMTerm] getName] in {D SCD}} {
            lappend found $inst
        } elseif {![$master isSequential] && [llength [signal_inputs $inst]] == 1 && $depth < 16} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_behind [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set arrival_of {}
dict for {key items} $arrivals {
    lassign $key clock corner
    foreach item $items {
        dict set arrival_of [lindex $item 0] $corner [lindex $item 1]
    }
}

puts ""
puts [format "%-18s %-40s %-6s %s" port register clock "offset from the mean at each corner, ps"]
foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $clocks} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [register_behind $net]
    } else {
        set driver [net_driver $net]
        set registers {}
        if {$driver ne "NULL" && ![is_bterm $driver]} {
            set inst [$driver getInst]
            # A tie cell has no input to follow, so its port counts as a constant
            if {![[$inst getMaster] isSequential]} {
                set inputs [signal_inputs $inst]
                set inst [expr {[llength $inputs] ? [trace_to_register [lindex $inputs 0]] : "NULL"}]
            }
            if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
                lappend registers $inst
            }
        }
    }
    if {![llength $registers]} {
        puts [format "%-18s %s" $name "(logic or a constant before the first register)"]
        continue
    }
    foreach inst $registers {
        set clock_pin "[$inst getName]/CLK"
        set clock [trace_to_port [$inst findITerm CLK]]
        set offsets {}
        foreach corner $corners {
            if {![dict exists $arrival_of $clock_pin $corner]} continue
            set offset [expr {[dict get $arrival_of $clock_pin $corner] - [dict get $means $clock $corner]}]
            lappend offsets "$corner [ps $offset]"
        }
        puts [format "%-18s %-40s %-6s %s" $name [$inst getName] $clock [join $offsets ", "]]
    }
}
