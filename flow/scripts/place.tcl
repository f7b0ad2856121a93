# Mulgara detailed placement

source [file join [file dirname [info script]] load.tcl]
read_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give every tied pin a tie cell of its own
# Synthesis ties the reset pins of all the flops that have no reset to one cell, which then drives a thousand pins.
# The new ties go beside their loads, so this waits for global placement.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set tie_cell [lindex $tie 0]
    set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout -separation 0 $tie_library/$tie_cell/[lindex $tie 1]
}

estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Build balanced trees on the widest nets
# repair_design splits a net region by region and leaves part-filled buffers, with chains of ten buf_1 on scan_en and
# the core reset. Here the loads of each net above TREE_MIN_LOADS are halved along the wider side into groups of exactly
# TREE_FANOUT, each group gets a buffer at its centre, and the buffers are grouped again up to the driver.
proc split_loads {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {$size * ((([llength $points] + $size - 1) / $size) / 2)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 0} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength [$net getITerms]] - [llength $drivers] <= $::env(TREE_MIN_LOADS)} continue
    if {[llength $drivers] != 1 || [sta::is_clock [get_pins [[lindex $drivers 0] getName]]]} continue
    lappend tree_nets $net
}

set tree_buffers 0
foreach net $tree_nets {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set loads [llength $points]
    set level 0
    while {[llength $points] > $::env(TREE_FANOUT)} {
        set master [[ord::get_db] findMaster [lindex $::env(TREE_BUFFERS) [expr {min($level, [llength $::env(TREE_BUFFERS)] - 1)}]]]
        set next {}
        foreach group [split_loads $points $::env(TREE_FANOUT)] {
            incr tree_buffers
            set buffer [odb::dbInst_create $block $master "tree_buffer_$tree_buffers"]
            set output [odb::dbNet_create $block "tree_net_$tree_buffers"]
            set x 0
            set y 0
            foreach point $group {
                set iterm [lindex $point 0]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $output
                incr x [lindex $point 1]
                incr y [lindex $point 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm X] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set points $next
        incr level
    }
    foreach point $points {
        [lindex $point 0] connect $net
    }
    puts "tree: [$net getName], $loads loads, $level levels"
}
puts "tree: $tree_buffers buffers on [llength $tree_nets] nets"

estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup on the placed wires
# Timing is judged here, so the placed database carries the repair that a clock tree would otherwise start from.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

# Add the spare cells
source [file join [file dirname [info script]] spares.tcl]

# Legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring

# Share the tie cells
# This version of repair_tie_fanout ignores -max_fanout, so the ties are merged here. Sweeping west to east, each tie
# takes the nearest single-pin ties within TIE_MAX_DISTANCE of it, up to TIE_MAX_FANOUT pins, and those ties go. This
# waits for the last legalization, which moved the new ties by up to 27 um and their loads by a few, so that the
# distance holds in the placed database.
set tie_distance [ord::microns_to_dbu $::env(TIE_MAX_DISTANCE)]
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie tie_cell tie_port

    # Find the ties that drive one pin, binned by the distance
    set tie_loads {}
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} continue
        set output [$inst findITerm $tie_port]
        set net [$output getNet]
        if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2} continue
        set load [lsearch -inline -not [$net getITerms] $output]
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set tie_loads $inst [list $load $x $y]
        dict lappend bins [list [expr {$x / $tie_distance}] [expr {$y / $tie_distance}]] $inst
    }

    # Move the nearest free pins onto each kept tie
    set order [lsort -integer -index 1 [dict values [dict map {inst load} $tie_loads {list $inst [lindex $load 1]}]]]
    set taken {}
    set kept 0
    foreach entry $order {
        set keeper [lindex $entry 0]
        if {[dict exists $taken $keeper]} continue
        dict set taken $keeper 1
        incr kept
        set box [$keeper getBBox]
        set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set bin_x [expr {$tie_x / $tie_distance}]
        set bin_y [expr {$tie_y / $tie_distance}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set bin [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
                if {![dict exists $bins $bin]} continue
                foreach other [dict get $bins $bin] {
                    if {[dict exists $taken $other]} continue
                    lassign [dict get $tie_loads $other] - x y
                    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
                    if {$distance <= $tie_distance} {
                        lappend near [list $other $distance]
                    }
                }
            }
        }
        set net [[$keeper findITerm $tie_port] getNet]
        foreach pick [lrange [lsort -integer -index 1 $near] 0 [expr {$::env(TIE_MAX_FANOUT) - 2}]] {
            set other [lindex $pick 0]
            dict set taken $other 1
            set load [lindex [dict get $tie_loads $other] 0]
            set other_net [$load getNet]
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $other
            odb::dbNet_destroy $other_net
        }
    }
    puts "tie cells: $kept $tie_cell for [dict size $tie_loads] pins"
}

global_connect
if {[catch {check_placement -verbose} message]} {
    error "placement: $message"
}

# Report the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5
report_worst_slack -max
report_tns
report_design_area

write_stage $::env(STAGE_DB)
write_def $::env(LAYOUT_DEF)
