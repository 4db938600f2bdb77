# Clock tree
source flow/closure.tcl
read_kit_corners
read_db $out/stitched.odb
set_parasitics
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set_dont_use $place_dont_use

# Estimate clock wires on the trunk's layer
# The platform's clock estimate (51 ohm/um) is the resistance of the lowest layers, while the tree is routed on M4
# to M7, so insertion would read about half again too long.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock pins off the clocks
# The tree builder would put the macros on a tree of their own, clocked well before the registers that they
# exchange data with. They are hung on the register tree's nearest leaf once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "Disconnected [llength $macro_clocks] macro clock pins"

# Build the tree
# On the global routes, trunk wires of up to 250 um between buffers and leaf clusters spread over 90 um delayed
# some leaves by 130 ps more than their neighbours, which the placement estimate did not show.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    {*}$clock_tree_args -repair_clock_nets

# Buffer the clock at its pin
# The tree's root buffer is placed at the centre of its sinks, so without a buffer at the pin the port's weak
# driver would charge the wire from the southwest corner to the centre.
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets clk] -buffer_name clk_pin_buffer
set pin_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set core [$block getCoreArea]
$pin_buffer setLocation [$core xMin] [$core yMin]
$pin_buffer setPlacementStatus PLACED
puts "Placed [$pin_buffer getName] at the clock pin's corner"
estimate_parasitics -placement

# Bypass the tree builder's delay buffers
# They balance the register tree against the tree that it builds for the clock gates, which is moved below, and
# chain about 450 ps in front of the divider's gate. Each is removed and its loads joined to its input net.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $inst
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbNet_destroy $output
    incr bypassed
}
puts "Bypassed $bypassed delay buffers"
estimate_parasitics -placement

# Read the tree's latencies
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)
estimate_parasitics -placement

# Walk a clock net down through buffers
# Returns the nets passed, the register and macro clock pins reached and the clock gates met, which end a branch.
proc walk_tree {net} {
    set nets {}
    set registers {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend gates $iterm
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend registers $iterm
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $nets $registers $gates]
}

proc arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Move each clock gate to the tree net that balances its branch
# The tree builder clocks the gates about as late as the ungated registers, so the gated registers came out one
# gate and two buffer levels (about 110 ps) late. Each gate is moved to the tree point, within reach, whose
# arrival plus an estimate of the added wire (0.15 ps/um) is nearest the ungated registers' mean arrival less its
# branch's delay. On the placement estimate the points are the tree's buffer outputs and every gate moves; on the
# global routes they are the tree's load pins, whose arrival includes the wire to them, and a gate moves only when
# that brings it more than 5 ps nearer.
set dbu [$block getDbUnitsPerMicron]
proc balance_gates {points min_gain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [walk_tree [[$block findBTerm clk] getNet]] tree_nets registers gates
    set target [mean_arrival $registers]
    puts [format "Ungated clock pins: %d, mean arrival %.1f ps, %d clock gates" [llength $registers] $target \
        [llength $gates]]
    set candidates {}
    foreach net $tree_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == ($points eq "outputs")} {
                lassign [$iterm getAvgXY] found x y
                lappend candidates [list $net [arrival $iterm] $x $y]
            }
        }
    }
    set moves {}
    foreach gate $gates {
        lassign [walk_tree [[[$gate getInst] findITerm GCLK] getNet]] branch_nets branch_registers
        if {![llength $branch_registers]} continue
        set now [arrival $gate]
        set depth [expr {[mean_arrival $branch_registers] - $now}]
        set wanted [expr {$target - $depth}]
        lassign [$gate getAvgXY] found gate_x gate_y
        if {$points eq "outputs"} {
            lassign {"" 0 0} best best_miss best_distance
        } else {
            lassign [list [$gate getNet] [expr {abs($now - $wanted)}] 0] best best_miss best_distance
        }
        set stay_miss $best_miss
        foreach candidate $candidates {
            lassign $candidate net net_arrival x y
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            if {$distance > $::clock_gate_reach_um} continue
            set miss [expr {abs($net_arrival + 0.15 * $distance - $wanted)}]
            if {$best eq "" || $miss < $best_miss - $min_gain} {
                lassign [list $net $miss $distance] best best_miss best_distance
            }
        }
        if {$best eq ""} {
            error "no tree net within $::clock_gate_reach_um um of [[$gate getInst] getName]"
        }
        puts [format "%-48s at %5.1f ps, branch %5.1f ps, wanted %5.1f ps, on %s (%.0f um, %.1f ps off)" \
            [[$gate getInst] getName] $now $depth $wanted [$best getName] $best_distance $best_miss]
        if {$best ne [$gate getNet]} {
            lappend moves [list $gate $best]
        }
    }
    foreach move $moves {
        lassign $move gate net
        $gate disconnect
        $gate connect $net
    }
    puts "Moved [llength $moves] clock gates"
}
balance_gates outputs 0

# Remove tree buffers left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr found
        incr removed
    }
}
puts "Removed $removed tree buffers left without loads"
estimate_parasitics -placement

# Give each SRAM clock pin a leaf buffer of its own
# A macro clock pin loads 25 fF, as much as a whole leaf of registers, so a pin hung on a register leaf came out
# 150 ps late. Its own buffer takes the input of the nearest leaf buffer, one that drives only registers, and is
# placed beside the pin.
lassign [walk_tree [[$block findBTerm clk] getNet]] tree_nets
set leaf_buffers {}
foreach net $tree_nets {
    set registers 0
    set others 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$driver ne "" && $registers && !$others} {
        lappend leaf_buffers $driver
    }
}
set count 0
foreach pair $macro_clocks {
    lassign $pair iterm net_name
    if {$net_name ne "clk"} {
        error "[[$iterm getInst] getName] was clocked by $net_name, not by the ungated clock"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            lassign [list $leaf $distance] best best_distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr count
}
estimate_parasitics -placement

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_setup clock_tree

# Double width and spacing on the trunk
# The plan's trunk is double width: at about 20 ohm/um on M4 and M5, the wire, not the buffers, set the delay of
# the upper levels. Every clock net that drives no register or macro pin gets the rule.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && ([$master isSequential] || [$master isBlock])} {
            set leaf 1
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "Trunk nets with double width and spacing: $trunk"

# Balance the clock gates again on the global routes
# Routed wires run longer than the placement estimate's, and unevenly, so the gates are moved once more with the
# arrivals that the global routes give, and the moved nets routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments
global_route
estimate_parasitics -global_routing
report_clock_skew
global_route -start_incremental
balance_gates loads 5
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew
write_stage clock_tree

