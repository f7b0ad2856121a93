# Mulgara alarm direction ECO

source [file join [file dirname [info script]] route_util.tcl]
source [file join [file dirname [info script]] hold_util.tcl]
source [file join [file dirname [info script]] base_digest.tcl]
read_built_stage $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# Check the base against the known rebuilds of release 1.1
base_digest_check $block $::env(ECO_BASE_DIGESTS) "alarm eco"

# Note the router's patches on the base's wires, to hold them with the rest of each net
write_def $::env(BASE_DEF)
puts "alarm eco: [read_def_patches $::env(BASE_DEF)] patches read from the base's DEF"

# Cut a pin from its net and connect it to another
# A spare input may only leave its tie net, and a base pin only the net named for it.
proc move_pin {inst_name pin_name net} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "alarm eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "alarm eco: $inst_name/$pin_name is not connected"
    }
    if {[string match spare_* $inst_name]} {
        set driver [net_driver $old]
        if {$driver eq "NULL" || [is_bterm $driver] || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            error "alarm eco: $inst_name/$pin_name is on [$old getName], not a tie net, so the spare is in use"
        }
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [string match spare_* $inst_name]
    dict set ::changed_nets [$old getName] 1
    dict set ::changed_nets [$net getName] 1
    puts "alarm eco: $inst_name/$pin_name moved from [$old getName] to [$net getName]"
}

# Find the net on a base pin
proc pin_net {name} {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "alarm eco: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        error "alarm eco: $name is not connected"
    }
    return $net
}

# Give a spare output a net of its own
proc new_net {name driver} {
    regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1} {
            error "alarm eco: $driver already drives [$net getName]"
        }
        return $net
    }
    set net [odb::dbNet_create $::block $name]
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    dict set ::changed_nets $name 1
    puts "alarm eco: net $name made at $driver"
    return $net
}

# Set the layers for the changed nets
# Via3 and everything above it belong to release 1.1's masks, so the changed nets are routed on Metal2 and Metal3,
# with Metal1 for pin access.
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    if {$layer in {Metal2 Metal3}} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set changed_nets {}

# Find the base nets
set raw_next [pin_net u_tapctl/_1039_/A]
set res_next [pin_net u_tapctl/_1038_/A]
set raw_same [pin_net u_tapctl/_1039_/Y]
set res_same [pin_net u_tapctl/_1038_/Y]
set raw_load [pin_net {u_tapctl/alarm_raw$_DFFE_PN0P_/D}]
set res_load [pin_net {u_tapctl/alarm_residual$_DFFE_PN0P_/D}]
set status_clear_n [pin_net u_regs/_2311_/A_N]
set data_bit [pin_net u_regs/_2248_/B]
set strobe [pin_net u_regs/fanout5930/A]
set enable_write_n [pin_net u_regs/_3960_/A]
set irq_term_2 [pin_net u_regs/_3905_/C]
set word_9 [pin_net u_regs/_2103_/A]
set address_6 [pin_net u_regs/_2117_/A]
set word_8_low [pin_net u_regs/_2063_/B]
set upper_zero [pin_net u_regs/_2580_/A]
set address_9 [pin_net u_regs/_2580_/B]
set read_other_n [pin_net u_regs/_3629_/B]
set reset_leaf [pin_net {u_tapctl/res_peak_mag\[9\]$_DFF_PN0_/RESET_B}]
set alarm_fall [pin_net spare_69_flop/Q]
set status_bit [pin_net spare_68_flop/Q]
set enable_bit [pin_net spare_55_flop/Q]

# Branch the core reset for the new flops
# Every leaf of the reset tree already drives 8 pins, the kit's fanout limit, so a spare buffer takes one pin of a
# nearby leaf and gives the three flops their reset from the same root.
move_pin spare_68_clkbuf A $reset_leaf
set eco_reset [new_net eco_core_reset spare_68_clkbuf/X]
move_pin {u_tapctl/res_peak_mag\[9\]$_DFF_PN0_} RESET_B $eco_reset
foreach flop {spare_68_flop spare_69_flop spare_55_flop} {
    move_pin $flop RESET_B $eco_reset
}

