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
