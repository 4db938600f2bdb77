# Port slack in sta
set libs $::env(PORT_LIBS)
set netlist $::env(PORT_NETLIST)
set top $::env(PORT_TOP)
set report $::env(PORT_REPORT)

# Read the design
foreach lib $libs {
    read_liberty $lib
}
if {[info exists ::env(PORT_MIN_LIBS)]} {
    foreach lib $::env(PORT_MIN_LIBS) {
        read_liberty -min $lib
    }
}
read_verilog $netlist
link_design $top
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    puts "Reading $::env(PORT_SPEF)"
    read_spef $::env(PORT_SPEF)
}

# Apply the mode's port budgets, or the comparison's conditions
# The comparison applies the same conditions to the flat netlist and to its timing model, so that their slacks
# match port by port: the model's clock with a sharp edge at clk, a BUFx4 driving every other input, 4 fF on every
# output and each port delay at 0 on clk.
if {[info exists ::env(PORT_BUDGETS)] && $::env(PORT_BUDGETS)} {
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
} else {
    read_sdc $::env(PORT_SDC)
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_load 4 [all_outputs]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
}

# Write the worst setup and hold slack of each port bit
set file [open $report w]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set values {}
    set net [get_nets -quiet [get_full_name $port]]
    set unread [expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]}]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $port $property]
        if {$unread || [string is double -strict $value] == 0 || abs($value) > 1e20} {
            lappend values INF
        } else {
            lappend values [format %.2f $value]
        }
    }
    puts $file "[get_full_name $port] [get_property $port direction] $values"
    incr count
}
close $file
puts "Wrote $count ports to $report"
