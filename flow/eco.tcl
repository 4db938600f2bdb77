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

# Record of a finished round: the stage's input digest, the digest of its routed database, and the route's status
proc round_digest {file} {
    return [lindex [exec sha256sum $file] 0]
}

proc read_round {round} {
    set file $::out/eco_round_$round.txt
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set record [string trim [read $channel]]
    close $channel
    return $record
}

proc write_round {round record} {
    set channel [open $::out/eco_round_$round.txt w]
    puts $channel $record
    close $channel
}

# Route the repairs incrementally, in up to eco_route_sessions sessions
proc route_sessions {} {
    file delete -force $::out/eco_route_nets.txt $::out/eco_route_status.txt
    set status retry
    for {set attempt 1} {$attempt <= $::eco_route_sessions && $status eq "retry"} {incr attempt} {
        run_pass flow/eco.tcl route
        set status [read_status]
        puts "ECO route session $attempt: $status"
    }
    return $status
}

# Record the final wires' misses at one corner
# The scan enable's case analysis is lifted, so that its nets' slew counts as sign-off counts it.
proc record_misses {corner} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    unset_case_analysis [get_ports scan_en]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    tee -file $::out/reports/eco_misses_${corner}_electrical.rpt -quiet \
        {report_check_types -max_slew -max_capacitance -violators -digits 1}
    set_case_analysis 0 [get_ports scan_en]
    set channel [open $::out/eco_misses_$corner.txt w]
    puts $channel [list $setup $hold $slew $capacitance]
    close $channel
    puts [format "ECO at %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $corner $setup $hold \
        $slew $capacitance]
}

# The misses at the limits in this session's corner, as a list of names; empty when it meets every limit
proc corner_misses {} {
    set misses {}
    if {[sta::worst_slack -max] < 0} {
        lappend misses setup
    }
    if {[sta::worst_slack -min] < 0} {
        lappend misses hold
    }
    unset_case_analysis [get_ports scan_en]
    if {[sta::max_slew_violation_count]} {
        lappend misses slew
    }
    if {[sta::max_capacitance_violation_count]} {
        lappend misses capacitance
    }
    set_case_analysis 0 [get_ports scan_en]
    return $misses
}

# Repair the slew misses that repair_design leaves on the routed wires
# repair_design judges a net on its own placement estimate, so a net whose extracted wire gives its far pins more
# slew than the limit is left as it is: on the routed database of commit 2f7fab7, 13 scan-enable pins at FF (up to
# 330.1 ps) before and after its repair, and on a copy of the fourth attempt's database after the ECO of commit
# 128efe6, 9 slew violations at FF. Each such net gets a buffer halfway between its driver and the centre of its
# missing pins, driving those pins, so that each part of the wire carries about half its resistance and
# capacitance. The timer reads the routed parasitics here, so it names the pins that sign-off's extraction would.
set wire_slew_buffer BUFx4f_ASAP7_75t_L
proc repair_wire_slew {} {
    unset_case_analysis [get_ports scan_en]
    set text ""
    tee -variable text -quiet {report_check_types -max_slew -violators -digits 1}
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads [dict create]
    set parsed 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} continue
        incr parsed
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "ECO: slew miss at port $name, left to the repair"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} {
            puts "ECO: slew miss at driver pin $name, left to the repair"
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "ECO: slew miss at clock pin $name, left to the clock pass"
            continue
        }
        dict lappend loads [$net getName] [list $iterm $name]
    }
    if {$count && !$parsed} {
        error "ECO: $count slew violations, none read from the report"
    }
    set inserted 0
    dict for {name items} $loads {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getAvgXY]
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                set driver [lrange [$bterm getFirstPinLocation] 1 2]
            }
        }
        if {$driver eq ""} {
            puts "ECO: net $name has no driver, its slew misses left"
            continue
        }
        lassign {0 0} sum_x sum_y
        foreach item $items {
            lassign [[lindex $item 0] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count_pins [llength $items]
        set x [expr {([lindex $driver end-1] + $sum_x / $count_pins) / 2.0 / $dbu}]
        set y [expr {([lindex $driver end] + $sum_y / $count_pins) / 2.0 / $dbu}]
        set pins [get_pins [lmap item $items {lindex $item 1}]]
        insert_buffer -load_pins $pins -buffer_cell $::wire_slew_buffer -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew
        incr inserted
        puts [format "ECO: %s drives %d pins over the slew limit; a buffer at (%.1f, %.1f) um drives them" $name \
            $count_pins $x $y]
    }
    puts "ECO: $count slew violations on the routed wires, $inserted buffers inserted halfway"
}

