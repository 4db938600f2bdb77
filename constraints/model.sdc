# Timing model views
# These constraints write the block's Liberty model, not its sign-off. They differ from func.sdc in three ways:
# - No input has a driving cell. write_timing_model counts a port's driving cell into every arc that starts there,
#   the clock port's into every arc of the block, and the chip adds its own driver on top. The model's session
#   gives the other inputs the driver's transition instead, and the clock a sharp edge.
# - clk_axi is not declared. The model can only hang arcs on its own pins, so the AXI4-Lite registers are timed
#   against clk through the divider's gate, and the chip applies the two-cycle relation at its level.
# - Port delays, loads and derates are left out, because write_timing_model sets them aside while it runs.

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]

# Scan held off
# Functional mode holds the scan enable low, which closes the scan path of every scan flop and leaves the clock
# gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]