# Set ALARM on a rise only
# The change gate keeps its run-done term and takes, for each alarm, "no rise" in place of "no change". Where the
# run is done, the raw alarm flop's load value is its next alarm, so that net serves for the raw one, and the next
# alarm's own net, which runs beside a Metal4 wire at the gate, gets one new load fewer.
move_pin spare_67_mux2 S $res_next
move_pin spare_67_mux2 A0 [pin_net spare_67_tiehi/L_HI]
move_pin spare_67_mux2 A1 $res_same
move_pin u_tapctl/_1125_ A1 [new_net eco_res_no_rise spare_67_mux2/X]
move_pin spare_80_mux2 S $raw_load
move_pin spare_80_mux2 A0 [pin_net spare_80_tiehi/L_HI]
move_pin spare_80_mux2 A1 $raw_same
move_pin u_tapctl/_1125_ A2 [new_net eco_raw_no_rise spare_80_mux2/X]

# Flag a fall in spare_69_flop
# A flop's load value equals its next alarm only in a finished run with enough power, so a fall that the load
# value confirms needs no run-done term of its own.
move_pin spare_79_mux2 S $res_next
move_pin spare_79_mux2 A0 $res_same
move_pin spare_57_mux2 S $raw_next
move_pin spare_57_mux2 A0 $raw_same
move_pin spare_79_nor2 A [new_net eco_res_no_fall spare_79_mux2/X]
move_pin spare_79_nor2 B $res_load
move_pin spare_69_nor2 A [new_net eco_raw_no_fall spare_57_mux2/X]
move_pin spare_69_nor2 B $raw_load
move_pin spare_79_inv0 A [new_net eco_res_fall spare_79_nor2/Y]
move_pin spare_69_inv1 A [new_net eco_raw_fall spare_69_nor2/Y]
move_pin spare_57_nand2 A [new_net eco_res_fall_n spare_79_inv0/Y]
move_pin spare_57_nand2 B [new_net eco_raw_fall_n spare_69_inv1/Y]
move_pin spare_69_flop D [new_net eco_alarm_fall spare_57_nand2/Y]

# Hold IRQ_STATUS bit 3 in spare_68_flop
# The clear select comes late from the address decoder, so it only selects between the two early results, set or
# kept, to leave one cell between it and the flop.
move_pin spare_68_inv0 A $status_bit
move_pin spare_68_inv1 A $alarm_fall
set status_n [new_net eco_status_n spare_68_inv0/Y]
set alarm_fall_n [new_net eco_alarm_fall_n spare_68_inv1/Y]
move_pin spare_68_nand2 A $status_n
move_pin spare_68_nand2 B $alarm_fall_n
move_pin spare_68_nor2 A $status_n
move_pin spare_68_nor2 B $data_bit
move_pin spare_56_mux2 S [new_net eco_status_uncleared spare_68_nor2/Y]
move_pin spare_56_mux2 A0 $alarm_fall
move_pin spare_68_mux2 S $status_clear_n
move_pin spare_68_mux2 A0 [new_net eco_status_cleared spare_56_mux2/X]
move_pin spare_68_mux2 A1 [new_net eco_status_kept spare_68_nand2/Y]
move_pin spare_68_flop D [new_net eco_status_next spare_68_mux2/X]

# Hold IRQ_ENABLE bit 3 in spare_55_flop
move_pin spare_56_inv0 A $strobe
move_pin spare_56_nor2 A $enable_write_n
move_pin spare_56_nor2 B [new_net eco_strobe_n spare_56_inv0/Y]
move_pin spare_55_mux2 S [new_net eco_enable_write spare_56_nor2/Y]
move_pin spare_55_mux2 A0 $enable_bit
move_pin spare_55_mux2 A1 $data_bit
move_pin spare_55_flop D [new_net eco_enable_next spare_55_mux2/X]