# Repair setup by threshold swaps alone
# A swap keeps the cell's footprint, place and nets, and so its wires, when it is made on the database alone. The
# resizer's swaps cannot be made so: outside an incremental global route the global router's database callback
# crashed on the first swap, and inside one the route's end destroys the wires of every net on a swapped cell (on the
# routed database of commit 6f5a426, 14 swaps left 32 nets to route). So one session finds the swaps inside an
# incremental global route, writes them to a list and ends without writing its database, and the next applies the
# list to the database before any timing. The route is most of the ECO's time: on the third release attempt (commit
# ca5fc4e) each pass of the incremental route over 233 nets took 23 to 26 minutes.
proc unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] >= 2} {
            incr count
        }
    }
    return $count
}

proc find_swaps {} {
    set swaps {}
    set before [sta::worst_slack -max]
    if {[sta::worst_slack -max] < 0} {
        set cells_before [snapshot]
        global_route -start_incremental
        repair_timing -setup -sequence vt_swap -setup_margin $::eco_setup_margin_ps -repair_tns 100 -skip_pin_swap \
            -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
        dict for {name record} [snapshot] {
            if {![dict exists $cells_before $name]} {
                error "ECO: the threshold swaps added cell $name"
            }
            set old [dict get $cells_before $name]
            if {[lrange $old 0 3] eq [lrange $record 0 3]} continue
            if {![threshold_swap $old $record]} {
                error "ECO: the threshold swaps changed $name beyond its flavour"
            }
            lappend swaps [list $name [lindex $record 0]]
        }
    }
    puts [format "ECO: setup by threshold swaps %.1f ps to %.1f ps with %d swaps, to be made on the database" $before \
        [sta::worst_slack -max] [llength $swaps]]
    set channel [open $::out/eco_swaps.txt w]
    foreach swap $swaps {
        puts $channel $swap
    }
    close $channel
}

proc apply_swaps {} {
    set block [ord::get_db_block]
    set unwired [unwired_nets]
    set channel [open $::out/eco_swaps.txt]
    set swaps [split [string trim [read $channel]] "\n"]
    close $channel
    foreach swap $swaps {
        lassign $swap name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "ECO: swap $swap names no cell or master of the database"
        }
        $inst swapMaster $master
    }
    puts "ECO: [llength $swaps] threshold swaps made, nets without wires $unwired before and [unwired_nets] after"
}

# Repair a corner only where it misses a limit
# The margins cover what the ECO's own route moves. A corner that meets every limit on the routed wires is left as it
# is, so that no route follows where none is needed: on the routed database of commit 2f7fab7 the FF pass changed
# 140 cells for its hold margin where the worst hold was +5.2 ps, and the router's first pass over those changes took
# 46 minutes.
proc repair_misses {corner repairs} {
    set misses [corner_misses]
    if {![llength $misses]} {
        puts "ECO at $corner: no miss at the limits, no repair"
        return
    }
    puts "ECO at $corner: [join $misses {, }] missed, repairing"
    uplevel #0 [list repair_round $repairs]
}

# Name the misses that signoff/pending does not list
# The database is written either way, so that sign-off judges the whole layout and a last scripted ECO can start from
# it. On the eighth release attempt this check stopped the stage on 16 slew violations at FF, and the run reached
# neither a GDS nor sign-off.
proc judge_misses {} {
    set channel [open signoff/pending]
    set pending [read $channel]
    close $channel
    set errors {}
    foreach corner {slow fast} {
        set file $::out/eco_misses_$corner.txt
        if {![file exists $file]} {
            error "ECO: no record of the misses at $corner ($file)"
        }
        set channel [open $file]
        lassign [string trim [read $channel]] setup hold slew capacitance
        close $channel
        foreach {miss key text} [list \
                [expr {$setup < 0}] tcu:slack [format "setup %.1f ps" $setup] \
                [expr {$hold < 0}] tcu:slack [format "hold %.1f ps" $hold] \
                [expr {$slew + $capacitance > 0}] tcu:electrical "$slew slew and $capacitance capacitance violations"] {
            if {!$miss} continue
            if {[regexp -line "^$key\\s" $pending]} {
                puts "ECO: $text at $corner, an open item of signoff/pending ($key)"
            } else {
                lappend errors "$text at $corner"
            }
        }
    }
    set channel [open $::out/reports/eco_unlisted_misses.txt w]
    puts $channel [join $errors "\n"]
    close $channel
    if {[llength $errors]} {
        puts "ECO: [join $errors {, }], not in signoff/pending; sign-off will fail on them"
    } else {
        puts "ECO: no miss outside signoff/pending"
    }
}

