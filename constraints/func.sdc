# Functional mode
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period 889 [get_ports clk]

# AXI4-Lite clock
# Generated on the divider's clock gate, which passes every other pulse of clk, so it is high for one core
# half-period in two core cycles. It is declared on the gate's output because the tree builder cannot start from a
# divider register's own output.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins *divider*/GCLK]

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

# Scan held off
# Functional mode holds the scan enable low, which closes the scan path of every scan flop and leaves the clock
# gates to their functional enables. The test mode input has no load, so it needs no case analysis.
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Update stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -max 470 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# Stage-group returns
set_input_delay {*}$core -max 400 [get_ports sg*_rtn_*]
set_input_delay {*}$core -min 0 [get_ports sg*_rtn_*]

# Stage-group write buses and versions
set_output_delay {*}$core -max 360 [get_ports {sg*_wr_* sg*_version}]
set_output_delay {*}$core -min 0 [get_ports {sg*_wr_* sg*_version}]

# Core reset, status and scan
set_input_delay {*}$core -max 445 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 356 [get_ports {stat_irq stat_busy axi_phase scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {stat_irq stat_busy axi_phase scan_out[*]}]

# AXI4-Lite and its reset
set axi [at_mean_arrival clk_axi]
set_input_delay {*}$axi -max 890 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 890 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]
