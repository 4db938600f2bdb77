# Scan enable distribution
# The enable runs from its pin buffer on the west edge east along the port-station band, through one buffer per
# station placed at the centre of that station's scan flops. Each station buffer drives its own station's enable
# pins and the next station's buffer. repair_design then builds the tree below each station buffer and the rest of
# the block's enable tree from the pin buffer. Left to repair_design alone, the branch into port station 7 reached
# 348.4 ps of slew at FF on the third full pass, against 320 ps.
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
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Scan enable: %s at (%.1f, %.1f) um drives %d pins of port station %d" [$buffer getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $pins] $station]
    set previous $net
}
global_connect
