# Clock tree procedures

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

# Nets routed alone on the trunk's layers: the trunk, its ribs and the feeds of far clock gates
proc trunk_net_names {} {
    return [lmap net [[ord::get_db_block] getNets] {
        expr {[regexp {^clknet_(trunk_[0-9]+|rib_[0-9]+_[0-9]+|gates_[0-9]+_1)$} [$net getName]] ? [$net getName] : [continue]}
    }]
}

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
# The latest rib is judged by its arrival less the repeaters already in front of it, because a rib padded on the
# placement estimate can turn out latest on the global routes and would otherwise keep its padding. New repeaters
# sit beside the buffer. The parasitics must be estimated again after each pass, since an edited net has none until
# then.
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

# Buffers and nets of one kind of rib, in name order
proc rib_units {kind} {
    set block [ord::get_db_block]
    return [lmap name [lsort -dictionary [lmap net [$block getNets] {
        expr {[regexp "^clknet_(${kind}_\[0-9\]+_\[0-9\]+)\$" [$net getName] all name] ? $name : [continue]}
    }]] {list [$block findInst clkbuf_$name] [$block findNet clknet_$name]}]
}

# Move each clock gate to the tree net that balances its branch
# The tree builder clocks the gates about as late as the ungated registers, so the gated registers came out one
# gate and two buffer levels (about 110 ps) late. Each gate is moved to the tree point, within reach, whose
# arrival plus an estimate of the added wire (0.15 ps/um) is nearest the ungated registers' mean arrival less its
# branch's delay. On the placement estimate the points are the tree's buffer outputs; on the global routes they are
# the tree's load pins, whose arrival includes the wire to them, and a gate moves only when that brings it more than
# 5 ps nearer. The padding repeaters' nets are left out, because their small buffers would drive the gates'
# branches at over 100 ps of slew. So are the trunk and ribs, which keep their own layers only while unchanged, and
# every net whose driver is out of reach: on the global routes, gates hung on a gate rib 110 um away because a
# neighbour's pin on it was near, until its buffer drove 14 gates through 217 um of wire at 266 ps of slew.
proc balance_gates {points min_gain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [walk_tree [[$block findBTerm clk] getNet]] tree_nets registers gates
    set target [mean_arrival $registers]
    puts [format "Ungated clock pins: %d, mean arrival %.1f ps, %d clock gates" [llength $registers] $target \
        [llength $gates]]
    set candidates {}
    foreach net $tree_nets {
        if {[regexp {_pad[0-9]+$|^clknet_(trunk_|rib_|gates_[0-9]+_1$)} [$net getName]]} continue
        set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == ($points eq "outputs")} {
                lassign [$iterm getAvgXY] found x y
                lappend candidates [list $net [arrival $iterm] $x $y $driver_x $driver_y]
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
            lassign $candidate net net_arrival x y driver_x driver_y
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            set span [expr {double(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / $dbu}]
            if {$distance > $::clock_gate_reach_um || $span > $::clock_gate_reach_um} continue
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
