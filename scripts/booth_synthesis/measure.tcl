# Booth multiplier cells and timing

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "booth measure: $name is not set"
    }
    return $::env($name)
}

set variant [setting BOOTH_VARIANT]
set out [setting BOOTH_VARIANT_OUT]
set top [setting BOOTH_TOP]
set period [setting BOOTH_PERIOD_NS]
set input_transition [setting BOOTH_INPUT_TRANSITION_NS]
set output_load [setting BOOTH_OUTPUT_LOAD_PF]
puts "booth measure: $variant netlist at the slow corner"

# Read the netlist
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
read_liberty [setting BOOTH_TIMING_LIB]
read_verilog $out/netlist.v
link_design $top

# Constrain every input and output to the module's clock
# No wire load model is set, so the delays are those of the cells and their pin loads alone.
create_clock -name clk -period $period [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_input_transition $input_transition [all_inputs]
set_load $output_load [all_outputs]

# Count the cells by module instance
proc count_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set path [split [string map {\\ ""} [$inst getName]] /]
        set module [expr {[llength $path] > 1 ? [lindex $path 0] : "(own)"}]
        set cell [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        foreach key {module total} {
            set name [expr {$key eq "total" ? "total" : $module}]
            foreach {field add} [list cells 1 area $area buffers [string match sg13g2_buf_* $cell] \
                    flops [string match *df* $cell]] {
                if {![dict exists $counts $name $field]} {
                    dict set counts $name $field 0
                }
                dict set counts $name $field [expr {[dict get $counts $name $field] + $add}]
            }
        }
    }
    return $counts
}

# Find the worst path of one group
proc worst_path {label from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        error "booth measure: no timed path $label"
    }
    set end [lindex $ends 0]
    if {[$end is_unconstrained]} {
        error "booth measure: the path $label is unconstrained"
    }
    set path [dict create \
        arrival [expr {[$end data_arrival_time] * 1e9}] \
        margin [expr {[$end margin] * 1e9}] \
        slack [expr {[$end slack] * 1e9}] \
        start [get_full_name [[[$end path] start_path] pin]] \
        end [get_full_name [$end pin]]]

    # Count the timed endpoints
    # A later search frees the path ends of an earlier one, so the worst path is read out first.
    set timed [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    dict set path endpoints [llength $timed]
    return $path
}

set report [open $out/measure.rpt w]
set summary [open $out/summary.rpt w]
puts $report "$variant netlist, slow corner, clock period $period ns, input transition $input_transition ns,\
    output load $output_load pF, no wire load"

foreach stage {synthesized unbuffered} {
    # Strip the synthesis buffers as the floorplan does
    if {$stage eq "unbuffered"} {
        remove_buffers
    }
    puts "booth measure: $variant $stage"
    set counts [count_cells]

    puts $report "\n== $stage: cells by module instance"
    puts $report [format "%-36s %7s %8s %6s %10s" module cells buffers flops "area um2"]
    foreach module [concat [lsort -dictionary [dict keys [dict remove $counts total]]] total] {
        set row [dict get $counts $module]
        puts $report [format "%-36s %7d %8d %6d %10.1f" $module [dict get $row cells] [dict get $row buffers] \
            [dict get $row flops] [dict get $row area]]
    }

    # Time both halves of the pipeline
    set register_data [all_registers -data_pins]
    set register_clocks [all_registers -clock_pins]
    set groups [list \
        inputs_to_registers $data_inputs $register_data \
        registers_to_outputs $register_clocks [all_outputs]]
    foreach {group from to} $groups {
        set path [worst_path $group $from $to]
        set total [dict get $counts total]
        puts $summary [format "%-8s %-11s %-21s %6d %6d %10.1f %8.3f %7.3f %7.3f %5d  %s -> %s" $variant $stage $group \
            [dict get $total cells] [dict get $total buffers] [dict get $total area] [dict get $path arrival] \
            [dict get $path margin] [dict get $path slack] [dict get $path endpoints] [dict get $path start] \
            [dict get $path end]]
        puts $report "\n== $stage: worst path $group, timed endpoints [dict get $path endpoints]"
        sta::redirect_string_begin
        report_checks -from $from -to $to -path_delay max -digits 3 -fields {slew cap fanout}
        puts $report [sta::redirect_string_end]
    }
}
close $summary
close $report
puts "booth measure: wrote $out/measure.rpt"
