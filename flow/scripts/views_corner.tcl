# Mulgara timing view of one corner

source [file join [file dirname [info script]] backend_util.tcl]
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views
set ::clock_tree_built 1
read_db $::env(FINAL_DB)

# Extract the corner
extract_corners $views/mulgara

# Read the functional mode without driving cells
# The chip's own drivers replace the inputs' driving cells, and a model written with them counts the clock port's
# driver into every arc. The calls are kept for the clock ports' transition below.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
    lappend ::driving_cells [lrange $args 0 end-1]
}
set ::driving_cells {}
set ::env(FLOW_SDC) constraints/mulgara_func.sdc
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
if {[llength $::driving_cells] != 1} {
    error "views: the constraints set [llength $::driving_cells] driving cells, one was expected"
}

# Give the clock ports the driving cell's transition
# The arcs take no transition at the clock pins, so an ideal edge while writing leaves the model's clock tree short by
# the first buffer's slower switching. Each clock port gets the transition that the constraints' driving cell gives
# it, without the cell's delay. No command removes a driving cell, which outranks an input transition, so the cell is
# cleared through the call beneath set_driving_cell.
set clock_ports [get_ports {clk aclk}]
set_driving_cell {*}[lindex $::driving_cells 0] $clock_ports
foreach port $clock_ports {
    set transitions {}
    foreach min_max {min max} {
        foreach edge {rise fall} {
            set transition [get_property $port slew_${min_max}_$edge]
            if {$transition <= 0.0} {
                error "views: [get_full_name $port] has no $min_max $edge transition from its driving cell"
            }
            lappend transitions $min_max $edge $transition
        }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    foreach {min_max edge transition} $transitions {
        set_input_transition -$min_max -$edge $transition $port
    }
    puts "views: [get_full_name $port] transition $transitions ns"
}

# Read the corner's parasitics again
# Timing with the constraints reduces each net with the output loads on it, and the writer sets the loads aside but
# not the reduced nets, so each clock-to-output table would count the budget's load under the chip's. Reading the
# parasitics again, as sign-off does after its constraints, drops the reduced nets.
read_spef -corner $corner $views/mulgara_$corner.spef

# Write the timing model
set library $views/mulgara_$corner.lib
write_timing_model -scene $corner -library_name mulgara_$corner -cell_name mulgara $library

# Declare the supplies as power pins
# The model writes each supply as a plain input pin, which a chip flow takes for a signal to be driven, so each is
# rewritten as a pg_pin of its type, with a voltage map at the corner's nominal voltage.
set stream [open $library]
set text [read $stream]
close $stream
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "views: $library has no nominal voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pattern [format {\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} $name]
    set pg_pin "\n    pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }\n"
    if {[regsub $pattern $text $pg_pin text] != 1} {
        error "views: supply $name is not one plain pin in $library"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {\n  nom_voltage[^\n]*\n} $text "&$voltage_maps" text
set stream [open $library w]
puts -nonewline $stream $text
close $stream
puts "views: wrote $library and $views/mulgara_$corner.spef"
