# Timing repair after the clock tree
source flow/closure.tcl
load_closure_stage clock_tree
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The functional constraints also time the scan inputs' hold checks, whose arcs do not depend on the scan enable,
# so the chain links are repaired here too. Shift mode is not loaded in this session, because switching modes
# in one session crashed the timer.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement

# Check and report
estimate_parasitics -placement
check_placement -verbose
global_connect
check_supplies placed
report_clock_skew
report_setup cts
puts "cts: hold WNS [format %.1f [sta::worst_slack -min]] ps"
write_stage cts
