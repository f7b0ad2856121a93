# Census database dump

set database $::env(CENSUS_DUMP_DB)
set output $::env(CENSUS_DUMP_OUT)
set with_nets [expr {[info exists ::env(CENSUS_DUMP_NETS)] && $::env(CENSUS_DUMP_NETS)}]
puts "census dump: reading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file [open $output.part w]
fconfigure $file -buffersize 1000000

proc micron {value} {
    return [expr {double($value) / $::units}]
}

# Write the masters with their pins
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    set pins {}
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    }
    puts $file [join [list master [$master getName] [$master getType] [$master isSequential] [$master isBlock] \
        [micron [$master getWidth]] [micron [$master getHeight]] {*}$pins] \t]
}

# Write the instances
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $file [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [micron $x] [micron $y]] \t]
}

# Write the signal nets with their pins
if {$with_nets} {
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND}} continue
        set pins {}
        foreach bterm [$net getBTerms] {
            lappend pins PORT [$bterm getName] [$bterm getIoType]
        }
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]
        }
        puts $file [join [list net [$net getName] $type {*}$pins] \t]
    }
}
close $file
file rename -force $output.part $output
puts "census dump: wrote [llength [$block getInsts]] instances to $output"
