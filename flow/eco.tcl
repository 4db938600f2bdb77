# Repair on the routed database
source flow/closure.tcl

# The route sessions' outcome: clean, retry, or the count of violations
proc read_status {} {
    set channel [open $::out/eco_route_status.txt]
    set status [string trim [read $channel]]
    close $channel
    return $status
}

proc write_status {status} {
    set channel [open $::out/eco_route_status.txt w]
    puts $channel $status
    close $channel
}

# Run the passes, one corner each
# Hold at FF is repaired first and slew, capacitance, setup and hold at SS after it, so that the last changes are
# judged at the corner that binds them. Both passes change the database before one detailed route, because a
# detailed route on this block costs as much as routing it afresh.
# The route runs in sessions of its own. When the router stops with DRT-1231 (a pin without an access point, on a
# net that the repair did not touch), the next session destroys that net's wire too and routes again, from the
# database as the repair left it; a session whose route stopped is never written. If three sessions stop so, or a
# route ends with violations in the router's report, a last session destroys every signal wire, keeps the guides
# and routes the whole block. Two last sessions extract and report one corner each.
if {![info exists ::env(FLOW_PASS)]} {
    foreach pass {extract fast slow} {
        run_pass flow/eco.tcl $pass
    }
    file delete -force $out/eco_route_nets.txt $out/eco_route_status.txt
    set status retry
    for {set attempt 1} {$attempt <= 3 && $status eq "retry"} {incr attempt} {
        run_pass flow/eco.tcl route
        set status [read_status]
        puts "ECO route session $attempt: $status"
    }
    if {$status ne "clean"} {
        run_pass flow/eco.tcl reroute
        set status [read_status]
        puts "ECO route of the whole block: $status"
    }
    foreach pass {final report} {
        run_pass flow/eco.tcl $pass
    }
    exit
}
set pass $::env(FLOW_PASS)

# Extract the routed wires and read them for one corner
proc extract {spef corner} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$spef.spef
    read_spef -corner $corner $::out/$spef.spef
}

# Report timing, slew and capacitance
proc report_eco {stage} {
    report_closure $stage
    tee -file $::out/reports/${stage}_electrical.rpt -quiet \
        {report_check_types -max_slew -max_capacitance -violators -digits 1}
    puts [format "%s: %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# Record every instance's master, place, nets and placement status
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
        }]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            $nets [$inst getPlacementStatus]]
    }
    return $state
}

# Repair, legalize and give the changed nets guides
# Every cell that the repair did not touch is locked while the new and changed ones are legalized, so that only
# those move. The wires of every net on a new, changed or removed cell are destroyed, and the incremental global
# route gives those nets guides, so the detailed router routes them and leaves the other wires in place.
proc repair_round {repairs} {
    set block [ord::get_db_block]
    set before [snapshot]
    set_routing_adjustments
    global_route -start_incremental
    uplevel #0 $repairs

    # Lock the cells that the repair left alone
    set after [snapshot]
    set changed [dict create]
    dict for {name record} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange $record 0 3]} {
            dict set changed $name 1
        } elseif {[lindex $record 4] ni {NONE UNPLACED}} {
            [$block findInst $name] setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name record} $after {
        if {![dict exists $changed $name] && [lindex $record 4] ni {NONE UNPLACED}} {
            [$block findInst $name] setPlacementStatus [lindex $record 4]
        }
    }
    check_placement -verbose

    # Destroy the wires of the nets on changed cells
    set nets [dict create]
    set removed 0
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            incr removed
        } elseif {![dict exists $changed $name]} {
            continue
        }
        foreach net [lindex $record 3] {
            dict set nets $net 1
        }
    }
    dict for {name flag} $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    set destroyed 0
    dict for {name flag} $nets {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO: [dict size $changed] new or changed cells, $removed removed, wires of $destroyed nets destroyed"
    global_route -end_incremental -congestion_report_file $::out/reports/eco_congestion.rpt
    global_connect
}

