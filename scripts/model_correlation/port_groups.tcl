# Mulgara port groups

# Groups of each mode
# Each row names the group, its direction, the checks it is compared on and its ports. The resets are compared on
# setup alone, since the block's constraints take hold off them.
set port_groups(func) {
    rx_inputs     input  {setup hold} {rx_valid rx_i[*] rx_q[*]}
    tx_outputs    output {setup hold} {tx_valid tx_i[*] tx_q[*]}
    axi_inputs    input  {setup hold} {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
    axi_outputs   output {setup hold} {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                                       s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}
    alarm_outputs output {setup hold} {alarm_raw alarm_residual irq}
    scan_in       input  {setup hold} {scan_in[*]}
    scan_out      output {setup hold} {scan_out[*]}
    resets        input  {setup}      {rst_n aresetn}
}
set port_groups(shift) {
    scan_in       input  {setup hold} {scan_in[*]}
    scan_out      output {setup hold} {scan_out[*]}
    resets        input  {setup}      {rst_n aresetn}
}

proc slack_ns {value} {
    return [format %.4f [sta::time_sta_ui $value]]
}

# Write each group's worst setup and hold path
# A line holds the group, the check, the slack in ns and the path's two ends. A group without a path gets a line that
# says so, which the comparison fails.
proc report_port_groups {mode table paths} {
    set stream [open $table w]
    file delete $paths
    foreach {group direction checks patterns} $::port_groups($mode) {
        set ports [get_ports $patterns]
        puts $stream [join [list group $group $direction [llength $ports] {*}$checks] \t]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check $checks {
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
            if {![llength $ends]} {
                puts $stream [join [list nopath $group $check] \t]
                puts "correlation: $group has no $check path"
                continue
            }
            set worst [lindex $ends 0]
            set slack [slack_ns [$worst slack]]
            set start [get_full_name [get_property $worst startpoint]]
            set end [get_full_name [get_property $worst endpoint]]
            puts $stream [join [list slack $group $check $slack $start $end] \t]
            puts [format "correlation: %-13s %-5s %9s ns  %s -> %s" $group $check $slack $start $end]
            report_checks $side $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 4 \
                >> $paths
        }
    }
    puts $stream end
    close $stream
}