# Run the passes, one corner each
# The clock leaves are mended first, at TT, where sign-off judges clock slew, because they move clock arrivals.
# Hold at FF is repaired next and slew, capacitance, setup and hold at SS after it, so that the last changes are
# judged at the corner that binds them. Both passes change the database before one route.
# Each round's changes are routed with the whole block on its guides, and the next round repairs on those new wires,
# only where they miss a limit, until a round changes nothing or eco_rounds rounds have run. A whole-block route
# moves every wire, so it can leave misses that the round before it did not see: on the eighth release attempt
# (commit b105d97) the second one took FF hold from +10.0 to +6.4 ps and left 16 slew violations at FF on a net that
# the round before had read within its limit. When a whole-block route does not end clean, the database before it
# stands. Three last sessions extract and report one corner each.
# The incremental route is not tried first (eco_route_sessions 0): it stopped with DRT-1231, at a pin on a net that
# the repair had not changed, in every round of the third full pass and of the fifth to eighth release attempts, and
# each stop cost 10 to 25 minutes before the whole-block route ran anyway.
set eco_route_sessions 0
set eco_rounds 3
if {![info exists ::env(FLOW_PASS)]} {
    # Resume after the last round that an earlier run of the same inputs finished
    # A whole-block route takes 46 to 110 minutes, and a run cut off in a later round would otherwise repeat them.
    set first_round 1
    set status clean
    set inputs_digest [round_digest $out/eco.inputs]
    for {set round $eco_rounds} {$round >= 1} {incr round -1} {
        set record [read_round $round]
        if {[llength $record] == 3 && [lindex $record 0] eq $inputs_digest && [file exists $out/eco_routed.odb] &&
                [lindex $record 1] eq [round_digest $out/eco_routed.odb]} {
            set first_round [expr {$round + 1}]
            set status [lindex $record 2]
            puts "ECO: rounds 1 to $round were finished by an earlier run of the same inputs, route $status"
            break
        }
    }
    if {$first_round == 1} {
        file delete -force {*}[glob -nocomplain $out/eco_round_*.txt]
        foreach pass {extract clock fast slow_swaps slow} {
            run_pass flow/eco.tcl $pass
        }
    }
    for {set round $first_round} {$round <= $eco_rounds && $status ne "kept"} {incr round} {
        if {$round > 1} {
            # Repair on the last route's wires
            file copy -force $out/eco_routed.odb $out/eco_rerouted.odb
            set ::env(ECO_BASE) eco_rerouted
            foreach pass {extract fast slow_swaps slow} {
                run_pass flow/eco.tcl $pass
            }
            unset ::env(ECO_BASE)
        }
        set status [route_sessions]
        if {$status ni {clean kept}} {
            run_pass flow/eco.tcl reroute
            set status [read_status]
        }
        puts "ECO round $round: route $status"
        if {$status in {clean kept}} {
            write_round $round [list $inputs_digest [round_digest $out/eco_routed.odb] $status]
        }
        if {$status eq "kept"} {
            break
        }
        if {$status ne "clean"} {
            if {$round > 1} {
                puts "ECO: the whole-block route of round $round ended $status; the database before it stands"
                file copy -force $out/eco_rerouted.odb $out/eco_routed.odb
            }
            break
        }
    }
    foreach pass {final report report_typical} {
        run_pass flow/eco.tcl $pass
    }
    judge_misses
    exit
}
set pass $::env(FLOW_PASS)

