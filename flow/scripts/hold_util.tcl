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

# Read the patches of every routed net from a DEF of the same database
# The path iterator leaves out the rectangles that the router adds to a path, so they are taken from the DEF, where
# each follows a point on its layer, with TAPER between the two where the net's rule is dropped at a pin. Each is
# kept by net name, which the DEF writes as the database holds it, with its offsets added to the point.
proc read_def_patches {def_file} {
    array unset ::held_patches
    set tech [ord::get_db_tech]
    set channel [open $def_file]
    set in_nets 0
    set net ""
    set count 0
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        regexp {^\s*- (\S+)} $line -> net
        if {![regexp {RECT} $line]} continue
        if {![regexp {^\s*NEW (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
                $line -> layer x y dx0 dy0 dx1 dy1]} {
            error "held routing: unread patch in $def_file for $net: $line"
        }
        if {[[ord::get_db_block] findNet $net] eq "NULL"} {
            error "held routing: the patch of $net in $def_file names no net of the database"
        }
        if {[$tech findLayer $layer] eq "NULL"} {
            error "held routing: the patch of $net in $def_file names no layer: $line"
        }
        lappend ::held_patches($net) [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
            [expr {$y + $dy1}]]
        incr count
    }
    close $channel
    if {!$in_nets} {
        error "held routing: $def_file has no NETS section"
    }
    return $count
}

# Hold a net in place while others are routed
# The router takes a special net's shapes as fixed, so each wire shape and each patch that read_def_patches found is
# copied to a special wire of the net. The rectangles are given the core wire shape type, since the router extends a
# special rectangle of no shape type by half its width at each end: a held end then stood 0.1 um past its corner and
# drew a spacing marker against a new wire. The wire itself is detached, because the router rewrites the regular
# wiring of every net it reads, and the guides go, because the router checks them against its layer range.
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
                    [$shape yMax] COREWIRE
            }
            incr count
        }
    }
    if {[info exists ::held_patches([$net getName])]} {
        foreach patch $::held_patches([$net getName]) {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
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
