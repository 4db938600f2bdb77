# Timing repair after the clock tree
source flow/closure.tcl

# Run the passes, one corner each
# Setup and hold at SS come first and hold at FF second. The last pass repairs setup at SS again without removing
# buffers, because the fast pass cannot see it, and a fourth session only reports FF. Each pass reads the database
# that the one before it wrote.
if {![info exists ::env(FLOW_PASS)]} {
    foreach pass {slow fast final report} {
        run_pass flow/cts.tcl $pass
    }
    exit
}
set pass $::env(FLOW_PASS)

# Chain links by clock leaf
proc clock_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_wire {members} {
    set wire 0
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        set a [$from getBBox]
        set b [$to getBBox]
        set wire [expr {$wire + abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    }
    return $wire
}

proc cross_links {members} {
    set count 0
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        if {[clock_leaf $from] ne [clock_leaf $to]} {
            incr count
        }
    }
    return $count
}

set placement_estimate {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}

switch $pass {
    slow {
        load_corner_stage clock_tree slow $placement_estimate
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]

        # Order each chain's links within clock leaves
        # A link between two leaves sees their skew. On the tree of commit 205f352, 4,993 of the 11,667 links
        # crossed leaves and held 890 of the 2,501 hold misses at FF, while links inside one leaf held none. The
        # stitch stage cannot see the leaves, so here, within each half band of a chain (east along the lower
        # half, west along the upper), the flops of one leaf are taken together, leaves in the order of their
        # mean position along the way. The chain's first and last flops stay where the stitch stage put them.
        lassign {0 0 0 0} cross_before cross_after wire_before wire_after
        for {set chain 0} {$chain < 16} {incr chain} {
            set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set buffer [[lindex [$input getITerms] 0] getInst]
            set link [[$buffer findITerm Y] getNet]
            set members {}
            while {1} {
                set next ""
                foreach iterm [$link getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next [$iterm getInst]
                    }
                }
                if {$next eq ""} break
                lappend members $next
                set link [[$next findITerm QN] getNet]
            }
            incr cross_before [cross_links $members]
            incr wire_before [scan_wire $members]

            # Split the chain where it turns west
            set middle [lrange $members 1 end-1]
            set turn 0
            for {set index 0} {$index < [llength $middle]} {incr index} {
                if {[centre_x [lindex $middle $index]] > [centre_x [lindex $middle $turn]]} {
                    set turn $index
                }
            }

            # Group each half by leaf
            set ordered [lrange $members 0 0]
            foreach half [list [lrange $middle 0 $turn] [lrange $middle $turn+1 end]] direction {1 -1} {
                set groups [dict create]
                foreach inst $half {
                    dict lappend groups [clock_leaf $inst] [list $inst [expr {$direction * [centre_x $inst]}]]
                }
                set keyed {}
                dict for {leaf group} $groups {
                    set sum 0
                    foreach member $group {
                        incr sum [lindex $member 1]
                    }
                    lappend keyed [list [expr {double($sum) / [llength $group]}] [lsort -integer -index 1 $group]]
                }
                foreach item [lsort -real -index 0 $keyed] {
                    foreach member [lindex $item 1] {
                        lappend ordered [lindex $member 0]
                    }
                }
            }
            lappend ordered [lindex $members end]
            incr cross_after [cross_links $ordered]
            incr wire_after [scan_wire $ordered]

            # Connect the links in the new order
            set link [[$buffer findITerm Y] getNet]
            foreach inst $ordered {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $link
                set link [[$inst findITerm QN] getNet]
            }
        }
        puts [format "Scan links across clock leaves: %d before, %d after; scan wire %.0f um before, %.0f um after" \
            $cross_before $cross_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
        estimate_parasitics -placement
        report_closure cts_slow_before_repair

        # Repair setup, then hold at SS
        # The functional constraints also time the scan inputs' hold checks, whose arcs do not depend on the scan
        # enable, so the chain links are repaired here too.
        repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
        repair_hold -hold_margin $hold_margin_ps
        detailed_placement
        estimate_parasitics -placement
        report_closure cts_slow_pass
        write_stage cts_slow
    }
    fast {
        # Repair hold at FF
        load_corner_stage cts_slow fast $placement_estimate
        estimate_parasitics -placement
        report_closure cts_fast_before_repair
        repair_hold -hold_margin $hold_margin_ps
        detailed_placement
        estimate_parasitics -placement
        report_closure cts_fast_pass
        write_stage cts_fast
    }
    final {
        # Repair setup at SS again, keeping the hold buffers
        load_corner_stage cts_fast slow $placement_estimate
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
        detailed_placement

        # Check and report SS
        estimate_parasitics -placement
        check_placement -verbose
        global_connect
        check_supplies placed
        report_clock_skew
        report_closure cts
        write_stage cts
    }
    report {
        # Report FF
        load_corner_stage cts fast $placement_estimate
        estimate_parasitics -placement
        report_clock_skew
        report_closure cts_fast
    }
}