# Add bit 3 to the interrupt
move_pin spare_56_nand2 A $status_bit
move_pin spare_56_nand2 B $enable_bit
move_pin spare_57_inv0 A [new_net eco_irq_bit_n spare_56_nand2/Y]
move_pin spare_57_inv1 A $irq_term_2
move_pin spare_57_nor2 A [new_net eco_irq_bit spare_57_inv0/Y]
move_pin spare_57_nor2 B [new_net eco_irq_term_2 spare_57_inv1/Y]
move_pin u_regs/_3905_ C [new_net eco_irq_terms spare_57_nor2/Y]

# Read bit 3 of words 0x020 and 0x024
# The term enters after the read multiplexer, where a profile answer already forces the other input low, and is
# decoded from the same address nets as bits 0 to 2 of those words.
move_pin spare_55_nor2 A $address_6
move_pin spare_55_nor2 B $word_8_low
move_pin spare_67_nand2 A [new_net eco_word_8 spare_55_nor2/Y]
move_pin spare_67_nand2 B $enable_bit
move_pin spare_79_nand2 A $word_9
move_pin spare_79_nand2 B $status_bit
move_pin spare_80_nand2 A [new_net eco_enable_read_n spare_67_nand2/Y]
move_pin spare_80_nand2 B [new_net eco_status_read_n spare_79_nand2/Y]
move_pin spare_55_inv0 A $upper_zero
move_pin spare_67_nor2 A [new_net eco_upper_n spare_55_inv0/Y]
move_pin spare_67_nor2 B $address_9
move_pin spare_69_nand2 A [new_net eco_read_bit spare_80_nand2/Y]
move_pin spare_69_nand2 B [new_net eco_control_region spare_67_nor2/Y]
move_pin spare_69_mux2 S [new_net eco_read_term_n spare_69_nand2/Y]
move_pin spare_69_mux2 A1 $read_other_n
move_pin u_regs/_3629_ B [new_net eco_read_other_n spare_69_mux2/X]

# Take the AXI reset through D in request and axi_in_reset
# The register file reads both flops in the clk domain. Cleared or set through RESET_B, they reached it 1.5 ns after
# the synchronizer's clock-to-output, and u_regs.acknowledge_data missed setup by up to 0.5 ns at the slow corner.
# Through D they change at the first aclk edge after the internal reset asserts. The reset leaf that drove both reset
# pins feeds an inverter of spare_80 instead, beside both flops, whose output is the reset, high while asserted.
# request's D takes its next value gated by the reset, as a NOR of the two inverses. axi_in_reset's cell held the
# inverse of the flag, a set flop built from a reset one; it now holds the flag itself, from the reset on D, as the
# patched RTL's synthesis does, and spare_79's free inverter gives its functional loads the inverse that they read.
# Its scan successor keeps the flop's output.
set request_next [pin_net {u_axi/request$_DFFE_PN0P_/D}]
set axi_reset_leaf [pin_net {u_axi/request$_DFFE_PN0P_/RESET_B}]
if {[[pin_net {u_axi/axi_in_reset$_DFF_PN1_/RESET_B}] getName] ne [$axi_reset_leaf getName]} {
    error "alarm eco: request and axi_in_reset are not cleared from one reset net"
}
set spare_tie_high [pin_net spare_80_tiehi/L_HI]
set flag_inverse [pin_net {u_axi/axi_in_reset$_DFF_PN1_/Q}]
set flag_loads {}
foreach iterm [$flag_inverse getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend flag_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
if {[llength $flag_loads] == 0} {
    error "alarm eco: axi_in_reset's output has no functional load"
}
move_pin spare_80_inv0 A $request_next
move_pin spare_80_inv1 A $axi_reset_leaf
set request_next_n [new_net eco_request_next_n spare_80_inv0/Y]
set axi_reset [new_net eco_axi_reset spare_80_inv1/Y]
move_pin spare_80_nor2 A $request_next_n
move_pin spare_80_nor2 B $axi_reset
move_pin {u_axi/request$_DFFE_PN0P_} D [new_net eco_request_next spare_80_nor2/Y]
move_pin {u_axi/request$_DFFE_PN0P_} RESET_B $spare_tie_high
move_pin {u_axi/axi_in_reset$_DFF_PN1_} D $axi_reset
move_pin {u_axi/axi_in_reset$_DFF_PN1_} RESET_B $spare_tie_high
move_pin spare_79_inv1 A $flag_inverse
set flag_inverse_out [new_net eco_axi_in_reset_n spare_79_inv1/Y]
foreach load $flag_loads {
    move_pin [lindex $load 0] [lindex $load 1] $flag_inverse_out
}
foreach net [list $axi_reset_leaf $spare_tie_high $axi_reset $flag_inverse $flag_inverse_out] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts "alarm eco: [$net getName] drives $loads pins"
    if {$loads > 8} {
        error "alarm eco: [$net getName] drives $loads pins, over the fanout limit of 8"
    }
}
puts "alarm eco: [dict size $changed_nets] nets changed"

