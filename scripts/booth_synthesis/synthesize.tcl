# Booth multiplier synthesis

yosys -import

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "booth synthesis: $name is not set"
    }
    return $::env($name)
}

set variant [setting BOOTH_VARIANT]
set out [setting BOOTH_VARIANT_OUT]
set top [setting BOOTH_TOP]
set map_lib [setting BOOTH_MAP_LIB]
set flow_home [setting FLOW_HOME]
set platform_dir [setting PLATFORM_DIR]
if {$variant ni {kept hieropt flat}} {
    error "booth synthesis: BOOTH_VARIANT is $variant, wants kept, hieropt or flat"
}
file mkdir $out
puts "booth synthesis: $variant variant of $top into $out"

set dont_use {}
foreach cell [setting DONT_USE_CELLS] {
    lappend dont_use -dont_use $cell
}
set extra_map [list -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
# The hieropt variant carries constants across the kept module boundaries, which the flow leaves off.
if {$variant eq "hieropt"} {
    lappend extra_map -hieropt
}

# Read the cells as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $map_lib
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $map_lib

# Read the sources as the flow does
set includes {}
foreach dir [setting BOOTH_INCLUDE_DIRS] {
    lappend includes -I$dir
}
set defines {}
if {[info exists ::env(BOOTH_DEFINES)]} {
    set defines $::env(BOOTH_DEFINES)
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$includes {*}$defines \
    {*}[setting BOOTH_SOURCES] $platform_dir/cells_clkgate.v
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Keep every module as the flow does, or flatten at once
scratchpad -set flatten.separator .
if {$variant ne "flat"} {
    synth -run :fine
    keep_hierarchy
    synth -flatten -run coarse:fine {*}$extra_map
} else {
    synth -flatten -run :fine {*}$extra_map
}
synth -top $top -run fine: {*}$extra_map

# Clean up and map the flops
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge
techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $map_lib {*}$dont_use
opt
setundef -zero

# Map the logic with the area script
set period [setting ABC_CLOCK_PERIOD_IN_PS]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [setting ABC_DRIVER_CELL]"
puts $constraints "set_load [setting ABC_LOAD_IN_FF]"
close $constraints
abc -script $flow_home/scripts/abc_area.script -liberty $map_lib {*}$dont_use -constr $out/abc.constr -D $period

# Tie off constants and buffer pass-through wires
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[setting TIEHI_CELL_AND_PORT] -locell {*}[setting TIELO_CELL_AND_PORT]
insbuf -buf {*}[setting MIN_BUF_CELL_AND_PORTS]

# Report and write the netlist
tee -o $out/check.rpt check
tee -o $out/stat.rpt stat -liberty $map_lib
check -assert -mapped
write_verilog -nohex -nodec $out/netlist.v
puts "booth synthesis: wrote $out/netlist.v"
