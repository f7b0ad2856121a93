# Mulgara flat port timing

source [file join [file dirname [info script]] port_groups.tcl]
set mode $::env(CORRELATION_MODE)
set out $::env(CORRELATION_OUT)
file mkdir $out

# Read the layout and the corner's parasitics
foreach library $::env(CORRELATION_LIBS) {
    read_liberty $library
}
read_db $::env(CORRELATION_DB)
read_spef $::env(CORRELATION_SPEF)

# Read the committed constraints of the mode
# The analysis and the recovery checks are set as sign-off sets them.
set ::clock_tree_built 1
source constraints/mulgara_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Find the budgets' reference registers
# The budgets count from the register nearest the mean clock arrival. The timer takes that pin's late arrival under a
# -max delay and its early arrival under a -min delay, inputs and outputs alike, so the wrapper gets both.
foreach clock {clk aclk} {
    set reference_pins($clock) [lindex [at_mean_arrival $clock] end]
}

proc write_references {path} {
    set stream [open $path w]
    foreach clock {clk aclk} {
        set pin $::reference_pins($clock)
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $stream [list set reference($clock,late) $late]
        puts $stream [list set reference($clock,early) $early]
        puts $stream [list set reference($clock,pin) [get_full_name $pin]]
        puts "correlation: $clock budgets count from [get_full_name $pin], late $late ns, early $early ns"
    }
    close $stream
}

# Time the port groups as signed off
puts "correlation: flat timing with derates"
write_references $out/reference_derated.tcl
report_port_groups $mode $out/flat_derated.tsv $out/flat_derated_paths.rpt

# Time the port groups without derates
# The models are written without derates, and a chip derates a macro's arcs itself, so the models are judged against
# this timing. The reference registers stay those of the constraints.
puts "correlation: flat timing without derates"
unset_timing_derate
write_references $out/reference_nominal.tcl
report_port_groups $mode $out/flat_nominal.tsv $out/flat_nominal_paths.rpt
