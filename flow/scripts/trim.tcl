# Mulgara clock root trim

source [file join [file dirname [info script]] route_util.tcl]
read_built_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read the repaired parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORTS_DIR)/5_7_repair_$corner.spef
}
set targets $::env(ROUTE_INSERTION_TARGETS)
report_insertion "root trim before" $targets
set arrivals [register_clock_arrivals]
set misses {}
foreach {clock clock_targets} $targets {
    foreach corner $::env(CORNERS) target $clock_targets {
        dict set misses $clock $corner [expr {[mean_of [arrival_values $arrivals $clock $corner]] - $target * 1e-9}]
    }
}

# Choose the best chain at each port
# The trials time each edit on the placement estimate, which then stays in place, so this stage reports no timing and
# the finish stage times the trimmed design on its own extraction.
set chains [choose_port_chains $targets $::env(ROUTE_TRIM_CELLS) $::env(ROUTE_TRIM_LEAD_CELLS)]

# List the tree stage's delay cells at a port, nearest the port first
proc port_delay_cells {clock} {
    set block [ord::get_db_block]
    set cells {}
    set net [[$block findBTerm $clock] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match "clock_delay_${clock}_*" [$inst getName]]} break
        lappend cells $inst
        set net [[$inst findITerm X] getNet]
    }
    return $cells
}

# Replace the delay cells at a port
# Each cell is given as its master, name, location and dont_touch flag, nearest the port first. The tree's cells can
# be dont_touch, so the flag is lifted before a cell is taken out.
proc set_delay_cells {clock cells} {
    set block [ord::get_db_block]
    foreach inst [lreverse [port_delay_cells $clock]] {
        $inst setDoNotTouch 0
        unbuffer_net $inst
    }
    set net [[$block findBTerm $clock] getNet]
    foreach cell $cells {
        lassign $cell master_name name location dont_touch
        set inst [buffer_net $net $master_name $name $location]
        $inst setDoNotTouch $dont_touch
        set net [[$inst findITerm X] getNet]
    }
}

proc delay_cell_items {clock} {
    return [lmap inst [port_delay_cells $clock] {
        list [[$inst getMaster] getName] [$inst getName] [$inst getLocation] [$inst isDoNotTouch]
    }]
}

# Apply one edit and return what undoes it
# An edit either gives the delay cells anew, some kept and the last one perhaps resized, or adds a chain at the port.
proc apply_edit {clock edit} {
    lassign $edit kind cells
    if {$kind eq "chain"} {
        return [list chain [insert_port_chain $clock $cells clock_trim_$clock]]
    }
    set before [delay_cell_items $clock]
    set_delay_cells $clock $cells
    return [list cells $before]
}

proc describe_edit {edit} {
    lassign $edit kind cells
    if {$kind eq "chain"} {
        return "chain [join $cells { }]"
    }
    return "delay cells {[join [lmap cell $cells {lindex $cell 0}] { }]}"
}

proc undo_edit {clock undo} {
    lassign $undo kind items
    if {$kind eq "chain"} {
        remove_port_chain $clock $items
    } else {
        set_delay_cells $clock $items
    }
}

# Weigh the delay cells' edits against the best chain
# The edits keep the first few delay cells and take out the rest, and may resize the last one kept.
set block [ord::get_db_block]
set edits {}
foreach {clock clock_targets} $targets {
    set items [delay_cell_items $clock]
    set cells [port_delay_cells $clock]
    set candidates {}
    if {[llength [dict get $chains $clock]]} {
        lappend candidates [list chain [dict get $chains $clock]]
    }
    for {set kept 0} {$kept <= [llength $items]} {incr kept} {
        if {$kept < [llength $items]} {
            lappend candidates [list cells [lrange $items 0 [expr {$kept - 1}]]]
        }
        if {$kept == 0} continue
        lassign [lindex $items [expr {$kept - 1}]] old_master name location dont_touch
        foreach master_name $::env(ROUTE_TRIM_CELLS) {
            if {$master_name eq $old_master} continue
            lappend candidates [list cells [concat [lrange $items 0 [expr {$kept - 2}]] \
                [list [list $master_name ${name}_resized $location $dont_touch]]]]
        }
    }
    set net [expr {[llength $cells] ? [[[lindex $cells end] findITerm X] getNet] : [[$block findBTerm $clock] getNet]}]
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
    set base [pin_clock_arrival $load $clock]
    set best {}
    set best_width [tcl::mathfunc::max {*}[lmap {corner miss} [dict get $misses $clock] {expr {abs($miss)}}]]
    foreach candidate $candidates {
        set undo [apply_edit $clock $candidate]
        estimate_parasitics -placement
        set trial [pin_clock_arrival $load $clock]
        undo_edit $clock $undo
        set width [tcl::mathfunc::max {*}[lmap {corner miss} [dict get $misses $clock] {
            expr {abs($miss + [dict get $trial $corner] - [dict get $base $corner])}
        }]]
        puts [format "root trim: %s with %s, %.0f ps from its targets at the worse corner" $clock \
            [describe_edit $candidate] [expr {$width * 1e12}]]
        if {$width < $best_width} {
            set best $candidate
            set best_width $width
        }
    }
    puts [format "root trim: %s takes %s, %.0f ps from its targets at the worse corner" $clock \
        [expr {[llength $best] ? [describe_edit $best] : "no edit"}] [expr {$best_width * 1e12}]]
    dict set edits $clock $best
}

# Make the edits and route them
set problems 0
if {[llength [concat {*}[dict values $edits]]]} {
    set drc_report $::env(REPORTS_DIR)/5_8_trim_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    route_edits "root trim" $route_args {
        dict for {clock edit} $edits {
            if {[llength $edit]} {
                apply_edit $clock $edit
            }
        }
    }
    set antennas [repair_antenna_rounds $route_args 5_8_trim]
    set problems [route_problems "root trim" $drc_report $antennas]
} else {
    puts "root trim: no edit brings a tree nearer its targets"
}
write_stage $::env(STAGE_DB)
if {$problems} {
    error "root trim: the routing is not clean"
}
