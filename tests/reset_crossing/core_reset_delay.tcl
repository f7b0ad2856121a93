# Fault for the reset crossing check: the core reset made later
# The late cell delays of the core reset synchronizer and its bypass multiplexer are scaled by 20, which delays each
# core reset assertion by several ns at the fast corner (8.8 ns on release 1.1's layout), so the paths into the aclk
# domain must miss.
set cells [get_cells -quiet u_rst_core/*]
if {[llength $cells] < 3} {
    error "fault: expected the core reset synchronizer's flops and gates, found [llength $cells] cells"
}
set_timing_derate -late -cell_delay 20.0 $cells
puts "fault: late cell delays scaled by 20 on [join [lmap cell $cells {get_full_name $cell}] {, }]"
