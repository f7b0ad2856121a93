# Mulgara spare cells

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns rows
set tie_limit $::env(SPARE_TIE_FANOUT)

# Collect the keep-out boxes
# Each macro is widened by its halo, so that no cluster lands in a channel between two macros either.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend keep_out [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
        [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Look up a cell
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name in the libraries"
    }
    return $master
}

proc spare_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Test two boxes for overlap
proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Measure one cluster
# The cells stand in two rows, the gates over the flop and its ties.
set gate_kinds {}
set flop_master ""
set gate_width 0
foreach {kind master_name} $::env(SPARE_CELLS) {
    set master [spare_master $master_name]
    if {$kind eq "flop"} {
        set flop_master $master
    } else {
        lappend gate_kinds $kind $master
        incr gate_width [$master getWidth]
    }
}
if {$flop_master eq ""} {
    error "spares: SPARE_CELLS names no flop"
}
set tie_low_master [spare_master [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_high_master [spare_master [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_low_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_high_port [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set flop_width [expr {[$flop_master getWidth] + [$tie_low_master getWidth] + [$tie_high_master getWidth]}]
set row_height [[$flop_master getSite] getHeight]
set cluster_width [expr {max($gate_width, $flop_width)}]
set cluster_height [expr {2 * $row_height}]

# Find the scan flops and the clock
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} continue
    lappend scan_flops [list $inst {*}[spare_center $inst]]
}
if {![llength $scan_flops]} {
    error "spares: no scan flop has its enable connected"
}
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
if {$clock_net eq "NULL"} {
    error "spares: the port $::env(SPARE_CLOCK_PORT) has no net"
}

# Find the enable net of the nearest scan flop
proc nearest_scan_enable {x y} {
    set best "NULL"
    set best_distance 0
    foreach item $::scan_flops {
        lassign $item inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm SCE] getNet]
}

# Create a cell at a point
proc add_spare {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie a list of pins, one tie cell for every group of up to the limit
proc tie_pins {pins master port name x y} {
    set block [ord::get_db_block]
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_limit} {
        set tie_name [expr {$first ? "${name}_[expr {$first / $::tie_limit}]" : $name}]
        set tie [add_spare $master $tie_name $x $y]
        set net [odb::dbNet_create $block "${tie_name}_net"]
        [$tie findITerm $port] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::tie_limit - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        incr x [[$tie getMaster] getWidth]
    }
    return $ties
}

# Lay the grid over the core
# Each cluster is centred in its grid cell and dropped where it would touch a macro, a halo or a blockage. The
# legalization that follows moves the cells onto free sites nearby.
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set clusters 0
set skipped 0
set held {}
set area 0
set kinds {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x - $cluster_width / 2.0)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y - $cluster_height / 2.0)}]
        set footprint [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        set blocked 0
        foreach box $keep_out {
            if {[overlaps $footprint $box]} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            incr skipped
            continue
        }
        set name "spare_$clusters"

        # Place the gates
        set low_pins {}
        set high_pins {}
        set gate_x $x
        foreach {kind master} $gate_kinds {
            set inst [add_spare $master "${name}_$kind" $gate_x [expr {$y + $row_height}]]
            incr gate_x [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
            lappend held $inst
            dict incr kinds $kind
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }

        # Place the flop
        # The flop stays free of dont_touch, which would stop the tree builder from hanging it on a leaf.
        set flop [add_spare $flop_master "${name}_flop" $x $y]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect [nearest_scan_enable {*}[spare_center $flop]]
        set low_pins [linsert $low_pins 0 [$flop findITerm D]]
        lappend high_pins [$flop findITerm RESET_B]
        dict incr kinds flop
        set area [expr {$area + [$flop_master getWidth] * [$flop_master getHeight]}]

        # Tie the inputs
        # The gates' inputs go on the low tie until it is full and then on the high one, since their level is of no
        # account to a spare.
        set spill [lrange $low_pins $tie_limit end]
        set low_pins [lrange $low_pins 0 [expr {$tie_limit - 1}]]
        set high_pins [concat $high_pins $spill]
        set tie_x [expr {$x + [$flop_master getWidth]}]
        set ties [tie_pins $low_pins $tie_low_master $tie_low_port "${name}_tielo" $tie_x $y]
        set tie_x [expr {$tie_x + [llength $ties] * [$tie_low_master getWidth]}]
        lappend ties {*}[tie_pins $high_pins $tie_high_master $tie_high_port "${name}_tiehi" $tie_x $y]
        foreach tie $ties {
            lappend held $tie
            dict incr kinds tie
            set master [$tie getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
        incr clusters
    }
}

# Connect the supplies and hold the gates and ties
# dont_touch goes on last, since the database refuses any connection to a held cell and global_connect skips one.
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# Report the reserve
set units [$block getDbUnitsPerMicron]
puts [format "spares: %d clusters on a %d by %d grid of %.0f x %.0f um, %d grid cells dropped by macros and blockages" \
    $clusters $columns $rows [expr {$pitch_x / $units}] [expr {$pitch_y / $units}] $skipped]
puts "spares: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
puts [format "spares: %.0f um2 of cells" [expr {$area / double($units * $units)}]]
