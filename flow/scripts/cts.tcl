# Mulgara clock trees

source [file join [file dirname [info script]] backend_util.tcl]
read_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own and clock them well ahead of their registers, so they
# join the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set root [trace_to_port $iterm]
        if {$root in $clock_ports} {
            lappend macro_clocks [list $iterm $root]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock nets"

# Build the trees
# A leaf drives at most 8 clock pins within 60 um, which the smaller leaf cell does at a lower internal power than the
# tree's trunk cell. The tree builder's dummy loads drive nothing, so they are left out.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -sink_clustering_buffer $::env(CTS_LEAF_CELL) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# Split the clock nets over the fanout limit
# The tree builder can leave a branch buffer with more loads than the kit allows. Such a buffer gets clones, each
# taking a group of neighbouring loads, and the net that feeds the clones is checked again in the next pass.
proc clock_nets {ports} {
    set block [ord::get_db_block]
    set queue [lmap port $ports {[$block findBTerm $port] getNet}]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {![$master isSequential] && ![$master isBlock] && [llength [signal_inputs $inst]] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

set limit $::env(CTS_CLUSTER_SIZE)
set clones 0
for {set pass 0} {$pass < 10} {incr pass} {
    set split 0
    foreach net [clock_nets $clock_ports] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set driver [net_driver $net]
        if {[llength $loads] <= $limit || $driver eq "NULL" || [is_bterm $driver]} continue
        set source [[lindex [signal_inputs [$driver getInst]] 0] getNet]
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [inst_center [$iterm getInst]] 0]}]]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set slice [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set members [lmap item $slice {lindex $item 0}]
            set x [mean_of [lmap iterm $members {lindex [inst_center [$iterm getInst]] 0}]]
            set y [mean_of [lmap iterm $members {lindex [inst_center [$iterm getInst]] 1}]]
            set clone [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_split_$clones"]
            $clone setLocation [expr {round($x)}] [expr {round($y)}]
            $clone setPlacementStatus PLACED
            set output [odb::dbNet_create $block "clock_split_${clones}_net"]
            $output setSigType [$net getSigType]
            [lindex [signal_inputs $clone] 0] connect $source
            foreach iterm [$clone getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $output
                }
            }
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $output
            }
            incr clones
        }
        incr split
    }
    if {!$split} break
}
puts "cts: $clones clock buffers cloned to hold every clock net within $limit loads"

