# Last clock and hold repair on the routed wires, by threshold swaps in place
# The ECO's rounds each end with a whole-block route, and each such route moves hold at single endpoints by up to
# 16 ps, so the last one can leave a small miss that another round would only move. On the tenth release attempt
# (commit 3352401, ECO of commit 46ed1b5) the third round's route left FF hold at -0.8 ps at
# u_ingest.spare_tag_bit_q[47]/SI, from scan_in[7] through its port buffer alone.
# This stage repairs such misses without a route: a cell on the missing path is given the next slower threshold
# flavour (SL to L, L to R). The kit's flavours of a cell share one layout but for the implant layers, so the cell
# keeps its place, its pins and every wire, and the ECO's SPEF still describes the wires. Registers and clock
# buffers are left alone, since their pins load the clock tree. Hold is judged at FF, where it binds, and each swap
# is then kept only if the cells' setup slack at SS stays above a margin.
source flow/closure.tcl

# Hold slack that the swaps aim at on each missing endpoint, setup slack at SS that a swapped cell must keep, and the
# most swaps one run may make
set trim_hold_target_ps 5
set trim_setup_margin_ps 10
set trim_max_swaps 40
# Registers, latches, clock gates and macros
set trim_fixed_cells {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)}

# Clock gates of late port registers
# On the tenth attempt's final database (commit 79f4725) sign-off read port station 6's return registers 45.9 ps
# after the mean clock arrival at FF, against 5% of the period (44.45 ps), and 42.7 ps at SS. Their clock passes an
# ICGx2_ASAP7_75t_R, whose SL flavour, with the same layout, took them 6.8 ps earlier at FF and 17 ps at SS on
# sign-off's own parasitics. The latest port register's clock gate is given the next faster flavour (R to L, L to
# SL), one step at a time, while a port register stays later than the mean by more than trim_port_late_ps at SS or
# FF and each step brings the farthest one nearer the mean. The registers below a faster gate lose setup slack at
# SS, so a step that takes the worst setup slack under the margin is undone.
set trim_port_late_ps 40
set trim_max_gate_swaps 8

# The next faster flavour of a clock gate, or "" for none
proc faster_gate {name} {
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $flavour]
    if {$next eq ""} {
        return ""
    }
    return ${base}_ASAP7_75t_$next
}

# Registers of the core clock that a port reaches or that reach a port
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne "clk"} {
            lappend inputs $port
        }
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set pins [dict create]
    foreach cell $cells {
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne "clk"} continue
        dict set pins [get_full_name $pin] $pin
    }
    return [dict values $pins]
}

# The farthest port register from the mean clock arrival, as {offset pin}
# A pin's arrival is the mean of its early and late arrival. So taken, the tenth attempt's final database gave
# sign-off's figures to 0.1 ps at SS, TT and FF.
proc farthest_port_register {pins} {
    set mean [mean_clock_arrival clk]
    set farthest {0 ""}
    foreach pin $pins {
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        if {abs($arrival - $mean) > abs([lindex $farthest 0])} {
            set farthest [list [expr {$arrival - $mean}] $pin]
        }
    }
    return $farthest
}

# The clock gate above a register clock pin, through the tree's buffers, or ""
proc clock_gate {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
}

# Make the gates of the latest port registers faster, each swap logged in gates
proc pull_port_registers {gates corner} {
    set pins [port_registers]
    puts "TRIM: [llength $pins] port registers"
    set tried [dict create]
    while {[llength $gates] < $::trim_max_gate_swaps} {
        lassign [farthest_port_register $pins] offset pin
        puts [format "TRIM: farthest port register at %s %.1f ps from the mean, %s" $corner $offset [get_full_name $pin]]
        if {$offset <= $::trim_port_late_ps} break
        set gate [clock_gate $pin]
        if {$gate eq ""} {
            puts "TRIM: no clock gate above [get_full_name $pin]; left"
            break
        }
        set name [get_full_name $gate]
        set before [get_property $gate ref_name]
        set after [faster_gate $before]
        if {$after eq "" || [dict exists $tried $name]} {
            puts "TRIM: clock gate $name is $before and has no faster flavour left; left"
            break
        }
        dict set tried $name 1
        swap_cell $gate $after
        set now [lindex [farthest_port_register $pins] 0]
        if {abs($now) >= abs($offset)} {
            swap_cell $gate $before
            puts [format "TRIM: clock gate %s left %s, the farthest port register would be %.1f ps away" $name $before $now]
            break
        }
        lappend gates [list $name $before $after]
        puts [format "TRIM: clock gate %s %s to %s, farthest port register %.1f to %.1f ps at %s" $name $before $after \
            $offset $now $corner]
    }
    return $gates
}

proc write_list {name items} {
    set channel [open $::out/$name w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

proc read_list {name} {
    set channel [open $::out/$name]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not $items ""]
}

# Make swaps read from a list, each on the master that the list gives
proc apply_swaps {swaps} {
    foreach swap $swaps {
        lassign $swap name before after
        set inst [instance $name]
        if {[get_property $inst ref_name] ne $before} {
            error "TRIM: $name is not $before on the ECO's database"
        }
        swap_cell $inst $after
    }
}

# The next slower flavour of a master, or "" for none
proc slower_master {name} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
        return ""
    }
    set next [dict get {SL L L R R ""} $flavour]
    if {$next eq ""} {
        return ""
    }
    return ${base}_ASAP7_75t_$next
}

# Nets with a routed wire, to show that the swaps kept every wire
proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# The data-path cells of a path that a swap may slow, from the endpoint back
proc path_candidates {path_end} {
    set candidates {}
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} continue
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[regexp $::trim_fixed_cells $cell] || [slower_master $cell] eq ""} continue
        lappend candidates $inst
    }
    return $candidates
}

