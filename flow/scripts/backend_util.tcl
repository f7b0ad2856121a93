# Mulgara back-end helpers

source [file join [file dirname [info script]] load.tcl]

# Read a stage after the clock tree
# The SDC counts port budgets from the registers' mean clock arrival once the tree exists, so the flag goes up first.
proc read_built_stage {database} {
    set ::clock_tree_built 1
    read_stage $database
    set_propagated_clock [all_clocks]
}

proc micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the driver of a net, an ITerm or a BTerm
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_bterm {object} {
    return [string match "*dbBTerm*" $object]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Trace a pin back to a port
# The trace passes buffers, inverters and, unless told not to, clock gates (through their clock input), and returns
# the port's name, or an empty string when it meets anything else.
proc trace_to_port {iterm {through_gates 1}} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[is_bterm $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            if {!$through_gates} {
                return ""
            }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || [$master isSequential]} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Trace a pin back to the register that drives it
# Only buffers and inverters may stand between. The result is the driving instance, or NULL.
# Find the first clock gate above a clock pin, through buffers and inverters
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_bterm $driver]} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[is_clock_gate [$inst getMaster]]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return "NULL"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "NULL"
}

proc trace_to_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_bterm $driver]} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return "NULL"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "NULL"
}

# Report setup and hold at each corner
proc report_corner_timing {label} {
    set report [open [file join $::env(REPORTS_DIR) ${label}_timing.rpt] w]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set line [format "%s %s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        puts $line
        puts $report $line
    }
    close $report
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > [file join $::env(REPORTS_DIR) ${label}_setup_${corner}.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > [file join $::env(REPORTS_DIR) ${label}_hold_${corner}.rpt]
    }
}

# Measure the clock arrival at each register
# The result maps {clock corner} to a list of {pin seconds}, the late arrival of the rising edge at each register
# clock pin, named as the database names it. Macros and clock gates are no sinks of the tree and are left out.
proc register_clock_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_gate [$inst getMaster]]} continue
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            set name "[$inst getName]/[[[sta::sta_to_db_pin $pin] getMTerm] getName]"
            dict lappend found [list $clock $corner] [list $name $arrival]
        }
        $paths finish
    }
    return $found
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival_values {arrivals clock corner} {
    set values {}
    foreach item [dict get $arrivals [list $clock $corner]] {
        lappend values [lindex $item 1]
    }
    return $values
}

# Put a buffer between a net's driver and all its loads
proc buffer_net {net master_name name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [find_master $master_name] $name]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

# Take a buffer out again
proc unbuffer_net {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Extract the routed parasitics for each corner
# The kit ships one set of extraction rules, which are nominal, so each corner scales the capacitance by its factor.
# adjust_rc scales the extracted values by the ratio of its factors to those of its previous call in the session, and
# a new extraction does not reset them: called with each corner's own factor, the second corner got 0.88 / 1.12 of the
# nominal capacitance at the fast corner, and a second extraction in one session 1.12 / 0.88 at the slow one. So the
# design is extracted once, each call is given the corner's factor times the factor in force at the extraction, and
# the session keeps that factor in ::rcx_factor. The SPEF files are written with the prefix given, with a nominal one
# beside them, checked against it by their total capacitance, and then read for timing.
set ::rcx_factor 1.0
proc extract_corners {prefix} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set base $::rcx_factor
    set files [list nominal 1.0 ${prefix}_nominal.spef]
    foreach corner $::env(CORNERS) {
        lappend files $corner $::env(RCX_CAP_FACTOR_[string toupper $corner]) ${prefix}_$corner.spef
    }
    foreach {corner factor file} $files {
        set ::rcx_factor [expr {$factor * $base}]
        adjust_rc -res_factor 1.0 -cc_factor $::rcx_factor -gndc_factor $::rcx_factor
        write_spef $file
    }
    check_spef_factors $prefix
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Check each corner's SPEF file against the nominal one by their total capacitance
proc check_spef_factors {prefix} {
    set nominal [spef_total_capacitance ${prefix}_nominal.spef]
    foreach corner $::env(CORNERS) {
        set factor $::env(RCX_CAP_FACTOR_[string toupper $corner])
        set ratio [expr {[spef_total_capacitance ${prefix}_$corner.spef] / $nominal}]
        puts [format "extraction: %s with %.4f of the nominal capacitance (factor %s) in %s_%s.spef" $corner $ratio \
            $factor $prefix $corner]
        if {abs($ratio - $factor) > 0.001 * $factor} {
            error "extraction: ${prefix}_$corner.spef holds $ratio of the nominal capacitance, not $factor"
        }
    }
}

# Sum the total capacitance of every net in a SPEF file
# Each net's *D_NET line gives its total, coupling included; a file without any fails.
proc spef_total_capacitance {file} {
    set total 0.0
    set nets 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
            incr nets
        }
    }
    close $channel
    if {!$nets || $total <= 0.0} {
        error "extraction: $file holds no net's capacitance"
    }
    return $total
}