# Hang each SRAM on the nearest leaf of its register tree
# A leaf here is a net that drives register clock pins from a tree buffer, behind no clock gate, with room below the
# fanout limit, and whose registers the slow corner clocks within 40 ps of their tree's mean. A net that feeds a clock
# gate is no leaf, because the gate's own tree still lies below it: an SRAM hung there was clocked 840 ps early.
estimate_parasitics -placement
set register_arrival {}
set tree_mean {}
dict for {key items} [register_clock_arrivals] {
    lassign $key clock corner
    if {$corner ne "slow"} continue
    dict set tree_mean $clock [mean_of [lmap item $items {lindex $item 1}]]
    foreach item $items {
        dict set register_arrival {*}$item
    }
}
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_bterm $driver]} continue
    set sinks 0
    set gates 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential]} continue
        if {[is_clock_gate $master]} {
            incr gates
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
            incr sinks
        }
    }
    if {!$sinks || $gates} continue
    set root [trace_to_port [lindex [$net getITerms] 0] 0]
    if {$root ni $clock_ports} continue
    set arrivals {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $register_arrival $pin]} {
            lappend arrivals [dict get $register_arrival $pin]
        }
    }
    if {![llength $arrivals] || abs([mean_of $arrivals] - [dict get $tree_mean $root]) > 40e-12} continue
    dict lappend leaves $root [list $net [llength [$net getITerms]] [inst_center [$driver getInst]]]
}
foreach item $macro_clocks {
    lassign $item iterm root
    set box [$iterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best "NULL"
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net pins location
        if {$pins > $::env(CTS_CLUSTER_SIZE)} continue
        set distance [expr {abs([lindex $location 0] - [lindex $pin 0]) + abs([lindex $location 1] - [lindex $pin 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "cts: no leaf of the $root tree has room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [micron $best_distance]]
}
estimate_parasitics -placement

# Balance each gated branch against its tree
# The tree builder pads the way to a clock gate with delay buffers in coarse steps, which left the registers behind
# some gates over 100 ps off their tree's mean. A late gate loses the buffer that feeds it alone, and an early gate
# gets one more, for as long as that brings its registers nearer the mean over both corners.
proc gate_offsets {} {
    set block [ord::get_db_block]
    set offsets {}
    dict for {key items} [register_clock_arrivals] {
        lassign $key clock corner
        set mean [mean_of [lmap item $items {lindex $item 1}]]
        set by_gate {}
        foreach item $items {
            lassign $item name arrival
            set inst [$block findInst [file dirname $name]]
            set gate [clock_gate_above [$inst findITerm [file tail $name]]]
            if {$gate ne "NULL"} {
                dict lappend by_gate [$gate getName] $arrival
            }
        }
        dict for {gate values} $by_gate {
            dict set offsets $gate $corner [expr {[mean_of $values] - $mean}]
        }
    }
    return $offsets
}

proc offset_cost {offsets gate} {
    set cost 0.0
    dict for {corner offset} [dict get $offsets $gate] {
        set cost [expr {$cost + abs($offset)}]
    }
    return $cost
}

proc delay_clock_pin {iterm master_name name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [find_master $master_name] $name]
    lassign [inst_center [$iterm getInst]] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType [$net getSigType]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

proc feeding_buffer {iterm} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_bterm $driver] || [llength [$net getITerms]] != 2} {
        return "NULL"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [llength [signal_inputs $inst]] != 1 || [$inst findITerm A] eq "NULL"} {
        return "NULL"
    }
    return $inst
}

set offsets [gate_offsets]
set added 0
foreach gate [lsort [dict keys $offsets]] {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    for {set step 0} {$step < 3} {incr step} {
        set before [dict get $offsets $gate]
        set late [expr {[tcl::mathop::+ {*}[dict values $before]] > 0}]
        if {$late} {
            set buffer [feeding_buffer $clock_pin]
            if {$buffer eq "NULL"} break
            set master_name [[$buffer getMaster] getName]
            unbuffer_net $buffer
        } else {
            set buffer [delay_clock_pin $clock_pin $::env(CTS_BALANCE_CELL) "clock_gate_delay_$added"]
            incr added
        }
        estimate_parasitics -placement
        set trial [gate_offsets]
        if {[offset_cost $trial $gate] >= [offset_cost $offsets $gate]} {
            if {$late} {
                delay_clock_pin $clock_pin $master_name "clock_gate_delay_$added"
                incr added
            } else {
                unbuffer_net $buffer
            }
            estimate_parasitics -placement
            break
        }
        set offsets $trial
        puts [format "cts: %s one buffer %s, registers now %s ps off the mean" $gate \
            [expr {$late ? "fewer" : "more"}] \
            [join [lmap {corner offset} [dict get $offsets $gate] {format "%s %+.0f" $corner [expr {$offset * 1e12}]}] ", "]]
    }
}

# Balance the trees against each other
# clk and aclk come from one source and are timed as synchronous, so the earlier tree gets a chain of buffers at its
# root. The buffers stand by turns at the root and a fixed distance away, so that wire makes up part of each step as it
# does in the trees, and the steps scale from corner to corner as the trees do. The gap is taken against the one
# between the clocks' insertion targets, since the chip expects aclk about 0.1 ns ahead of clk as in release 1.0. The
# chain grows until the early tree turns late at every corner, and is then cut back to the length with the smallest gap
# at the worse corner.
set insertion_targets {}
foreach {clock targets} $::env(CTS_INSERTION_TARGETS) {
    foreach corner $::env(CORNERS) target $targets {
        dict set insertion_targets $clock $corner [expr {$target * 1e-9}]
    }
}

proc tree_gaps {} {
    set arrivals [register_clock_arrivals]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set gaps {}
    foreach corner $::env(CORNERS) {
        set means [lmap clock $clocks {mean_of [arrival_values $arrivals $clock $corner]}]
        set offsets [lmap clock $clocks {dict get $::insertion_targets $clock $corner}]
        dict set gaps $corner [expr {[lindex $means 0] - [lindex $means 1] - [lindex $offsets 0] + [lindex $offsets 1]}]
        puts [format "cts: %s corner, mean arrivals %s" $corner \
            [join [lmap clock $clocks mean $means {format "%s %.3f ns" $clock [expr {$mean * 1e9}]}] ", "]]
    }
    return $gaps
}

proc widest_gap {gaps} {
    return [tcl::mathfunc::max {*}[lmap {corner gap} $gaps {expr {abs($gap)}}]]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set gaps [tree_gaps]
set sign [expr {[mean_of [dict values $gaps]] > 0 ? 1 : -1}]
set early [lindex $clocks [expr {$sign > 0 ? 1 : 0}]]
set root_net [[$block findBTerm $early] getNet]
lassign [inst_center [[lindex [$root_net getITerms] 0] getInst]] root_x root_y
set away_x [expr {$root_x + [to_dbu $::env(CTS_BALANCE_SPACING)] < [$core xMax] ?
    $root_x + [to_dbu $::env(CTS_BALANCE_SPACING)] : $root_x - [to_dbu $::env(CTS_BALANCE_SPACING)]}]
set widths [list [widest_gap $gaps]]
set chain {}
for {set step 0} {$step < 40} {incr step} {
    set location [list [expr {$step % 2 ? $away_x : $root_x}] $root_y]
    lappend chain [buffer_net $root_net $::env(CTS_BALANCE_CELL) "clock_balance_${early}_$step" $location]
    estimate_parasitics -placement
    set gaps [tree_gaps]
    lappend widths [widest_gap $gaps]
    if {0 ni [lmap {corner gap} $gaps {expr {$gap * $sign < 0}}]} break
}
set best [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
foreach buffer [lreverse [lrange $chain $best end]] {
    unbuffer_net $buffer
}
estimate_parasitics -placement
set best_width [lindex $widths $best]

# Slide the last far buffer toward the root
# A far buffer adds its wire's delay out and back, about 280 ps at the slow corner, which is far coarser than the
# chip's allowance. Moving it nearer the root takes off as much of that as the gap needs.
set far {}
for {set index 1} {$index < $best} {incr index 2} {
    lappend far [lindex $chain $index]
}
if {[llength $far]} {
    set buffer [lindex $far end]
    set best_x $away_x
    foreach fraction {0.0 0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
        set x [expr {round($root_x + $fraction * ($away_x - $root_x))}]
        $buffer setLocation $x $root_y
        estimate_parasitics -placement
        set width [widest_gap [tree_gaps]]
        if {$width < $best_width} {
            set best_width $width
            set best_x $x
        }
    }
    $buffer setLocation $best_x $root_y
    estimate_parasitics -placement
    puts [format "cts: %s placed %.0f um from the root" [$buffer getName] [micron [expr {abs($best_x - $root_x)}]]]
}
puts [format "cts: %d balance buffers on %s, trees %.0f ps off their targets' spacing at the worse corner" $best $early \
    [expr {$best_width * 1e12}]]

# Bring each tree's mean insertion delay back to release 1.0's
# The chip balances its own tree to the means in the integration notes, so each clock gets a chain of delay cells at
# its port. The chain grows until the mean passes its target at every corner, and is then cut back to the length with
# the smallest miss at the worse corner. The targets are release 1.0's means at this stage, which extraction took to
# the figures of the notes.
proc tree_misses {clock targets} {
    set arrivals [register_clock_arrivals]
    set misses {}
    foreach corner $::env(CORNERS) target $targets {
        set mean [mean_of [arrival_values $arrivals $clock $corner]]
        dict set misses $corner [expr {$mean - $target * 1e-9}]
    }
    puts "cts: $clock [join [lmap {corner miss} $misses {format {%s %+.0f ps} $corner [expr {$miss * 1e12}]}] {, }]\
        from the target"
    return $misses
}

foreach {clock targets} $::env(CTS_INSERTION_TARGETS) {
    set root_net [[$block findBTerm $clock] getNet]
    set location [bterm_center [$block findBTerm $clock]]
    set misses [tree_misses $clock $targets]
    set widths [list [tcl::mathfunc::max {*}[lmap {corner miss} $misses {expr {abs($miss)}}]]]
    set chain {}
    for {set step 0} {$step < 60 && [tcl::mathfunc::min {*}[dict values $misses]] < 0} {incr step} {
        lappend chain [buffer_net $root_net $::env(CTS_DELAY_CELL) "clock_delay_${clock}_$step" $location]
        estimate_parasitics -placement
        set misses [tree_misses $clock $targets]
        lappend widths [tcl::mathfunc::max {*}[lmap {corner miss} $misses {expr {abs($miss)}}]]
    }
    set best [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    foreach buffer [lreverse [lrange $chain $best end]] {
        unbuffer_net $buffer
    }
    estimate_parasitics -placement
    puts [format "cts: %d delay cells at %s, mean %.0f ps from its target at the worse corner" $best $clock \
        [expr {[lindex $widths $best] * 1e12}]]
}
detailed_placement

# Time against the built trees
# The port budgets count from the registers' mean arrival once the tree is in, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing 5_4_cts_before_repair

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize
detailed_placement
if {[catch {check_placement -verbose} message]} {
    error "cts: $message"
}
estimate_parasitics -placement
check_constraints

report_clock_skew
report_corner_timing 5_4_cts
report_cts

write_stage $::env(STAGE_DB)
