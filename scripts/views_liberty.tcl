# Liberty timing model of one corner
source flow/common.tcl
set corner $::env(VIEWS_CORNER)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$out/final.odb"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$out/final.spef"}]
set model_sdc [expr {[info exists ::env(VIEWS_MODEL_SDC)] ? $::env(VIEWS_MODEL_SDC) : "constraints/model.sdc"}]

# Read the corner's views alone
# With several corners loaded the model takes the slow clock-to-output at the fast corner too.
switch $corner {
    slow {
        set libs $slow_libs
        set suffix ss
        set supply 0.63
        set input_transition 14.7
    }
    fast {
        set libs [lmap file $slow_libs {string map {_SS_ _FF_} $file}]
        set suffix ff
        set supply 0.77
        set input_transition 6.4
    }
    default {
        error "unknown corner $corner"
    }
}
foreach lib [concat $libs $macro_libs] {
    if {![file exists $lib]} {
        error "missing Liberty $lib"
    }
    read_liberty $lib
}

# Read the routed block
read_db $database
set_parasitics
read_spef $spef
read_constraints $model_sdc

# Give the inputs their driver's slope
# Each input but the clock gets the transition of BUFx4_ASAP7_75t_R, the driver that the port limits assume, as the
# kit's tables give it at the corner. The arcs are then written at a realistic input slope without that driver's
# delay, which the chip adds from its own driver.
set_input_transition $input_transition [all_inputs -no_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

# Write the model
file mkdir $views
set model $views/tcu_$suffix.lib
write_timing_model -library_name tcu_$suffix -cell_name tcu $model

# Declare VDD and VSS as supply pins
# The model writer takes every pin of the database as a signal.
set file [open $model]
set text [read $file]
close $file
set declared 0
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr declared [regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
}
if {$declared != 2} {
    error "found $declared of the two supply pins in $model"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $supply);\n  voltage_map (VSS, 0.0);" text
set file [open $model w]
puts -nonewline $file $text
close $file
puts "Wrote $model at the $corner corner"

# Measure the earliest and latest arrival at each output
# write_timing_model keeps only the latest clock-to-output delay, which hold at the chip would then take as well.
# The kit's minimum pin capacitances make the earliest arrival sooner than the latest at the same corner.
set period [get_property [get_clocks clk] period]
set_output_delay 0 -clock clk [all_outputs]
set shifts {}
foreach port [all_outputs] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $port $property]
    }
    if {[lsearch -not -regexp $values {^-?[0-9.]+$}] >= 0} continue
    lassign $values setup_rise setup_fall hold_rise hold_fall
    dict set shifts [get_full_name $port] [list [expr {$hold_rise - ($period - $setup_rise)}] \
        [expr {$hold_fall - ($period - $setup_fall)}]]
}

# Write the minimum-delay companion
# Each output's clock-to-output tables are moved by its own difference between earliest and latest arrival. The
# chip reads this file with read_liberty -min beside the model.
set minimum $views/tcu_${suffix}_min.lib
set moved 0
set largest 0.0
set lines {}
set pin ""
set edge ""
set arc ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*library \(tcu_[a-z]+\)} $line]} {
        regsub {tcu_[a-z]+} $line tcu_${suffix}_min line
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set edge ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        set edge $type
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        set arc $table
    } elseif {$arc ne "" && $edge eq "rising_edge" && [dict exists $shifts $pin] && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
        set shift [lindex [dict get $shifts $pin] [expr {$arc eq "cell_rise" ? 0 : 1}]]
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]
        set line "$head$numbers$tail"
        set arc ""
        incr moved
        set largest [expr {min($largest, $shift)}]
    }
    lappend lines $line
}
if {$moved != 2 * [dict size $shifts]} {
    error "moved $moved clock-to-output tables for [dict size $shifts] timed outputs"
}
set file [open $minimum w]
puts -nonewline $file [join $lines "\n"]
close $file
puts [format "Wrote %s: %d tables of %d outputs moved, by up to %.1f ps" $minimum $moved [dict size $shifts] $largest]
