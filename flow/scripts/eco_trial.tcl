# Mulgara trial ECO

source [file join [file dirname [info script]] route_util.tcl]
read_built_stage $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set spare $::env(ECO_TRIAL_SPARE)
set load_limit $::env(ECO_TRIAL_FANOUT)

# Count a net's loads
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# Set the layers as the routing stages do
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed design on its final parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)_$corner.spef
}
report_corner_timing eco_trial_before

# Find the spare flop and gate
set gate [$block findInst ${spare}_nand2]
set flop [$block findInst ${spare}_flop]
if {$gate eq "NULL" || $flop eq "NULL"} {
    error "eco trial: the database holds no ${spare}_nand2 and ${spare}_flop"
}
foreach iterm [list [$gate findITerm A] [$gate findITerm B] [$flop findITerm D]] {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL" || [is_bterm $driver] || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        error "eco trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied, so the spare is in use"
    }
}
set flop_clock [trace_to_port [$flop findITerm CLK] 0]
if {$flop_clock ne $::env(SPARE_CLOCK_PORT)} {
    error "eco trial: ${spare}_flop is not clocked from $::env(SPARE_CLOCK_PORT)"
}

# Choose two source nets
# A source is the Q net of a flop on the spare's own clock, with room for one more load and setup slack to spare at
# every corner, so that the extra load cannot make a path critical. The nearest two serve. Most registers here stand
# behind a clock gate, so gated flops count too, and hold is judged on the routed trial.
lassign [inst_center $gate] gate_x gate_y
set radius [to_dbu $::env(ECO_TRIAL_RADIUS)]
set candidates {}
set rejected {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_scan_flop $master] || [string match spare_* [$inst getName]]} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $radius} continue
    set net [[$inst findITerm Q] getNet]
    set slack [get_property [get_pins "[$inst getName]/Q"] slack_max]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        dict incr rejected "no signal net"
    } elseif {[input_count $net] + 1 > $load_limit} {
        dict incr rejected "no room for a load"
    } elseif {[trace_to_port [$inst findITerm CLK]] ne $flop_clock} {
        dict incr rejected "another clock"
    } elseif {$slack eq "INF" || $slack < $::env(ECO_TRIAL_SLACK)} {
        dict incr rejected "too little slack"
    } else {
        lappend candidates [list $distance $net $inst [input_count $net] $slack]
    }
}
set reasons [lmap {reason count} $rejected {format "%d for %s" $count $reason}]
puts "eco trial: [llength $candidates] candidate sources within $::env(ECO_TRIAL_RADIUS) um of ${spare}_nand2,\
    [tcl::mathop::+ 0 {*}[dict values $rejected]] set aside[expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]"
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] < 2} {
    error "eco trial: [llength $candidates] flops within $::env(ECO_TRIAL_RADIUS) um of $spare qualify as sources"
}
set sources [lrange $candidates 0 1]
foreach source $sources {
    lassign $source distance net inst loads slack
    puts [format "eco trial: source %s (Q of %s), %d loads, %.0f um away, setup slack %.2f ns" [$net getName] \
        [$inst getName] $loads [micron $distance] $slack]
}

# Connect the spares
# The gate is freed from dont_touch for the edit only, since the database refuses any connection to a held cell.
# The flop keeps its clock, reset, enable and scan connections.
global_route -start_incremental
set touched {}
$gate setDoNotTouch 0
foreach pin {A B} source $sources {
    set iterm [$gate findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    set net [lindex $source 1]
    $iterm connect $net
    dict set touched [$net getName] 1
}
set data [$flop findITerm D]
dict set touched [[$data getNet] getName] 1
$data disconnect
set output [odb::dbNet_create $block eco_trial_nand]
[$gate findITerm Y] connect $output
$data connect $output
dict set touched [$output getName] 1
$gate setDoNotTouch 1
puts "eco trial: ${spare}_flop/D = NAND([join [lmap source $sources {[lindex $source 1] getName}] {, }])"

# Route the touched nets again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco trial: [dict size $touched] nets lose their wires: [join [dict keys $touched] {, }]"
global_route -end_incremental
set drc_report $::env(ECO_TRIAL_DIR)/eco_trial_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Check the routing without new cells
# Antenna repair would add diodes, so a violation here stops the trial.
set antennas [check_antennas -report_file $::env(ECO_TRIAL_DIR)/eco_trial_antennas.rpt]
set problems [route_problems "eco trial" $drc_report $antennas]

# Count the loads of the touched nets and of the flop's clock net
set clock_net [[$flop findITerm CLK] getNet]
foreach net [concat [lmap name [dict keys $touched] {$block findNet $name}] [list $clock_net]] {
    set loads [input_count $net]
    puts [format "eco trial: %-40s %d loads" [$net getName] $loads]
    if {$loads > $load_limit} {
        incr problems
        puts "eco trial: [$net getName] has more than $load_limit loads"
    }
}

# Write the trial
# The database and netlist are written before extraction, which drops the router's patches.
write_db $::env(ECO_TRIAL_DB)
write_def $::env(ECO_TRIAL_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_TRIAL_NETLIST)
puts "eco trial: wrote $::env(ECO_TRIAL_DB), $::env(ECO_TRIAL_DEF) and $::env(ECO_TRIAL_NETLIST)"

# Time the trial
extract_corners $::env(ECO_TRIAL_DIR)/eco_trial
report_corner_timing eco_trial
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        utl::teeStringBegin
        report_checks -path_delay $delay -scenes $corner -to [get_pins "${spare}_flop/D"] -format full_clock_expanded \
            -fields {slew cap fanout}
        set text [utl::teeStringEnd]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
            error "eco trial: no $delay path to ${spare}_flop/D at the $corner corner"
        }
        puts "eco trial: $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}] slack at ${spare}_flop/D $slack ns"
        if {$verdict ne "MET"} {
            incr problems
        }
    }
}
if {$problems} {
    error "eco trial: $problems problems in the routing, the loads or the timing of the trial"
}
puts "eco trial: clean"
