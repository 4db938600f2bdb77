# Settings and procedures from the clock tree on
source flow/common.tcl

# Fast corner Liberty (FF at 0.77 V and 0 C)
# The kit has two releases of one FF library, so each slow file is mapped to its own release rather than found by
# pattern.
set fast_libs [lmap file $slow_libs {string map {_SS_ _FF_} $file}]

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_estimate_layer M5
# Tree builder: a buffer at least every 40 um of trunk, leaf clusters at most 40 um across, no dummy loads
set clock_tree_args {-distance_between_buffers 40 -sink_clustering_max_diameter 40 -dont_use_dummy_load}
# A clock gate is moved to a tree net at most this far away
set clock_gate_reach_um 40
# A leaf buffer farther than this from the centre of its registers is moved there
set clock_leaf_reach_um 10

# Clock trunk
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_spacing_um 80
set clock_tap_sinks 300
set clock_tap_rounds 10
set clock_rib_taps 3
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set clock_pad_step_ps 16
set clock_trunk_width_um 0.032
set clock_trunk_spacing_rule_um 0.064
# The trunk and ribs are routed alone on these layers
set clock_trunk_layers M6-M7

# Timing repair
# Before routing the margins cover the shift to the extracted route. The ECO repairs on extracted wires and
# needs only what its own incremental route moves.
set hold_margin_ps 12
set eco_setup_margin_ps 5
set eco_hold_margin_ps 10
set eco_slew_margin_percent 5

# Read both corners' views, the macros' typical views in each
proc read_kit_corners {} {
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

# Switch to another mode's constraints
# Deleting the clocks of the mode read before also removes the port delays that count from them.
proc read_mode {sdc} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
    foreach clock [all_clocks] {
        delete_clock $clock
    }
    read_constraints $sdc
}

# Load a stage after the clock tree
proc load_closure_stage {stage {parasitics {}}} {
    read_kit_corners
    read_db $::out/$stage.odb
    set_parasitics
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    uplevel #0 $parasitics
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_dont_use $::place_dont_use
    if {$::calibrate_estimates && ![regexp {spef|extract|read_routed} $parasitics]} {
        derate_header_pool
        derate_gate_enables
    }
}

# Repair slew, capacitance and fanout, the scan enable's tree too
# Both modes hold the scan enable constant, so repair_design leaves its net unjudged; sign-off's electrical check
# reads it, and after the second full pass's ECO 32 scan-enable pins in the reclaim unit were over the slew limit
# at SS. The case analysis is lifted for the repair and set again as the functional constraints have it.
proc repair_electrical {{margin ""}} {
    if {$margin eq ""} {
        set margin $::slew_margin_percent
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $margin -cap_margin $margin -max_wire_length $::max_wire_length_um
    set_case_analysis 0 [get_ports scan_en]
}


# Repair hold with the input ports' wires held
# On the routed database of commit 6f5a426 the hold repair had put a BUFx2 between each of five sg0_rtn_data ports
# and its port buffer, so that the port drove that hold buffer alone, and the views check read those ports' slacks
# up to 7.8 ps from flat timing at SS (limit 7 ps). The wire from each data input to its port buffer is held while
# hold is repaired, so that the repair buffers after the port buffer and every input drives the BUFx4 that
# buffer_ports placed at its pin. Nets that were already held stay held.
proc repair_hold {args} {
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "Hold repair with [llength $held] input port nets held"
    set status [catch {repair_timing -hold {*}$args} message options]
    foreach net $held {
        $net setDoNotTouch 0
    }
    return -options $options $message
}

# Global routing resources
# The lowest layers also carry the cells' pin access and the rails' vias, so their capacity is cut the most.
proc set_routing_adjustments {} {
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.2
}

# Report setup and hold at both corners
proc report_closure {stage} {
    report_setup $stage
    set report $::out/reports/${stage}_hold.rpt
    tee -file $report -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end}
    tee -file $report -append -quiet {report_checks -path_delay min -fields {slew cap input_pin fanout} -digits 1}
    puts "$stage: hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps"
}

# Repair and report one corner a session
# With both corners loaded, the timer gives clk_axi the slow corner's latency up to the divider's gate at the fast
# corner too, and no common-path credit at either, as sign-off does not. Stages that repair or judge hold load one.
proc read_kit_corner {corner} {
    define_corners $corner
    set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
    foreach lib [concat $libs $::macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# The constraints count port delays from the register whose clock arrives nearest the mean, chosen when they are
# read, so the wire parasitics that the session times with are set first: read later, they left a register chosen
# on a tree without wires, and the flow's hold slack at the return-bus port registers read about 30 ps better than
# sign-off's (second full pass). The argument is the script that sets them.
proc load_corner_stage {stage corner {parasitics {}}} {
    read_kit_corner $corner
    read_db $::out/$stage.odb
    set_parasitics
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    uplevel #0 $parasitics
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_dont_use $::place_dont_use
    if {$::calibrate_estimates && ![regexp {spef|extract|read_routed} $parasitics]} {
        derate_header_pool
        derate_gate_enables
    }
}

# Start a pass of the running stage in a session of its own, with its output in the log
proc run_pass {script pass} {
    puts "Starting pass $pass of $script"
    set ::env(FLOW_PASS) $pass
    exec openroad -no_init -exit $script >@ stdout 2>@ stderr
    unset ::env(FLOW_PASS)
}

# Least setup slack at FF that hold repair at FF may leave
# A session with FF alone cannot see setup at SS. Hold buffers added at FF took about three times as much slack
# at SS as at FF in the repair after the tree, so a path left with this much at FF should still meet SS.
set fast_hold_setup_margin_ps 200
