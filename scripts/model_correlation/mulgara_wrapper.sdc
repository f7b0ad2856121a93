# Mulgara wrapper constraints

# Clock periods
if {![info exists clk_period]} {
    set clk_period 8.33
}
if {![info exists aclk_period]} {
    set aclk_period 16.66
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Crossings between clk and aclk
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 0.55
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 0.35
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 0.55
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 0.35

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port groups
set sample_inputs [get_ports {rx_valid rx_i[*] rx_q[*]}]
set sample_outputs [get_ports {tx_valid tx_i[*] tx_q[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set alarm_outputs [get_ports {alarm_raw alarm_residual irq}]
set reset_inputs [get_ports {rst_n aresetn}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
# The clock ports get the driver too, as in the block's constraints, since the reference arrivals hold its delay.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $sample_outputs

# Budgets at the block's pins
# The budgets count from the block's mean clock arrival at its registers, and this top sees the clock at the block's
# pins, so each budget moves by the reference register's arrival: its late arrival under -max and its early arrival
# under -min, as the flat timer takes them. The reference array must be set before this file is read.
proc input_budget {clock max ports} {
    set_input_delay -clock $clock -max [expr {$max + $::reference($clock,late)}] $ports
    set_input_delay -clock $clock -min [expr {$::reference($clock,early)}] $ports
}
proc output_budget {clock max ports} {
    set_output_delay -clock $clock -max [expr {$max - $::reference($clock,late)}] $ports
    set_output_delay -clock $clock -min [expr {-$::reference($clock,early)}] $ports
}

# Sample interface
input_budget clk 5.4 $sample_inputs
output_budget clk 5.4 $sample_outputs

# AXI4-Lite slave
input_budget aclk 7.5 $axi_inputs
output_budget aclk 7.5 $axi_outputs

# Alarms and interrupt
output_budget clk 3.3 $alarm_outputs

# Scan ports
input_budget clk [expr {$clk_period / 2}] $scan_inputs
output_budget clk [expr {$clk_period / 2}] $scan_outputs

# Asynchronous resets
# The block bounds each reset by half a clk period from its port, counted without clock latency, and keeps no hold.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
set_max_delay -ignore_clock_latency [expr {$clk_period / 2}] -from $reset_inputs
set_false_path -hold -from $reset_inputs
