# Global placement
source flow/common.tcl
load_stage scan
check_constrained
check_macros
check_supplies
set_dont_use $place_dont_use

# Split the constant drivers
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Remove the mapper's buffers, which timing-driven placement would otherwise take out one at a time
remove_buffers

# Buffer every port that switches
# buffer_ports leaves out inputs under case analysis, so the scan enable and test mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[$net getITermCount] > 0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${port}_buffer
    }
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Keep each input's port buffer at its pin
# The timing model of the block holds an input's wire up to its first cell at the driver's edge, so a long wire
# there makes the model differ from flat timing. On the final database of commit 2b5b024 the placer had drawn 19
# input buffers more than 40 um from their pins, toward the registers they feed (sg0_rtn_data[120] 92.7 um, 17 fF
# of wire on sg0_rtn_data[123]), and the views check read sg0_rtn_data[123] 7.2 ps apart from flat timing at SS. A
# buffer more than port_buffer_reach_um from its pin is moved to the nearest core point to the pin, and the detailed
# placement legalizes it there; the long wire then lies after the buffer, inside the model's arcs.
set port_buffer_reach_um 10
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUFx4_* [[$buffer getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    lassign [$buffer getLocation] x y
    if {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y) <= $port_buffer_reach_um * $dbu} continue
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved
}
puts "Input port buffers moved to their pins: $moved"
estimate_parasitics -placement
global_connect
check_supplies
write_stage global_place

# Report timing and area
report_setup global_place
report_design_area
