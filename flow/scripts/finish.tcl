# Mulgara final database

source [file join [file dirname [info script]] route_util.tcl]
read_built_stage $::env(PREVIOUS_DB)

# Fill the rows
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
    error "finish: $message"
}

# Connect the supplies
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "finish: $net is not connected"
    }
}
report_design_area

# Count the cells by kind
# Synthesis names its cells with a leading underscore or a dollar sign, and the flow names what it adds otherwise.
set block [ord::get_db_block]
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    regsub {^.*[^\\]/} [$inst getName] {} leaf
    if {[$master isBlock]} {
        set kind "SRAM"
    } elseif {[$master getType] eq "CORE_SPACER" || $cell in $::env(FILL_CELLS)} {
        set kind "filler"
    } elseif {[string match *antenna* $cell]} {
        set kind "antenna diode"
    } elseif {[string match sg13g2_tie* $cell]} {
        set kind "tie cell"
    } elseif {[string match sg13g2_sdf* $cell]} {
        set kind "scan flip-flop"
    } elseif {[string match sg13g2_dllr* $cell]} {
        set kind "lockup latch"
    } elseif {[string match *gcp* $cell]} {
        set kind "clock gate"
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|clock_)} $leaf]} {
        set kind "clock tree buffer"
    } elseif {[string match sg13g2_dlygate* $cell] || [string match hold* $leaf]} {
        set kind "hold buffer"
    } elseif {[regexp {^_|\$} $leaf]} {
        set kind "synthesized logic"
    } else {
        set kind "repair buffer"
    }
    dict incr kinds $kind
}
set report [open [file join $::env(REPORTS_DIR) 6_final_cells.rpt] w]
set placed 0
foreach kind [lsort [dict keys $kinds]] {
    set line [format "finish: %-32s %7d" $kind [dict get $kinds $kind]]
    puts $line
    puts $report $line
    if {$kind ni {SRAM filler}} {
        incr placed [dict get $kinds $kind]
    }
}
set line [format "finish: %-32s %7d" "standard cells, filler aside" $placed]
puts $line
puts $report $line
close $report

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_stage $::env(STAGE_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL_NETLIST)
puts "finish: wrote $::env(FINAL_DEF) and $::env(FINAL_NETLIST)"

# Time the final design
extract_corners $::env(REPORTS_DIR)/6_final
report_corner_timing 6_final
report_insertion "finish" $::env(ROUTE_INSERTION_TARGETS)