# Clock leaves
# On the routed database of the third full pass (flow of commit de850e9), sign-off read clock slew up to 113.8 ps
# at TT (limit 60 ps) at 43 register clock pins on four leaves below one tap, each driven by a buffer that the
# tree builder left up to 25 um from its registers, the leaf wire routed on the lowest layers; and the return
# registers of port station 7 up to 45.1 ps after the mean clock arrival (limit 5% of the period, 44.45 ps).
# A leaf whose register pins see more slew than clock_pin_slew_ps gets its buffer moved to the centre of its
# loads. The clock gate above each register later than the mean by more than port_late_ps is made one size
# larger: the port registers among them have the limit, and the others only come nearer the mean. One size only,
# and no larger buffers below the gate: on that database at TT, the latest return register of port 7 came 40.8 ps
# after the mean with an ICGx2 (44.6 ps as routed), 41.5 ps with an ICGx3, 42.7 ps with an ICGx4, and later with the
# first buffer below the gate made larger, because each larger cell loads the net above it more.
# A leaf whose loads lie in two groups with more than leaf_split_gap_um between them along one axis is split in two
# instead: a copy of its buffer, driven from the same net, drives the group away from the buffer from that group's
# centre. On the routed database of commit 6f5a426 the leaf clkbuf_4_9__f_clknet_tap_19 drove four header-pool
# registers beside it and four 23 um away, whose pins read 84.2 ps at TT; the move to the centre of all eight left the
# buffer where it was, because the legalizer put it back in the only free sites near, its own.
set clock_pin_slew_ps 50
set leaf_split_gap_um 10
set port_late_ps 38
set clock_gate_upsize {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}

# Report the worst register clock pin slew and the registers far from the mean clock arrival
proc report_clock_pins {stage} {
    set mean [mean_clock_arrival clk]
    lassign {0 "" 0 0} worst worst_pin over late
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $::clock_pin_slew_ps} {
            incr over
        }
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        if {$arrival - $mean > $::port_late_ps} {
            incr late
        }
    }
    puts [format "%s: clock pin slew up to %.1f ps (%s), %d pins over %d ps; %d registers later than the mean (%.1f ps) by more than %d ps" \
        $stage $worst $worst_pin $over $::clock_pin_slew_ps $late $mean $::port_late_ps]
}

# Read a stage at TT with a SPEF
proc load_typical_stage {stage spef} {
    define_corners typical
    foreach file [concat [lmap lib $::slow_libs {string map {_SS_ _TT_} $lib}] $::macro_libs] {
        if {![file exists $file]} {
            error "no typical Liberty $file"
        }
        read_liberty -corner typical $file
    }
    read_db $::out/$stage.odb
    set_parasitics
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    estimate_parasitics -placement
    read_spef -corner typical $::out/$spef.spef
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_dont_use $::place_dont_use
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree's own buffers below the trunk, ribs, taps and gate feeds
proc leaf_buffer {inst} {
    return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] &&
        ![regexp {^(clk_pin_buffer|clkbuf_(trunk|rib|tap|gates)_)} [$inst getName]]}]
}

# The load pins of a leaf net, each with its centre
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

# The widest gap between a leaf's loads along either axis, as {gap axis cut}: the loads on one side of cut form one
# group
proc leaf_gap {loads} {
    set best {0 0 0}
    foreach axis {1 2} {
        set values [lsort -integer [lmap load $loads {lindex $load $axis}]]
        for {set i 1} {$i < [llength $values]} {incr i} {
            set gap [expr {[lindex $values $i] - [lindex $values [expr {$i - 1}]]}]
            if {$gap > [lindex $best 0]} {
                set best [list $gap $axis [expr {([lindex $values $i] + [lindex $values [expr {$i - 1}]]) / 2}]]
            }
        }
    }
    return $best
}