# An instance by its full name; the names hold brackets, which a pattern would read as a bus index
proc instance {name} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "TRIM: no instance $name"
    }
    return $inst
}

# Slew and capacitance violations, the scan enable's net included, as the ECO counts them
proc electrical_violations {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

# Give an instance another master
proc swap_cell {inst master} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq ""} {
        error "TRIM: no master $master for [get_full_name $inst]"
    }
    replace_cell $inst $lib_cell
}

# The worst setup slack through an instance's output pins
proc cell_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Run the passes, one corner each
if {![info exists ::env(FLOW_PASS)]} {
    foreach pass {gates fast slow report} {
        run_pass flow/trim.tcl $pass
    }
    exit
}

switch $::env(FLOW_PASS) {
    gates {
        # Choose clock gate swaps at SS on the ECO's wires
        load_corner_stage eco slow {read_spef -corner slow $::out/eco.spef}
        write_list trim_gates.txt [pull_port_registers {} SS]
    }
    fast {
        # Choose more clock gate swaps, then hold swaps, at FF on the ECO's wires
        load_corner_stage eco fast {read_spef -corner fast $::out/eco.spef}
        report_closure trim_before_fast
        set gates [read_list trim_gates.txt]
        apply_swaps $gates
        set gates [pull_port_registers $gates FF]
        write_list trim_gates.txt $gates
        puts "TRIM: [llength $gates] clock gate swaps chosen at SS and FF"
        report_closure trim_gates_fast
        set swaps {}
        set tried [dict create]
        while {[sta::worst_slack -min] < $trim_hold_target_ps && [llength $swaps] < $trim_max_swaps} {
            set path_ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $trim_hold_target_ps]
            set swapped 0
            foreach path_end $path_ends {
                set endpoint [get_property $path_end endpoint]
                set slack [get_property $path_end slack]
                foreach inst [path_candidates $path_end] {
                    set name [get_full_name $inst]
                    if {[dict exists $tried $name]} continue
                    dict set tried $name 1
                    set before [get_property $inst ref_name]
                    set after [slower_master $before]
                    swap_cell $inst $after
                    set now [get_property $endpoint slack_min]
                    if {$now <= $slack} {
                        swap_cell $inst $before
                        continue
                    }
                    lappend swaps [list $name $before $after]
                    puts [format "TRIM: %s %s to %s, hold at %s %.1f to %.1f ps" $name $before $after \
                        [get_full_name $endpoint] $slack $now]
                    set swapped 1
                    break
                }
                if {$swapped} break
            }
            if {!$swapped} {
                puts "TRIM: no cell left to swap on the paths under $trim_hold_target_ps ps"
                break
            }
        }
        write_list trim_swaps.txt $swaps
        puts "TRIM: [llength $swaps] swaps chosen at FF"
        report_closure trim_chosen_fast
    }
    slow {
        # Make the swaps that keep setup at SS, and write the database
        load_corner_stage eco slow {read_spef -corner slow $::out/eco.spef}
        report_closure trim_before_slow
        set wired [wired_nets]
        set violations [electrical_violations]
        set setup_floor [expr {min([sta::worst_slack -max], $trim_setup_margin_ps)}]
        set gates {}
        foreach swap [read_list trim_gates.txt] {
            lassign $swap name before after
            apply_swaps [list $swap]
            set slack [sta::worst_slack -max]
            if {$slack < $setup_floor} {
                swap_cell [instance $name] $before
                puts [format "TRIM: clock gate %s left %s, worst setup at SS %.1f ps under %.1f ps" $name $before $slack \
                    $setup_floor]
                continue
            }
            lappend gates $swap
        }
        write_list trim_gates.txt $gates
        lassign [farthest_port_register [port_registers]] offset pin
        puts [format "TRIM: %d clock gate swaps made, farthest port register at SS %.1f ps from the mean, %s" \
            [llength $gates] $offset [get_full_name $pin]]
        set kept {}
        foreach swap [read_list trim_swaps.txt] {
            lassign $swap name before after
            set inst [instance $name]
            if {[get_property $inst ref_name] ne $before} {
                error "TRIM: $name is not $before on the ECO's database"
            }
            swap_cell $inst $after
            set slack [cell_setup_slack $inst]
            if {$slack < $trim_setup_margin_ps} {
                swap_cell $inst $before
                puts [format "TRIM: %s left %s, setup at SS %.1f ps under %d ps" $name $before $slack \
                    $trim_setup_margin_ps]
                continue
            }
            lappend kept $swap
        }
        if {[wired_nets] != $wired} {
            error "TRIM: the swaps changed the routed wires ($wired nets wired before, [wired_nets] after)"
        }
        if {[electrical_violations] > $violations} {
            error "TRIM: the swaps raised the slew and capacitance violations at SS from $violations to\
                [electrical_violations]"
        }
        write_list trim_swaps.txt $kept
        puts "TRIM: [llength $kept] hold swaps made, every wire kept ($wired nets), $violations slew and capacitance\
            violations at SS before and after"
        report_closure trimmed_slow
        write_db $::out/trimmed.odb
        puts "Wrote $::out/trimmed.odb"
    }
    report {
        # Report FF on the trimmed database
        load_corner_stage trimmed fast {read_spef -corner fast $::out/eco.spef}
        report_closure trimmed_fast
        lassign [farthest_port_register [port_registers]] offset pin
        puts [format "TRIM: farthest port register at FF %.1f ps from the mean, %s" $offset [get_full_name $pin]]
        if {[sta::worst_slack -min] < 0} {
            puts [format "TRIM: hold %.1f ps at FF after the swaps; sign-off will fail on it" [sta::worst_slack -min]]
        }
    }
}
