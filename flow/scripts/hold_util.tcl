# Mulgara held routing

# List a net's routed shapes, vias by name and origin
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [$via getName] [$point getX] [$point getY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Name the layers that a net's wires use, vias by their cut layer
proc wire_layers {net} {
    set layers {}
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            set via [[ord::get_db_tech] findVia [lindex $shape 1]]
            if {$via eq "NULL"} {
                set via [[ord::get_db_block] findVia [lindex $shape 1]]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict set layers [$layer getName] 1
                }
            }
        } else {
            dict set layers [lindex $shape 0] 1
        }
    }
    return [dict keys $layers]
}

# Hold a net in place while others are routed
# The router takes a special net's shapes as fixed, so each wire shape is copied to a special wire of the net. The
# wire itself is detached, because the router rewrites the regular wiring of every net it reads, and the guides go,
# because the router checks them against its layer range.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set count 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr count
        }
    }
    $net clearGuides
    $net setSpecial
    $wire detach
    set ::held_wires([$net getName]) $wire
    return $count
}

# Give every held net its own wire back
proc release_held_nets {} {
    set count 0
    foreach name [array names ::held_wires] {
        set net [[ord::get_db_block] findNet $name]
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $::held_wires($name) attach $net
        incr count
    }
    array unset ::held_wires
    return $count
}