# Place a leaf buffer at the centre of some loads, and note the place for the report after legalization
proc place_at_centre {inst loads} {
    lassign {0 0} sum_x sum_y
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / [llength $loads] - [$box getDX] / 2}]
    set y [expr {$sum_y / [llength $loads] - [$box getDY] / 2}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::leaf_targets [$inst getName] [list $x $y]
    return [expr {double(abs($x - $old_x) + abs($y - $old_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Move the buffers of slow leaves to the centre of their loads, or split a leaf whose loads lie in two groups
proc shorten_clock_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::leaf_targets [dict create]
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $::clock_pin_slew_ps} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver [net_driver $net]
        if {![leaf_buffer $driver]} {
            puts [format "ECO: clock slew %.1f ps at %s, whose driver is no leaf buffer; left" $slew [get_full_name $pin]]
            continue
        }
        dict set drivers [$driver getName] $net
    }
    dict for {name net} $drivers {
        set driver [$block findInst $name]
        set loads [leaf_loads $net]
        lassign [leaf_gap $loads] gap axis cut
        if {$gap <= $::leaf_split_gap_um * $dbu} {
            puts [format "ECO: leaf buffer %s moved %.1f um to the centre of its %d loads" $name \
                [place_at_centre $driver $loads] [llength $loads]]
            continue
        }
        # The group on the far side of the cut from the buffer goes to a copy of it
        set box [$driver getBBox]
        set own [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set far {}
        set near {}
        foreach load $loads {
            if {([lindex $load $axis] < $cut) != ($own < $cut)} {
                lappend far $load
            } else {
                lappend near $load
            }
        }
        set copy [odb::dbInst_create $block [$driver getMaster] ${name}_split]
        set copy_net [odb::dbNet_create $block [$net getName]_split]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        set moved [place_at_centre $copy $far]
        puts [format "ECO: leaf %s split: %d of its %d loads lie %.1f um apart, and go to %s at their centre" \
            [$net getName] [llength $far] [llength $loads] [expr {double($gap) / $dbu}] ${name}_split]
        place_at_centre $driver $near
    }
    return [dict size $drivers]
}

# Report how far legalization took each placed leaf buffer from its place
proc report_leaf_targets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name target} $::leaf_targets {
        lassign [[$block findInst $name] getLocation] x y
        lassign $target tx ty
        puts [format "ECO: leaf buffer %s legalized %.1f um from its place" $name \
            [expr {double(abs($x - $tx) + abs($y - $ty)) / $dbu}]]
    }
}

# Upsize the clock gates of late registers
proc pull_late_registers {} {
    set mean [mean_clock_arrival clk]
    set gates [dict create]
    set late 0
    foreach pin [all_registers -clock_pins] {
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        if {$arrival - $mean <= $::port_late_ps} continue
        incr late
        set driver [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
        while {[leaf_buffer $driver]} {
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver ne "" && [dict exists $::clock_gate_upsize [[$driver getMaster] getName]]} {
            dict set gates [$driver getName] 1
        }
    }
    dict for {name flag} $gates {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set larger [dict get $::clock_gate_upsize $master]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts "ECO: clock gate $name from $master to $larger"
    }
    puts [format "ECO: %d registers later than the mean (%.1f ps) by more than %d ps, below %d clock gates" $late $mean \
        $::port_late_ps [dict size $gates]]
}

# Pull the leaf buffers of late gated subtrees toward their root
# On the seventh release attempt's final database at TT, port station 6's return registers came up to 8 ps after
# port station 5's. The root buffer below that station's return gate drove 16 leaf buffers spread over 47 um, and
# its routed wire to the farthest leaf added 24.7 ps with a 78.5 ps slew, against 4.7 ps at station 5, whose leaves
# lie within 24 um of one another. Where a register is later than the mean by more than port_late_ps, each leaf
# buffer of the subtree root above it, when that root hangs on a clock gate, is moved clock_leaf_pull of the way to
# the root if it lies farther than clock_leaf_pull_um from it. The root net then spans about half as much, and each
# moved leaf's own net, which a BUFx16f drives to a few registers, grows by as much as the root net shrinks.
# Only a subtree whose farthest leaf lies more than clock_leaf_span_um from its root is pulled. On the eighth release
# attempt (commit b105d97), which pulled every late subtree, the first whole-block route read port station 6's
# return registers at TT 8.4 ps earlier than the seventh attempt's final database, and station 5's 8.6 ps later:
# station 5's leaves, at most 14.6 um from their root, moved 5.9 to 7.3 um, and its root net was routed over 62.9 um,
# 19.3 um of it on M6 and M7, instead of 45.6 um. Station 6's farthest leaf lay 27 um from its root, station 7's
# 19.4 um.
set clock_leaf_pull 0.5
set clock_leaf_pull_um 10
set clock_leaf_span_um 20
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pull_late_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_clock_arrival clk]
    set roots [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        if {$arrival - $mean <= $::port_late_ps} continue
        set leaf [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
        if {![leaf_buffer $leaf]} continue
        set root [net_driver [[$leaf findITerm A] getNet]]
        if {![leaf_buffer $root]} continue
        set gate [net_driver [[$root findITerm A] getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
        dict set roots [$root getName] 1
    }
    set moved 0
    set pulled 0
    dict for {name flag} $roots {
        set root [$block findInst $name]
        lassign [centre $root] root_x root_y
        set span 0
        foreach iterm [[[$root findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal] || ![leaf_buffer [$iterm getInst]]} continue
            lassign [centre [$iterm getInst]] x y
            set span [expr {max($span, abs($x - $root_x) + abs($y - $root_y))}]
        }
        if {$span <= $::clock_leaf_span_um * $dbu} {
            puts [format "ECO: subtree of %s left, its farthest leaf %.1f um from it" $name [expr {double($span) / $dbu}]]
            continue
        }
        incr pulled
        foreach iterm [[[$root findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set leaf [$iterm getInst]
            if {![leaf_buffer $leaf] || [dict exists $::leaf_targets [$leaf getName]]} continue
            lassign [centre $leaf] x y
            if {abs($x - $root_x) + abs($y - $root_y) <= $::clock_leaf_pull_um * $dbu} continue
            lassign [$leaf getLocation] old_x old_y
            set new_x [expr {$old_x + round($::clock_leaf_pull * ($root_x - $x))}]
            set new_y [expr {$old_y + round($::clock_leaf_pull * ($root_y - $y))}]
            $leaf setLocation $new_x $new_y
            $leaf setPlacementStatus PLACED
            dict set ::leaf_targets [$leaf getName] [list $new_x $new_y]
            puts [format "ECO: leaf buffer %s moved %.1f um toward its root %s" [$leaf getName] \
                [expr {double(abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu}] $name]
            incr moved
        }
    }
    puts [format "ECO: %d leaf buffers of %d of the %d gated subtrees above registers later than the mean (%.1f ps) by more than %d ps moved toward their root" \
        $moved $pulled [dict size $roots] $mean $::port_late_ps]
}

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

# Whether a cell's change is a threshold swap alone
# The kit's three threshold flavours of a cell have one layout but for the implant layers, so a cell that changed
# only its flavour, in its place and on its nets, keeps its wires.
proc threshold_swap {before after} {
    set pattern {^(.+)_ASAP7_75t_(L|R|SL)$}
    if {[lrange $before 1 3] ne [lrange $after 1 3] || ![regexp $pattern [lindex $before 0] -> base_before] || \
            ![regexp $pattern [lindex $after 0] -> base_after]} {
        return 0
    }
    return [expr {$base_before eq $base_after}]
}

# Repair, legalize and give the changed nets guides
# Every cell that the repair did not touch, or changed by a threshold swap alone, is locked while the new and
# changed ones are legalized, so that only those move. The wires of every net on a new, changed or removed cell are
# destroyed, and the incremental global route gives those nets guides, so the detailed router routes them and leaves
# the other wires in place. The incremental global route also destroys the wires of the nets on swapped cells.
proc repair_round {repairs} {
    set block [ord::get_db_block]
    set before [snapshot]
    set_routing_adjustments
    global_route -start_incremental
    uplevel #0 $repairs

    # Lock the cells that the repair left alone
    set after [snapshot]
    set changed [dict create]
    set swapped 0
    dict for {name record} $after {
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] ne [lrange $record 0 3] && \
                [threshold_swap [dict get $before $name] $record]} {
            incr swapped
        }
        if {![dict exists $before $name] || ([lrange [dict get $before $name] 0 3] ne [lrange $record 0 3] && \
                ![threshold_swap [dict get $before $name] $record])} {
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
    puts "ECO: [dict size $changed] new or changed cells, $removed removed, $swapped threshold swaps in place, wires of\
        $destroyed nets destroyed"
    global_route -end_incremental -congestion_report_file $::out/reports/eco_congestion.rpt
    global_connect
    puts "ECO: [unwired_nets] nets without wires after the incremental global route"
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
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: listed net $name is not in the database"
        }
        # Destroying the listed net's wire alone left the same pin without an access point on the third full
        # pass, so each standard cell on the net is mirrored in its place, which gives its pins new access
        # points, and every net on it is routed again.
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![dict exists $mirror [$inst getOrient]]} continue
            set orient [$inst getOrient]
            lassign [$inst getLocation] x y
            $inst setOrient [dict get $mirror $orient]
            $inst setLocation $x $y
            puts "ECO: [$inst getName] mirrored from $orient to [$inst getOrient]"
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$other getNet]
                }
            }
        }
        foreach other [lsort -unique $nets] {
            if {[$other getWire] ne "NULL"} {
                puts "ECO: destroying the wire of [$other getName], named by DRT-1231 in an earlier session"
                odb::dbWire_destroy [$other getWire]
            }
        }
    }
    if {[llength $listed]} {
        check_placement -verbose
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
    # Nothing changed: the routed wires stand, and the router, whose every pass visits the whole block, is not run
    if {!$unrouted && ![llength $listed]} {
        puts "$stage: no net to route, the router not run"
        write_status kept
        return
    }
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

# The first round repairs the detailed route, a second one the whole block's new route when the first could not
# route its changes incrementally.
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "routed"}]
set fast_from [expr {$base eq "routed" ? "eco_clock" : $base}]
set prefix [expr {$base eq "routed" ? "eco" : "eco_rerouted"}]