# Keep Via3 and above
# A routed net loses every wire and is laid again on Metal2 and Metal3, so one with wires above Metal3 would change
# release 1.1's masks.
proc check_low_layers {name} {
    set high [lsearch -all -inline -regexp [wire_layers [$::block findNet $name]] {^(Via[3-9]|Metal[4-9]|Top)}]
    if {[llength $high]} {
        error "alarm eco: the net $name has wires on [join $high {, }], so it cannot be routed again"
    }
}

# Find the held nets that a marker of the router names
# A clock net stays held, since the clock tree must not change.
proc marker_nets {drc_report} {
    set nets {}
    if {![file exists $drc_report]} {
        return $nets
    }
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source 4 end]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set name [string map {"\\/" "/"} $name]
                set net [$::block findNet $name]
            }
            if {$net eq "NULL"} {
                error "alarm eco: the marker source $source names no net"
            }
            if {[dict exists $::changed_nets $name] || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [lsearch -all -inline -regexp [wire_layers $net] {^(Via[3-9]|Metal[4-9]|Top)}]]} {
                puts "alarm eco: a marker touches $name, which keeps its wires above Metal3"
                continue
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    error "alarm eco: a marker touches the clock net $name, which must keep its wires"
                }
            }
            dict set nets $name 1
        }
    }
    close $channel
    return [dict keys $nets]
}

# Take in the held nets that blocked an earlier attempt
# Where a changed net cannot reach a pin past a held wire, the router leaves a marker, and the stage names that held
# net and stops. The next attempt, from the base again, routes those nets too and lists them.
set rerouted {}
if {[file exists $::env(ALARM_ECO_BLOCKING)]} {
    set channel [open $::env(ALARM_ECO_BLOCKING)]
    set rerouted [lsort -unique [split [string trim [read $channel]]]]
    close $channel
}
puts "alarm eco: [llength $rerouted] held nets routed again after earlier attempts: [join $rerouted {, }]"
foreach name $rerouted {
    if {[$block findNet $name] eq "NULL"} {
        error "alarm eco: no net $name to route again"
    }
}

# Route the changed nets with every other net held
# Every changed net is laid again whole. A net that only gains loads could keep its wires, but in the trial r19 the
# router left 16 such nets open between their old wires and the new branches.
set drc_report $::env(REPORTS_DIR)/alarm_eco_drc.rpt
foreach name [concat [dict keys $changed_nets] $rerouted] {
    check_low_layers $name
}
foreach name [concat [dict keys $changed_nets] $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach name [concat [dict keys $changed_nets] $rerouted] {
    [$block findNet $name] clearGuides
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed_nets $name]
            || $name in $rerouted} {
        continue
    }
    incr held_shapes [hold_net $net]
    incr held
}
puts "alarm eco: [expr {[dict size $changed_nets] + [llength $rerouted]}] nets to route, $held nets held with\
    $held_shapes shapes"

