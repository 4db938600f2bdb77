# Clock tree
source flow/closure.tcl
read_kit_corners
read_db $out/stitched.odb
set_parasitics
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $place_dont_use

# Estimate clock wires on the trunk's layer
# The platform's clock estimate (51 ohm/um) is the resistance of the lowest layers, while the tree is routed on M4
# to M7, so insertion would read about half again too long.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock pins off the clocks
# The tree builder would put the macros on a tree of their own, clocked well before the registers that they
# exchange data with. They are hung on the register tree's nearest leaf once it is built.
set macro_clocks {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "Disconnected [llength $macro_clocks] macro clock pins"

# Collect the clock sinks
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
}
puts "Clock sinks on clk: [llength $sinks]"

# Lay out the trunk's route from the core, the macros and the sinks
# It runs from the clock pin east along the south edge to the column west of the macro row, north up that column
# to the mean height of the registers above the row, and east along them.
set core [$block getCoreArea]
set row_west [$core xMax]
set row_top [$core yMin]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set row_west [expr {min($row_west, $x0)}]
    set row_top [expr {max($row_top, $y1)}]
}
lassign {0 0 0 0} column_sum column_count band_sum band_count
foreach sink $sinks {
    lassign $sink iterm x y
    if {$x < $row_west} {
        set column_sum [expr {$column_sum + $x}]
        incr column_count
    }
    if {$y > $row_top} {
        set band_sum [expr {$band_sum + $y}]
        incr band_count
    }
}
set column_x [expr {$column_count ? $column_sum / $column_count : [$core xMin]}]
set spine_y [expr {$band_count ? $band_sum / $band_count : ([$core yMin] + [$core yMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
set route [list [list [$core xMin] $start_y] [list $column_x $start_y] [list $column_x $spine_y] \
    [list [$core xMax] $spine_y]]
puts [format "Trunk route: from (%.1f, %.1f) east to x %.1f, north to y %.1f, east to x %.1f" \
    [expr {double([$core xMin]) / $dbu}] [expr {double($start_y) / $dbu}] [expr {double($column_x) / $dbu}] \
    [expr {double($spine_y) / $dbu}] [expr {double([$core xMax]) / $dbu}]]

# Distance along the trunk's route of the point nearest to (x, y)
proc route_position {x y} {
    set best_distance ""
    set position 0
    set length 0
    foreach from [lrange $::route 0 end-1] to [lrange $::route 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set along_x [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
        set along_y [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
        set distance [expr {abs($x - $along_x) + abs($y - $along_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set position [expr {$length + abs($along_x - $x0) + abs($along_y - $y0)}]
        }
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $position
}

# Point on the trunk's route at a distance along it
proc route_point {position} {
    foreach from [lrange $::route 0 end-1] to [lrange $::route 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$position <= $length} {
            set fraction [expr {$length ? double($position) / $length : 0.0}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set position [expr {$position - $length}]
    }
    return [lindex $::route end]
}

# Move a point off the macros and their halos, to the nearest free side
proc clear_of_macros {x y} {
    set halo [expr {round(($::macro_halo + 1.0) * $::dbu)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        lassign [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set exits [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
        lassign [lindex $exits 0] distance x y
    }
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

# Add a clock buffer at a point, driving a new net
proc add_clock_buffer {master_name name input output_name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [clear_of_macros $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Group the sinks for the taps
# The first groups are strips of equal count along the trunk. They are then refined to the sinks nearest each
# group's centre, which gives the channels between macros and the far end of the column groups of their own.
set positioned [lsort -real -index 3 [lmap sink $sinks {
    lassign $sink iterm x y
    list $iterm $x $y [route_position $x $y]
}]]
set tap_count [expr {max(1, round(double([llength $sinks]) / $clock_tap_sinks))}]
set centres {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set first [expr {$tap * [llength $positioned] / $tap_count}]
    set last [expr {($tap + 1) * [llength $positioned] / $tap_count - 1}]
    lassign {0.0 0.0} sum_x sum_y
    foreach member [lrange $positioned $first $last] {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set size [expr {$last - $first + 1}]
    lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
for {set round 0} {$round < $clock_tap_rounds} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach member $positioned {
        lassign $member iterm x y
        set best 0
        set best_distance ""
        set index 0
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset members $best [concat [lindex $members $best] [list $member]]
    }
    set groups {}
    set centres {}
    foreach group $members {
        if {![llength $group]} continue
        lassign {0.0 0.0} sum_x sum_y
        foreach member $group {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        lappend groups $group
        lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
}

# Place the trunk's repeaters
# The pin buffer sits at the clock pin's corner, so the port's weak driver sees only a few microns of wire. Repeaters
# follow at the spacing that the stage delay derivation gives, up to the last tap.
set tap_positions [lmap centre $centres {route_position {*}$centre}]
set trunk_end [tcl::mathfunc::max {*}$tap_positions]
set spacing [expr {round($clock_trunk_spacing_um * $dbu)}]
set trunk_nets {}
set input $clock_net
for {set segment 0} {$segment * $spacing < $trunk_end} {incr segment} {
    lassign [route_point [expr {$segment * $spacing}]] x y
    set name [expr {$segment ? "clkbuf_trunk_$segment" : "clk_pin_buffer"}]
    set buffer [add_clock_buffer $clock_trunk_buffer $name $input clknet_trunk_$segment $x $y]
    set input [[$buffer findITerm Y] getNet]
    lappend trunk_nets $input
    puts [format "%-16s at (%.1f, %.1f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Branch a tap buffer off a rib for each group and move the group's sinks to it
# Taps hung on the trunk itself, each with its input and branch wire, made the trunk about half again slower per
# 100 um. The taps of each stretch hang instead on ribs of a few taps each, driven by buffers beside the stretch's
# repeater and run along the trunk. The stretch's clock gates hang on a second rib, whose buffer takes the repeater's input, so
# that they are clocked one stage earlier than the taps, about the extra depth of a gated branch. A gate among a
# tap's sinks would also make the tree builder split the tap into a tree for gates and one for registers.
proc add_rib {kind segment input} {
    set block [ord::get_db_block]
    for {set index 0} {[$block findNet clknet_${kind}_${segment}_$index] ne "NULL"} {incr index} {
        set net [$block findNet clknet_${kind}_${segment}_$index]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$kind eq "gates" || $loads < $::clock_rib_taps} {
            return $net
        }
    }
    lassign [route_point [expr {$segment * $::spacing}]] x y
    set name ${kind}_${segment}_$index
    set rib [add_clock_buffer $::clock_trunk_buffer clkbuf_$name $input clknet_$name $x $y]
    return [[$rib findITerm Y] getNet]
}

set taps {}
foreach group $groups position $tap_positions {
    set tap [llength $taps]
    lassign [route_point $position] x y
    set segment [expr {min(int($position / $spacing), [llength $trunk_nets] - 1)}]
    set feed [expr {$segment ? [lindex $trunk_nets [expr {$segment - 1}]] : $clock_net}]
    lassign [route_point [expr {$segment * $spacing}]] rib_x rib_y
    lassign [lindex $centres $tap] centre_x centre_y
    if {abs($centre_x - $rib_x) + abs($centre_y - $rib_y) > $clock_deep_tap_um * $dbu} {
        set rib_net [add_rib deep $segment $feed]
    } else {
        set rib_net [add_rib rib $segment [lindex $trunk_nets $segment]]
    }
    set buffer [add_clock_buffer $clock_trunk_buffer clkbuf_tap_$tap $rib_net clknet_tap_$tap $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            $iterm connect [add_rib gates $segment $feed]
        } else {
            $iterm connect $net
        }
    }
    lappend taps [list $buffer $net]
    puts [format "clkbuf_tap_%-3d at (%.1f, %.1f) on %s, %d sinks centred at (%.1f, %.1f)" $tap \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$rib_net getName] [llength $group] \
        [expr {[lindex $centres $tap 0] / $dbu}] [expr {[lindex $centres $tap 1] / $dbu}]]
}

# Move each gate rib to the centre of its clock gates
# Beside the repeater, the eastern gate rib drove its gates over 120 um of wire, which cost 53 ps and gave 164 ps of
# slew at the gates' clock pins. Its input wire from the repeater is a single branch, which costs less.
foreach net [$block getNets] {
    if {![regexp {^clknet_gates_[0-9]+_[0-9]+$} [$net getName]]} continue
    lassign {0 0 0} sum_x sum_y count
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    $driver setLocation $x $y
    puts [format "%-16s moved to (%.1f, %.1f) among %d clock gates" [$driver getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $count]
}
estimate_parasitics -placement

# Build a tree below each tap and each clock gate
# Only the listed nets get a tree. A gate's output is listed too, or its registers would hang on the gate unbuffered.
set tree_nets [lmap tap $taps {[lindex $tap 1] getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable {*}$clock_tree_args -repair_clock_nets

# Drive the tree builder's leaf buffers from the taps
# Below each tap the tree builder adds a root buffer and a branch level, two buffer delays over some 40 um that the
# tap buffer makes unnecessary. The leaf buffers are moved onto the tap net and the upper levels removed.
set removed 0
foreach tap $taps {
    lassign $tap buffer net
    set pending [list $net]
    set leaves {}
    set upper {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set buffers_only 1
            foreach load [$output getITerms] {
                if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set buffers_only 0
                }
            }
            if {$buffers_only} {
                lappend upper $inst
                lappend pending $output
            } else {
                lappend leaves $inst
            }
        }
    }
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
    }
    foreach inst $upper {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    incr removed [llength $upper]
}
puts "Removed $removed tree buffers above the leaves of the taps"

# Bypass the tree builder's delay buffers
# The taps are balanced by padding below, and the gates by moving them, so no delay buffer is kept.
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

# Pad each rib, tap and gate rib to the latest rib
# The east end of the trunk sets the insertion, so every other rib, and then every tap and gate rib, gets repeaters
# in front of its buffer, as many as bring its registers' mean arrival nearest the latest rib's. The registers of a
# gate rib are those behind its gates. One that comes out late on the global routes loses repeaters the same way.
# New repeaters sit beside the buffer. The parasitics must be estimated again after each pass, since an edited net
# has none until then.
proc tap_arrival {tap} {
    lassign [walk_tree [lindex $tap 1]] nets registers gates
    foreach gate $gates {
        lassign [walk_tree [[[$gate getInst] findITerm GCLK] getNet]] branch_nets branch_registers
        lappend registers {*}$branch_registers
    }
    return [mean_arrival $registers]
}

proc tap_pads {buffer} {
    set block [ord::get_db_block]
    set pads {}
    set net [[$buffer findITerm A] getNet]
    while {1} {
        set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {$driver eq "" || ![string match "[$buffer getName]_pad*" [$driver getName]]} break
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
    return $pads
}

proc pad_taps {taps {target ""}} {
    set block [ord::get_db_block]
    set arrivals [lmap tap $taps {tap_arrival $tap}]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap tap $taps arrival $arrivals {
            expr {$arrival - [llength [tap_pads [lindex $tap 0]]] * $::clock_pad_step_ps}
        }]]
    }
    foreach tap $taps arrival $arrivals {
        set buffer [lindex $tap 0]
        set name [$buffer getName]
        set change [expr {round(($target - $arrival) / $::clock_pad_step_ps)}]
        set pads [tap_pads $buffer]
        for {set count 0} {$count < $change} {incr count} {
            set index 0
            while {[$block findInst ${name}_pad$index] ne "NULL"} {
                incr index
            }
            lassign [$buffer getLocation] x y
            set pad [add_clock_buffer $::clock_pad_buffer ${name}_pad$index [[$buffer findITerm A] getNet] \
                clknet_${name}_pad$index $x $y]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$pad findITerm Y] getNet]
        }
        foreach pad [lrange $pads 0 [expr {-$change - 1}]] {
            set input [[$pad findITerm A] getNet]
            set output [[$pad findITerm Y] getNet]
            set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
            odb::dbInst_destroy $pad
            foreach load $loads {
                $load disconnect
                $load connect $input
            }
            odb::dbNet_destroy $output
        }
        puts [format "%-16s %5.1f ps, target %5.1f ps, %+d repeaters, %d in front" $name $arrival $target $change \
            [llength [tap_pads $buffer]]]
    }
    return $target
}
proc rib_units {kind} {
    set block [ord::get_db_block]
    return [lmap name [lsort -dictionary [lmap net [$block getNets] {
        expr {[regexp "^clknet_(${kind}_\[0-9\]+_\[0-9\]+)\$" [$net getName] all name] ? $name : [continue]}
    }]] {list [$block findInst clkbuf_$name] [$block findNet clknet_$name]}]
}
set ribs [concat [rib_units rib] [rib_units deep]]
set gate_ribs [rib_units gates]
# Taps are padded to the ribs' target rather than to the latest tap, which may be a group in a channel between
# macros at the end of a long branch.
foreach pass {1 2} {
    set target [pad_taps $ribs]
    estimate_parasitics -placement
}
foreach pass {1 2} {
    pad_taps $taps $target
    estimate_parasitics -placement
}
foreach pass {1 2} {
    pad_taps $gate_ribs $target
    estimate_parasitics -placement
}

# Move each clock gate to the tree net that balances its branch
# The tree builder clocks the gates about as late as the ungated registers, so the gated registers came out one
# gate and two buffer levels (about 110 ps) late. Each gate is moved to the tree point, within reach, whose
# arrival plus an estimate of the added wire (0.15 ps/um) is nearest the ungated registers' mean arrival less its
# branch's delay. On the placement estimate the points are the tree's buffer outputs; on the global routes they are
# the tree's load pins, whose arrival includes the wire to them, and a gate moves only when that brings it more than
# 5 ps nearer. The padding repeaters' nets are left out, because their small buffers would drive the gates'
# branches at over 100 ps of slew.
proc balance_gates {points min_gain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [walk_tree [[$block findBTerm clk] getNet]] tree_nets registers gates
    set target [mean_arrival $registers]
    puts [format "Ungated clock pins: %d, mean arrival %.1f ps, %d clock gates" [llength $registers] $target \
        [llength $gates]]
    set candidates {}
    foreach net $tree_nets {
        if {[string match *_pad* [$net getName]]} continue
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
        lassign [list [$gate getNet] [expr {abs($now - $wanted)}] 0] best best_miss best_distance
        foreach candidate $candidates {
            lassign $candidate net net_arrival x y
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            if {$distance > $::clock_gate_reach_um} continue
            set miss [expr {abs($net_arrival + 0.15 * $distance - $wanted)}]
            if {$miss < $best_miss - $min_gain} {
                lassign [list $net $miss $distance] best best_miss best_distance
            }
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
lassign [walk_tree $clock_net] tree_nets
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

# Widen the trunk
# Only the trunk's own nets get the rule, tens of them. The kit's deck forbids M6 and M7 wires of an even multiple of
# the minimum width (M6.W.3, M7.W.3), so the trunk takes the LEF width table's next width.
create_ndr -name clock_trunk -width [list M6:M7 $clock_trunk_width_um] -spacing [list M6:M7 $clock_trunk_spacing_rule_um]
set widened 0
foreach net [$block getNets] {
    if {[regexp {^clknet_(trunk_[0-9]+|rib_[0-9]+_[0-9]+)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr widened
    }
}
puts "Trunk nets widened: $widened"

# Pad the taps and balance the clock gates again on the global routes
# Routed wires run longer than the placement estimate's, and unevenly, so both are corrected with the arrivals that
# the global routes give, and the changed nets routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments
global_route
estimate_parasitics -global_routing
report_clock_skew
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
global_route -start_incremental
balance_gates loads 5
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew

# Check that every clock gate is still on the tree
lassign [walk_tree $clock_net] tree_nets registers gates
set all_gates [llength [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
if {[llength $gates] != $all_gates} {
    error "[llength $gates] of $all_gates clock gates are reached from the clock pin"
}
puts "Clock pins reached from clk: [llength $registers] registers and SRAM pins, [llength $gates] clock gates"
write_stage clock_tree
