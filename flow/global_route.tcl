# Global routing and repair
source flow/closure.tcl

# Run the passes, one corner each
# The tree stage repairs on placement parasitics, and the global routes then read setup -133.9 ps at SS and hold
# -17.7 ps at FF (flow of commit aca67c8), so setup and hold are repaired again on the global routes, in the order
# of the tree stage. Each repair is routed incrementally: a fresh route of the whole block after the first repair
# moved the undo bank select's wires and took setup from +1.0 ps back to -169.4 ps.
# The whole-block route gives clock nets the flow's clock layers, the trunk's too, so a second session routes the
# trunk and ribs alone on their own layers again, as the tree stage did; the later repairs route only the nets
# that they change, and leave the trunk's guides.
if {![info exists ::env(FLOW_PASS)]} {
    foreach pass {route trunk slow fast final report} {
        run_pass flow/global_route.tcl $pass
    }
    exit
}
set pass $::env(FLOW_PASS)

# Route the nets that a repair changed
proc start_repair {} {
    set_routing_adjustments
    global_route -start_incremental
}

proc end_repair {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

switch $pass {
    route {
        # Route with the tracks of M2 and M3 partly reserved
        load_closure_stage cts
        set_routing_adjustments
        pin_access
        global_route -congestion_report_file $out/reports/congestion.rpt
        estimate_parasitics -global_routing
        report_closure global_route_before_repair

        # Repair slew and capacitance on the routed wires
        global_route -start_incremental
        repair_electrical
        end_repair
        write_stage global_route_all
    }
    trunk {
        # Route the trunk and ribs alone on their layers
        # The router keeps a list of nets to route for the rest of its session, so this session routes nothing else.
        load_closure_stage global_route_all
        source flow/clock.tcl
        set_routing_adjustments
        set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
        set trunk_nets [trunk_net_names]
        if {![llength $trunk_nets]} {
            error "no trunk nets in the database"
        }
        puts "Routing [llength $trunk_nets] trunk and rib nets on $clock_trunk_layers"
        set_nets_to_route $trunk_nets
        global_route
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set lengths {}
        foreach name $trunk_nets {
            foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
                set box [$guide getBox]
                dict incr lengths [[$guide getLayer] getName] [expr {([$box dx] + [$box dy]) / $dbu}]
            }
        }
        puts "Trunk guides by layer (um): $lengths"
        write_stage global_route_routed
    }
    slow {
        # Repair setup, then hold at SS
        load_corner_stage global_route_routed slow {estimate_parasitics -global_routing}
        report_closure global_route_slow_before_repair
        start_repair
        repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
        repair_hold -hold_margin $hold_margin_ps
        end_repair
        report_closure global_route_slow_pass
        write_stage global_route_slow
    }
    fast {
        # Repair slew and capacitance, then hold at FF, keeping the paths that bind setup at SS
        load_corner_stage global_route_slow fast {estimate_parasitics -global_routing}
        report_closure global_route_fast_before_repair
        start_repair
        repair_electrical
        repair_hold -hold_margin $hold_margin_ps -setup_margin $fast_hold_setup_margin_ps
        end_repair
        report_closure global_route_fast_pass
        write_stage global_route_fast
    }
    final {
        # Repair setup at SS again, keeping the hold buffers
        load_corner_stage global_route_fast slow {estimate_parasitics -global_routing}
        start_repair
        repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
        end_repair

        # Add diodes where a net's wire would break the antenna rule
        repair_antennas -iterations 5 -ratio_margin 20
        check_placement -verbose
        check_antennas -report_file $out/reports/global_route_antennas.rpt

        # Report SS and save
        estimate_parasitics -global_routing
        global_connect
        check_supplies placed
        report_clock_skew
        report_closure global_route
        write_stage global_route
    }
    report {
        # Report FF
        load_corner_stage global_route fast {estimate_parasitics -global_routing}
        report_clock_skew
        report_closure global_route_fast
    }
}
