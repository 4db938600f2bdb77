# Timing model constraints with a driving cell on the clock
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Count the chip's clock driver into the model
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
