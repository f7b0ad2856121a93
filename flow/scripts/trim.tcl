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

# List what the route repair left over a limit
# The repair buffers each net over a slew or capacitance limit once, and its new wires can push a neighbouring net
# over (r14 left a 650 um net of six fanout buffers at 2.57 ns against 2.51 ns). Those nets are buffered here and
# routed with the trim's edits.
set violators [lsort -unique [concat [electrical_violators] [crowded_macro_outputs]]]
puts "root trim: [llength $violators] pins over a slew or capacitance limit after the route repair"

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

# Put a chain of buffers between a clock port and its loads, nearest the port first
proc insert_port_chain {clock masters prefix} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set core [$block getCoreArea]
    lassign [bterm_center $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set net [$bterm getNet]
    set insts {}
    foreach master_name $masters {
        set inst [buffer_net $net $master_name "${prefix}_[llength $insts]" [list $x $y]]
        set net [[$inst findITerm X] getNet]
        lappend insts $inst
    }
    return $insts
}

proc remove_port_chain {insts} {
    foreach inst [lreverse $insts] {
        unbuffer_net $inst
    }
}

# Apply one edit and return what undoes it
# An edit gives the delay cells anew, some kept and the last one perhaps resized, and may add a chain at the port.
proc apply_edit {clock edit} {
    lassign $edit cells chain
    set before [delay_cell_items $clock]
    set_delay_cells $clock $cells
    set inserted {}
    if {[llength $chain]} {
        set inserted [insert_port_chain $clock $chain clock_trim_$clock]
    }
    return [list $before $inserted]
}

proc undo_edit {clock undo} {
    lassign $undo before inserted
    if {[llength $inserted]} {
        remove_port_chain $inserted
    }
    set_delay_cells $clock $before
}

proc describe_edit {edit} {
    lassign $edit cells chain
    set text "delay cells {[join [lmap cell $cells {lindex $cell 0}] { }]}"
    if {[llength $chain]} {
        append text ", chain {[join $chain { }]}"
    }
    return $text
}

# Time an edit with the root wire lumped
# An edit drops the extracted parasitics of the nets whose pins it moves, so the long wire into the tree gets its
# extracted capacitance back as a lumped load, corner by corner, and every edit is timed the same way against the
# unchanged cells. The load is taken off again after each edit, since a later edit can give the net another place.
# On r14's repaired design this put clk 147 ps earlier at the slow corner and 42 ps at the fast one for a larger last
# delay cell, where routing and extraction gave 149 and 41 ps.
proc lumped_means {clock load wire_caps} {
    set net [get_nets -of_objects [get_pins $load]]
    set means {}
    foreach corner $::env(CORNERS) {
        set_load -max [expr {[dict get $wire_caps $corner] * 1e12}] $net
        dict set means $corner [mean_of [arrival_values [register_clock_arrivals] $clock $corner]]
    }
    set_load -max 0.0 $net
    return $means
}

# Weigh every edit
# The edits keep the first few delay cells and take out the rest, may resize the last one kept, and may add a chain.
set block [ord::get_db_block]
set edits {}
foreach {clock clock_targets} $targets {
    set items [delay_cell_items $clock]
    set cells [port_delay_cells $clock]
    set net [expr {[llength $cells] ? [[[lindex $cells end] findITerm X] getNet] : [[$block findBTerm $clock] getNet]}]
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
    if {$load eq ""} {
        error "root trim: the $clock port drives no cell"
    }
    set wire_caps {}
    foreach corner $::env(CORNERS) {
        set sta_net [sta::find_net [$net getName]]
        dict set wire_caps $corner [sta::Net_wire_capacitance $sta_net [sta::find_scene $corner] max]
    }
    set delay_edits [list $items]
    for {set kept 0} {$kept <= [llength $items]} {incr kept} {
        if {$kept < [llength $items]} {
            lappend delay_edits [lrange $items 0 [expr {$kept - 1}]]
        }
        if {$kept == 0} continue
        lassign [lindex $items [expr {$kept - 1}]] old_master name location dont_touch
        foreach master_name $::env(ROUTE_TRIM_CELLS) {
            if {$master_name eq $old_master} continue
            lappend delay_edits [concat [lrange $items 0 [expr {$kept - 2}]] \
                [list [list $master_name ${name}_resized $location $dont_touch]]]
        }
    }
    set chains [concat [list {}] [lmap master_name $::env(ROUTE_TRIM_CHAIN_CELLS) {list $master_name}]]
    set undo [apply_edit $clock [list $items {}]]
    set base [lumped_means $clock $load $wire_caps]
    undo_edit $clock $undo
    set best {}
    set best_width [tcl::mathfunc::max {*}[lmap {corner miss} [dict get $misses $clock] {expr {abs($miss)}}]]
    foreach cells $delay_edits {
        foreach chain $chains {
            if {$cells eq $items && ![llength $chain]} continue
            set candidate [list $cells $chain]
            set undo [apply_edit $clock $candidate]
            set trial [lumped_means $clock $load $wire_caps]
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
    }
    puts [format "root trim: %s takes %s, %.0f ps from its targets at the worse corner" $clock \
        [expr {[llength $best] ? [describe_edit $best] : "no edit"}] [expr {$best_width * 1e12}]]
    dict set edits $clock $best
}

# Make the edits and route them
# The finish stage times the trimmed design on its own extraction.
set problems 0
if {[llength [concat {*}[dict values $edits]]] || [llength $violators]} {
    set drc_report $::env(REPORTS_DIR)/5_8_trim_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    route_edits "root trim" $route_args {
        dict for {clock edit} $edits {
            if {[llength $edit]} {
                apply_edit $clock $edit
            }
        }
        buffer_violating_nets $violators
    }
    set antennas [repair_antenna_rounds $route_args 5_8_trim]
    set problems [route_problems "root trim" $drc_report $antennas]
} else {
    puts "root trim: no edit brings a tree nearer its targets, and no net is over a limit"
}
write_stage $::env(STAGE_DB)
if {$problems} {
    error "root trim: the routing is not clean"
}
