# Mulgara model port timing

set here [file dirname [info script]]
source $here/port_groups.tcl
set mode $::env(CORRELATION_MODE)
set out $::env(CORRELATION_OUT)

# Read the wrapper with the block's timing model
foreach library $::env(CORRELATION_LIBS) {
    read_liberty $library
}
read_liberty $::env(CORRELATION_MODEL)
read_verilog $here/mulgara_wrapper.v
link_design mulgara_wrapper

# Read the budgets of the mode
# The shift mode runs both clocks at 40 ns. The reference arrivals come from the flat session of the same corner and
# timing. Without derates the wrapper's own are set aside too.
set timing $::env(CORRELATION_TIMING)
if {$mode eq "shift"} {
    set clk_period 40.0
    set aclk_period 40.0
}
source $out/reference_$timing.tcl
source $here/mulgara_wrapper.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
if {$timing eq "nominal"} {
    unset_timing_derate
} elseif {$timing ne "derated"} {
    error "correlation: unknown timing $timing"
}

# Time the port groups
puts "correlation: model timing, $timing"
report_port_groups $mode $out/model_$timing.tsv $out/model_${timing}_paths.rpt
