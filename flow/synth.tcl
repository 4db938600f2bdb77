# Synthesis
yosys -import
source flow/settings.tcl
set out $::env(FLOW_OUT)
set top $::env(RTL_TOP)

# Read cells and macros as black boxes
set synth_libs [corner_libs SS $synth_flavour]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach parameter [split [string trim $::env(RTL_PARAMS)]] {
    if {$parameter ne ""} { lappend slang_args -G $parameter }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the trunk's station registers apart
# Each port and quarter station registers the same bus under its own ports, so equal registers must not be merged
# into one flop that drives the whole width of the block.
yosys proc
setattr -set keep 1 {tcu_trunk*/t:$dff} {tcu_port_station*/t:$dff}
select -assert-min 1 {tcu_port_station*/a:keep}

# Flatten and optimize
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
opt -purge

# Name flops after their registers so that later stages and equivalence keep them
splitnets
yosys rename -wire t:*DFF*
opt_clean

# Map flops to scan-replaceable types (DFFHQNx*, twin of SDFHx*)
set seq_lib [lindex [corner_libs SS $synth_flavour] end]
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic at the slow corner
# The kit's area script is used because on this design it gives fewer cells and shorter paths than the speed script
# (about 60 ps better worst slack before placement).
setundef -zero
set lib_args {}
foreach lib $synth_libs {
    lappend lib_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$synth_flavour"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $clock_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$synth_flavour A Y

# Report and write
tee -o $out/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