switch $pass {
    extract {
        # Extract the routed database and report SS
        load_corner_stage $base slow [list extract $base slow]
        report_eco ${prefix}_before_slow
    }
    clock {
        # Mend the clock leaves at TT
        load_typical_stage routed routed
        report_clock_pins eco_clock_before
        repair_round {
            shorten_clock_leaves
            pull_late_leaves
            pull_late_registers
        }
        report_leaf_targets
        write_stage eco_clock
    }
    fast {
        # Repair slew, capacitance and hold at FF
        # This session cannot see setup at SS, so a hold buffer may not take FF setup slack below a margin. On the
        # routed database of the first pass, no path had less than 108 ps of setup slack at FF while SS missed by
        # 156 ps.
        load_corner_stage $fast_from fast [list read_routed $base fast]
        report_eco ${prefix}_before_fast
        # Hold is repaired, to its margin, only where it misses: on the routed database of commit ca5fc4e the
        # margin repair added 120 cells where slew alone had missed.
        repair_misses FF {
            repair_electrical $eco_slew_margin_percent
            repair_wire_slew
            if {[sta::worst_slack -min] < 0} {
                repair_hold -hold_margin $eco_hold_margin_ps -setup_margin $fast_hold_setup_margin_ps
            }
        }
        report_eco ${prefix}_fast_repaired
        write_stage eco_fast
    }
    slow_swaps {
        # Find the threshold swaps that repair setup at SS; this session writes no database
        load_corner_stage eco_fast slow [list read_routed $base slow]
        find_swaps
    }
    slow {
        # Make the threshold swaps, then repair slew, capacitance, setup and hold at SS
        load_corner_stage eco_fast slow "apply_swaps; read_routed $base slow"
        report_eco ${prefix}_slow_before_repair
        repair_misses SS {
            repair_electrical $eco_slew_margin_percent
            repair_wire_slew
            repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal
            repair_hold -hold_margin $eco_hold_margin_ps
        }
        report_eco ${prefix}_slow_repaired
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
        if {![unwired_nets]} {
            puts "ECO: every net keeps its wire, the router not run"
            write_status kept
            write_stage eco_routed
            exit
        }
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
        # extract_parasitics drops the router's patches from the wires, so the stage's database is the routed one
        # as the route wrote it, and this session only reports. Written after the extraction, the third full
        # pass's database lost them, and sign-off read 6,900 spacing violations and 24,311 V1 enclosure markers.
        file copy -force $out/eco_routed.odb $out/eco.odb
        puts "Wrote $out/eco.odb, a copy of $out/eco_routed.odb"
        load_corner_stage eco_routed slow {extract eco slow}
        check_antennas -report_file $out/reports/eco_antennas.rpt
        report_eco eco
        record_misses slow
    }
    report_typical {
        # Report the clock pins at TT on the final wires
        load_typical_stage eco eco
        report_clock_pins eco_typical
    }
    report {
        # Report FF on the final wires
        load_corner_stage eco fast {read_spef -corner fast $::out/eco.spef}
        report_eco eco_fast
        record_misses fast
    }
}
