# Placement repair and legalization
source flow/common.tcl
load_stage global_place
set_dont_use $place_dont_use
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
detailed_placement
estimate_parasitics -placement
report_setup repair_design

# Repair setup
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
detailed_placement
improve_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations} {
    error "$violations placement violations"
}
global_connect
check_supplies placed
estimate_parasitics -placement

# Report timing, area and congestion
report_setup place
tee -file $out/reports/place_cells.rpt -quiet {report_cell_usage -verbose}
report_design_area
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    dict incr flavours [lindex [split [$master getName] _] end]
}
dict for {flavour count} $flavours {
    puts [format "%-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
write_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $out/reports/place_congestion.rpt
