# Global routing and repair
source flow/closure.tcl
load_closure_stage cts

# Route with the tracks of M2 and M3 partly reserved
set_routing_adjustments
pin_access
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_closure global_route_before_repair

# Repair slew and capacitance on the routed wires, then route the changed nets again
# Setup and hold are repaired after the clock tree. Repairing them again here, on the global routes' parasitics,
# took 28 minutes for setup (-141 ps to -56 ps) and had not finished hold after 17 more, so it is left out.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# Add diodes where a net's wire would break the antenna rule
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $out/reports/global_route_antennas.rpt

# Report and save
estimate_parasitics -global_routing
global_connect
check_supplies placed
report_closure global_route
write_stage global_route
