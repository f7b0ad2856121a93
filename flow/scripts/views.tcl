# Mulgara hand-off views

source [file join [file dirname [info script]] backend_util.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views
set ::clock_tree_built 1
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Copy the GDS
file copy -force $::env(FINAL_GDS) $views/mulgara.gds

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/mulgara.lef
write_verilog -remove_cells $::env(FILL_CELLS) $views/mulgara.v

# Write the pin order
# Pins on the west and east edges count from south to north, those on the north and south edges from west to east.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
                set key $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set key $y
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set key $x
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set key $x
            } else {
                error "views: pin [$bterm getName] is on no edge of the die"
            }
            lappend pins [list $edge $key [$bterm getName] [[$box getTechLayer] getName] [micron $x] [micron $y]]
        }
    }
}
set record [open $views/mulgara.pins w]
puts $record "# Pin order of mulgara, written by flow/scripts/views.tcl"
puts $record [format "%-18s %-6s %5s %-8s %10s %10s" pin edge order layer x_um y_um]
foreach edge {north east south west} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge key name layer x y
        puts $record [format "%-18s %-6s %5d %-8s %10.3f %10.3f" $name $edge $order $layer $x $y]
        incr order
    }
}
close $record
puts "views: wrote [llength $pins] pins to $views/mulgara.pins"
