# Clock trunk routes and balance
source flow/closure.tcl
source flow/clock.tcl
set pass $::env(FLOW_PASS)

# Route the trunk and ribs alone on M6 and M7
# The router keeps a list of nets to route for the rest of its session, so this session routes nothing else. The
# other nets keep the guides of the first route, which did not count the trunk's tracks.
if {$pass eq "trunk"} {
    load_closure_stage clock_tree_routed
    set_routing_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
    set trunk_nets [trunk_net_names]
    puts "Routing [llength $trunk_nets] trunk and rib nets on $clock_trunk_layers"
    set_nets_to_route $trunk_nets
    global_route
    write_db $out/clock_tree_trunk.odb
    exit
}

# Read the design with its routes
load_closure_stage clock_tree_trunk
set_routing_adjustments
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set ribs [rib_units rib]
set gate_ribs [rib_units gates]
set taps [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clkbuf_tap_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    set inst [$block findInst $name]
    list $inst [[$inst findITerm Y] getNet]
}]
estimate_parasitics -global_routing
report_clock_skew

# Pad the taps and balance the clock gates again on the global routes
# Routed wires run longer than the placement estimate's, and unevenly, so both are corrected with the arrivals that
# the global routes give, and the changed nets routed again. A repeater put in front of a rib or tap changes a trunk
# or rib net, so those passes route with the trunk's layers, and the gates' pass with the flow's.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental
set target [pad_taps $ribs]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach units [list $taps $gate_ribs] {
    global_route -start_incremental
    pad_taps $units $target
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
balance_gates loads 5
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew

# Report the trunk's wire by layer
foreach name [trunk_net_names] {
    set net [$block findNet $name]
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {([$box dx] + [$box dy]) / $dbu}]
    }
    puts "[$net getName] guides by layer (um): $lengths"
}

# Check that every clock gate is still on the tree
lassign [walk_tree $clock_net] tree_nets registers gates
set all_gates [llength [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
if {[llength $gates] != $all_gates} {
    error "[llength $gates] of $all_gates clock gates are reached from the clock pin"
}
puts "Clock pins reached from clk: [llength $registers] registers and SRAM pins, [llength $gates] clock gates"
write_stage clock_tree