# Route the changed nets
# Nets named by an earlier session's DRT-1231 lose their wires first. A route that stops with DRT-1231 adds the
# nets of the pins that it names to that list, and the session ends without writing the database.
proc route_round {stage} {
    set block [ord::get_db_block]
    set listed {}
    if {[file exists $::out/eco_route_nets.txt]} {
        set channel [open $::out/eco_route_nets.txt]
        set listed [split [string trim [read $channel]] "\n"]
        close $channel
    }
    foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: listed net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            puts "ECO: destroying the wire of $name, named by DRT-1231 in an earlier session"
            odb::dbWire_destroy [$net getWire]
        }
    }
    set unrouted 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] < 2} continue
        incr unrouted
        if {![llength [$net getGuides]]} {
            incr unguided
        }
    }
    puts "$stage: $unrouted nets to route, $unguided of them without guides"
    set report $::out/reports/${stage}_drc.rpt
    file delete -force $report
    set route_log ""
    if {[catch {tee -variable route_log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]} \
            message]} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {![llength $pins]} {
            error $message
        }
        set channel [open $::out/eco_route_nets.txt a]
        foreach {line pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            set net [[$inst findITerm [file tail $pin]] getNet]
            puts "ECO: DRT-1231 at $pin; the next session destroys the wire of [$net getName]"
            puts $channel [$net getName]
        }
        close $channel
        write_status retry
        exit
    }
    set violations 0
    if {![file exists $report]} {
        error "ECO: the router wrote no report $report"
    }
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "$stage: $violations routing violations in the router's report"
    write_status [expr {$violations ? "violations $violations" : "clean"}]
}

# Read the routed wires over the placement estimate
# The nets that an earlier pass changed have lost their wires, and their parasitics in the SPEF are out of date,
# so they are estimated from placement again.
proc read_routed {spef corner} {
    estimate_parasitics -placement
    read_spef -corner $corner $::out/$spef.spef
    set estimated 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] < 2} continue
        est::estimate_parasitic_net [get_nets [$net getName]]
        incr estimated
    }
    puts "Read $spef.spef at $corner, $estimated nets without wires estimated from placement"
}

switch $pass {
    extract {
        # Extract the routed database and report SS
        load_corner_stage routed slow {extract routed slow}
        report_eco eco_before_slow
    }
    fast {
        # Repair hold at FF
        # This session cannot see setup at SS, so a hold buffer may not take FF setup slack below a margin. On the
        # routed database of the first pass, no path had less than 108 ps of setup slack at FF while SS missed by
        # 156 ps.
        load_corner_stage routed fast {read_routed routed fast}
        report_eco eco_before_fast
        repair_round {
            repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $fast_hold_setup_margin_ps
        }
        report_eco eco_fast_repaired
        write_stage eco_fast
    }
    slow {
        # Repair slew, capacitance, setup and hold at SS
        load_corner_stage eco_fast slow {read_routed routed slow}
        report_eco eco_slow_before_repair
        repair_round {
            repair_electrical
            repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
            repair_timing -hold -hold_margin $hold_margin_ps
        }
        report_eco eco_slow_repaired
        write_stage eco_repaired
    }
    route {
        # Route both passes' changes
        load_closure_stage eco_repaired
        route_round eco
        write_stage eco_routed
    }
    reroute {
        # Route the whole block again on its guides
        load_closure_stage eco_repaired
        set destroyed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "ECO: wires of $destroyed nets destroyed, guides kept"
        route_round eco_reroute
        write_stage eco_routed
    }
    final {
        # Extract, check antennas and report SS
        load_corner_stage eco_routed slow {extract eco slow}
        check_antennas -report_file $out/reports/eco_antennas.rpt
        report_eco eco
        write_stage eco
    }
    report {
        # Report FF on the final wires
        load_corner_stage eco fast {read_spef -corner fast $::out/eco.spef}
        report_eco eco_fast
    }
}
