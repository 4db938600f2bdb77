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
estimate_parasitics -placement
global_connect
check_supplies
write_stage global_place

# Report timing and area
report_setup global_place
report_design_area