# Leave out the tie nets that lost every load
# The router stops on a net with a single pin, so that pin leaves its net while the router runs.
set single {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && ![llength [$net getBTerms]]} {
        set iterm [lindex $iterms 0]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        lappend single [list $iterm $net]
    }
}

# Route globally
# With every other net special, the global router sees only these nets. Its incremental mode is not used, since it
# legalizes the placement, fill included.
global_route

# Clear the stored pin access
# The router crashes while it writes new access points over those of a database that was routed before.
set access_points [$block getAccessPoints]
foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
}
foreach point $access_points {
    odb::dbAccessPoint_destroy $point
}
detailed_route -output_drc $drc_report -verbose 1
puts "alarm eco: [release_held_nets] held nets released"
foreach pin $single {
    lassign $pin iterm net
    $iterm connect $net
    [$iterm getInst] setDoNotTouch 1
}
set blocking [marker_nets $drc_report]
if {[llength $blocking]} {
    set channel [open $::env(ALARM_ECO_BLOCKING) a]
    puts $channel [join $blocking "\n"]
    close $channel
    error "alarm eco: markers on the held nets [join $blocking {, }], which the next attempt routes again"
}
puts "alarm eco: [llength $rerouted] unchanged nets routed again: [join $rerouted {, }]"

# Check the routing
# No diode may be added, so an antenna violation stops the stage, as does any marker.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/alarm_eco_antennas.rpt]
set problems [route_problems "alarm eco" $drc_report $antennas]
foreach name [lsort [concat [dict keys $changed_nets] $rerouted]] {
    set net [$block findNet $name]
    set layers [lsort [wire_layers $net]]
    puts [format "alarm eco: routed %-40s %2d loads on %s" $name [expr {[llength [$net getITerms]] - 1}] \
        [join $layers ,]]
    if {[llength [lsearch -all -inline -regexp $layers {^(Via[3-9]|Metal[4-9]|Top)}]]} {
        incr problems
        puts "alarm eco: $name was routed above Metal3"
    }
}

# Write the database, DEF and netlist
write_stage $::env(STAGE_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL_NETLIST)
puts "alarm eco: wrote $::env(FINAL_DEF) and $::env(FINAL_NETLIST)"

# Time the changed design
extract_corners $::env(REPORTS_DIR)/6_final
report_corner_timing alarm_eco
set endpoints {spare_68_flop/D spare_69_flop/D spare_55_flop/D {u_tapctl/alarm_changed$_DFF_PN0_/D}
    {u_regs/irq$_DFF_PN0_/D} {u_regs/acknowledge_data\[3\]$_DFF_P_/D} {u_axi/request$_DFFE_PN0P_/D}
    {u_axi/axi_in_reset$_DFF_PN1_/D}}
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        foreach endpoint $endpoints {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            utl::teeStringBegin
            report_checks -path_delay $delay -scenes $corner -to [get_pins $endpoint] -format full_clock_expanded \
                -fields {slew cap fanout}
            set text [utl::teeStringEnd]
            if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                puts "alarm eco: $corner corner, no $check path to $endpoint"
                incr problems
                continue
            }
            puts [format "alarm eco: %s corner, %s slack at %s %.3f ns" $corner $check $endpoint $slack]
            if {$slack < 0} {
                incr problems
            }
        }
    }
}
report_insertion "alarm eco" $::env(ROUTE_INSERTION_TARGETS)
if {$problems} {
    error "alarm eco: $problems problems in the routing or timing of the change"
}
puts "alarm eco: clean"
