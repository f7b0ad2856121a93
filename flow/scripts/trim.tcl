# Mulgara clock root trim

source [file join [file dirname [info script]] route_util.tcl]
read_built_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# One round of the trim
# Each round runs in a session of its own and, as the route repair does, writes its database and then extracts what
# it routed: extraction drops the router's patches, and a detailed route after it in the same session met diagonal
# wires at macro and port pins (DRT-1010) or stopped with a segmentation fault in its pin access. The first round reads the repaired parasitics, and each later
# one those that the round before it wrote.
set round $::env(TRIM_ROUND)
set parasitics [expr {$round == 1 ? "5_7_repair" : "5_8_trim_round[expr {$round - 1}]"}]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORTS_DIR)/${parasitics}_$corner.spef
}
set targets $::env(ROUTE_INSERTION_TARGETS)

# Each tree's mean insertion against its targets, in seconds, by clock and corner
proc insertion_misses {targets} {
    set arrivals [register_clock_arrivals]
    set misses {}
    foreach {clock clock_targets} $targets {
        foreach corner $::env(CORNERS) target $clock_targets {
            dict set misses $clock $corner \
                [expr {[mean_of [arrival_values $arrivals $clock $corner]] - $target * 1e-9}]
        }
    }
    return $misses
}

proc worst_miss {clock_misses} {
    return [tcl::mathfunc::max {*}[lmap {corner miss} $clock_misses {expr {abs($miss)}}]]
}

# List what the route repair left over a limit
# The repair buffers each net over a slew or capacitance limit once, and its new wires can push a neighbouring net
# over (r14 left a 650 um net of six fanout buffers at 2.57 ns against 2.51 ns). Those nets are buffered here and
# routed with the trim's edits.
set violators {}
if {$round == 1} {
    set violators [lsort -unique [concat [electrical_violators] [crowded_macro_outputs]]]
    puts "root trim: [llength $violators] pins over a slew or capacitance limit after the route repair"
}

# List the delay cells at a port, nearest the port first
# These are the tree stage's delay cells and the chain cells of earlier rounds of the trim.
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
        if {![string match "clock_delay_${clock}_*" [$inst getName]] &&
            ![string match "clock_trim_${clock}_*" [$inst getName]]} break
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
        set inserted [insert_port_chain $clock $chain clock_trim_${clock}_r$::env(TRIM_ROUND)]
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

# Time an edit with the wires lumped
# An edit drops the extracted parasitics of the nets whose pins it moves, so the wires that it reconnects get their
# extracted capacitance back as lumped loads, corner by corner, and every edit is timed the same way against the
# unchanged cells: each delay cell kept gets the wire that reached it before, and the tree's first cell every wire from
# the last cell kept onwards, since its new net runs through the places of the cells taken out. A chain added at the
# port stands at the port and takes the port's wire over. With the long wire into the tree alone, this put clk 147 ps
# earlier at the slow corner and 42 ps at the fast one for a larger last delay cell on r14's repaired design, where
# routing and extraction gave 149 and 41 ps, but aclk came out 55 to 62 ps later than timed where cells were taken out.
# The loads are taken off again after each edit, since a later edit can give the nets other places.
proc lumped_means {clock lumps} {
    set loads {}
    foreach {pin wire_caps} $lumps {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        foreach corner $::env(CORNERS) {
            set load [expr {[dict exists $loads $net $corner] ? [dict get $loads $net $corner] : 0.0}]
            dict set loads $net $corner [expr {$load + [dict get $wire_caps $corner]}]
        }
    }
    set means {}
    foreach corner $::env(CORNERS) {
        dict for {net net_loads} $loads {
            set_load -max [expr {[dict get $net_loads $corner] * 1e12}] [get_nets $net]
        }
        dict set means $corner [mean_of [arrival_values [register_clock_arrivals] $clock $corner]]
    }
    dict for {net net_loads} $loads {
        set_load -max 0.0 [get_nets $net]
    }
    return $means
}

# The extracted wire capacitance of a net, by corner
proc wire_capacitances {net} {
    set caps {}
    set sta_net [sta::find_net [$net getName]]
    foreach corner $::env(CORNERS) {
        dict set caps $corner [sta::Net_wire_capacitance $sta_net [sta::find_scene $corner] max]
    }
    return $caps
}

proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Weigh every edit at a port and return the best, or an empty edit if none brings the tree nearer its targets
# The edits keep the first few delay cells and take out the rest, may resize the last one kept, and may add a chain.
proc choose_edit {clock clock_misses} {
    set block [ord::get_db_block]
    set items [delay_cell_items $clock]
    set cells [port_delay_cells $clock]
    set port_net [[$block findBTerm $clock] getNet]
    set net [expr {[llength $cells] ? [[[lindex $cells end] findITerm X] getNet] : $port_net}]
    set root_load [first_load $net]
    if {$root_load eq ""} {
        error "root trim: the $clock port drives no cell"
    }
    # The wires of the port's net and of each delay cell's output, in order from the port
    set wires [list [wire_capacitances $port_net]]
    foreach inst $cells {
        lappend wires [wire_capacitances [[$inst findITerm X] getNet]]
    }
    set delay_edits {}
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
    set base {}
    set best {}
    set best_width [worst_miss $clock_misses]
    foreach cells [concat [list $items] $delay_edits] {
        foreach chain $chains {
            if {[llength $base] && $cells eq $items && ![llength $chain]} continue
            set candidate [list $cells $chain]
            lassign [apply_edit $clock $candidate] undo inserted
            # Each kept cell's input gets the wire that reached it before, and the tree's first cell the wires from
            # the last cell kept onwards, through the places of the cells taken out
            set kept [llength $cells]
            set lumps {}
            set kept_insts [lrange [port_delay_cells $clock] [llength $inserted] end]
            if {[llength $kept_insts] != $kept} {
                error "root trim: $clock has [llength $kept_insts] delay cells after an edit that keeps $kept"
            }
            foreach inst $kept_insts wire [lrange $wires 0 [expr {$kept - 1}]] {
                lappend lumps "[$inst getName]/A" $wire
            }
            foreach wire [lrange $wires $kept end] {
                lappend lumps $root_load $wire
            }
            set trial [lumped_means $clock $lumps]
            undo_edit $clock [list $undo $inserted]
            if {![llength $base]} {
                set base $trial
                continue
            }
            set width [tcl::mathfunc::max {*}[lmap {corner miss} $clock_misses {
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
    return $best
}

# Trim the trees
# The round weighs the edits on the parasitics in force, makes the best at each port and routes them; the next round
# starts again from what the edits gave. The rounds end once every tree is within ROUTE_TRIM_BAND of its targets at both
# corners, once no edit brings a tree nearer, or after ROUTE_TRIM_ROUNDS: a round that makes no edit writes a file
# beside its database to say so. The first round also buffers what the route repair left over a limit. The finish
# stage times the result on its own extraction.
set label "root trim round $round"
set problems 0
report_insertion "$label before" $targets
set misses [insertion_misses $targets]
set edits {}
foreach {clock clock_targets} $targets {
    if {[worst_miss [dict get $misses $clock]] <= $::env(ROUTE_TRIM_BAND) * 1e-9} {
        puts "$label: $clock is within $::env(ROUTE_TRIM_BAND) ns of its targets at both corners"
        continue
    }
    set edit [choose_edit $clock [dict get $misses $clock]]
    if {[llength $edit]} {
        dict set edits $clock $edit
    }
}
if {![dict size $edits] && ![llength $violators]} {
    puts "$label: no edit brings a tree nearer its targets, and no net is over a limit"
    set done [open $::env(STAGE_DB).done w]
    puts $done "$label made no edit"
    close $done
} else {
    set drc_report $::env(REPORTS_DIR)/5_8_trim_round${round}_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    route_edits $label $route_args {
        dict for {clock edit} $edits {
            apply_edit $clock $edit
        }
        buffer_violating_nets $violators
    }
    set antennas [repair_antenna_rounds $route_args 5_8_trim_round$round]
    set problems [route_problems $label $drc_report $antennas]
}
write_stage $::env(STAGE_DB)
# The next round and the finish stage time the extraction in a session of their own. Timed here, the trees read 7 to
# 10 ps early in trial runs on r15's database: the lumped loads of the weighing stay on the nets in this session.
if {[dict size $edits] || [llength $violators]} {
    extract_corners $::env(REPORTS_DIR)/5_8_trim_round$round
}
if {$problems} {
    error "root trim: the routing is not clean"
}
