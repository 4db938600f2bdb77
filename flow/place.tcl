# Placement repair and legalization
source flow/common.tcl
load_stage global_place
set_dont_use $place_dont_use
estimate_parasitics -placement
derate_header_pool
derate_gate_enables

# Distribute the scan enable along the port stations
source flow/scan_enable.tcl
estimate_parasitics -placement

# Repair slew, capacitance, fanout and wire length
# Both modes hold the scan enable constant, so repair_design would leave its net to every scan flop unbuffered. The
# case analysis is lifted for this pass to give the enable a buffer tree, and then set again as the SDC has it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin_percent -cap_margin $slew_margin_percent -max_wire_length $max_wire_length_um
set_case_analysis 0 [get_ports scan_en]

# Legalize and improve wire length
# The input port buffers, which global placement left at their pins, are locked while the placement is improved
# for wire length: on commit 2b5b024's flow improve_placement had moved 24 sg0_rtn_data buffers back 20 to 50 um
# toward their registers.
detailed_placement
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {[string match BUFx4_* [[$buffer getMaster] getName]] && [$buffer getPlacementStatus] eq "PLACED"} {
            $buffer setPlacementStatus LOCKED
            lappend port_buffers $buffer
        }
    }
}
improve_placement
optimize_mirroring
foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
}
puts "Input port buffers held during the wire-length improvement: [llength $port_buffers]"
estimate_parasitics -placement
report_setup repair_design

# Repair setup, then legalize the changed cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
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
