# Scan enable distribution
# The enable runs from its pin buffer on the west edge east along the port-station band, through one buffer per
# station placed at the centre of that station's scan flops. Each station buffer drives only the next station's
# buffer and its station's root buffer beside it; the root buffer drives the station's leaf buffers, and each leaf
# buffer drives at most scan_enable_leaf_pins enable pins of one compact group, placed at their centre. The block's
# other enable pins are grouped under leaf buffers the same way, and repair_design builds the tree from the pin
# buffer to those leaves.
# Left to repair_design alone, the branch into port station 7 reached 348.4 ps of slew at FF on the third full pass,
# against 320 ps. With the station buffers alone (commit ca5fc4e), repair_design's trees below them reached 341.1 ps
# at FF at the registers of port station 7 on the routed wires (the ECO's report). One enable net of commit 2f7fab7
# was extracted with twice the estimate's resistance per unit of capacitance. With the leaves on the station
# buffer's own net (the hop to the next station and 32 leaves on one net), the hop into station 7 read 183.7 ps at
# FF on the placement estimate and 335.4 ps with twice the estimate's resistance.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set pin_buffer ""
foreach iterm [$port_net getITerms] {
    set pin_buffer [$iterm getInst]
}
if {$pin_buffer eq "" || [$port_net getITermCount] != 1} {
    error "scan_en does not drive one pin buffer"
}
set enable [[$pin_buffer findITerm Y] getNet]
set station_buffer BUFx6f_ASAP7_75t_L
set root_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx4f_ASAP7_75t_L
set scan_enable_leaf_pins 24

# Split pins ({iterm x y} each) into compact groups of at most limit, halving across the longer side
proc enable_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [enable_groups [lrange $sorted $half end] $limit]]
}

# Centre of a group of pins, in database units
proc group_centre {items} {
    lassign {0 0} sum_x sum_y
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Find each station's enable pins and their centre
# A station's output registers to its stage group carry the port's name (sg<n>_wr_data and the like), not the
# station's, and are driven from the station's buffer too. On the routed database of commit 2f7fab7 the sg7 output
# registers were left to repair_design's tree from the pin buffer and reached 330.1 ps of slew at FF at 13 pins.
set stations {}
for {set station 0} {$station < 8} {incr station} {
    set pins {}
    lassign {0 0} sum_x sum_y
    foreach iterm [$enable getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string first "u_trunk.g_port\\\[$station\\\]." $name] != 0 && [string first "sg${station}_" $name] != 0} {
            continue
        }
        lappend pins $iterm
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $pins]} {
        error "port station $station has no scan enable pin on [$enable getName]"
    }
    lappend stations [list $station [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] $pins]
}

# Chain the station buffers from west to east
set dbu [$block getDbUnitsPerMicron]
set previous $enable
foreach item [lsort -integer -index 1 $stations] {
    lassign $item station x y pins
    # The buffer and its net are named apart: with one name for both, a SPEF node of the net (scan_en_station_0:815)
    # reads as a pin of the buffer, and the parasitics' reader dropped such nodes (STA-1652) on commit 2f7fab7.
    set name scan_en_station_$station
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $station_buffer] scan_en_buffer_$station]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block scan_en_root_$station]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] scan_en_root_buffer_$station]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    # Leaf buffers below the root buffer
    set items {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        lappend items [list $iterm $pin_x $pin_y]
    }
    set groups [enable_groups $items $scan_enable_leaf_pins]
    set index 0
    foreach group $groups {
        set leaf_net [odb::dbNet_create $block scan_en_leaf_${station}_$index]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] scan_en_leaf_buffer_${station}_$index]
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm Y] connect $leaf_net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $leaf setLocation {*}[group_centre $group]
        $leaf setPlacementStatus PLACED
        incr index
    }
    puts [format "Scan enable: %s at (%.1f, %.1f) um drives %d leaf buffers over %d pins of port station %d" \
        [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $groups] [llength $pins] \
        $station]
    set previous $net
}
# Leaf buffers for the rest of the block's enable pins
# The enable pins outside the port stations are grouped the same way, so that the repair builds its tree above leaf
# buffers only. On the release attempt of commit ca5fc4e the ECO's route stopped with DRT-1231 at an enable pin of
# the recency filter on one of repair_design's enable nets (net15316), and the earlier stops were at enable pins too.
set items {}
foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    lappend items [list $iterm $pin_x $pin_y]
}
set groups [enable_groups $items $scan_enable_leaf_pins]
set index 0
foreach group $groups {
    set leaf_net [odb::dbNet_create $block scan_en_leaf_block_$index]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] scan_en_leaf_buffer_block_$index]
    [$leaf findITerm A] connect $enable
    [$leaf findITerm Y] connect $leaf_net
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    $leaf setLocation {*}[group_centre $group]
    $leaf setPlacementStatus PLACED
    incr index
}
puts "Scan enable: [llength $groups] leaf buffers over the other [llength $items] enable pins"
global_connect
