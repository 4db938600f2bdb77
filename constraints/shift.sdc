# Scan shift mode
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
# The scan enable opens every clock gate in this mode, the divider's included, so every register shifts on clk and
# no divided clock exists.
create_clock -name clk -period 4000 [get_ports clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get twice the derate of the slow-corner cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]

# Scan shift held
# Shift mode holds the scan enable high, which selects the scan input of every scan flop and opens every clock
# gate. The test mode input has no load, so it needs no case analysis.
set_case_analysis 1 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port on clk
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 1600 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 1600 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
