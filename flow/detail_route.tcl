# Detailed routing
source flow/closure.tcl
load_closure_stage global_route

# Route
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/maze.log -droute_end_iter 64 \
    -verbose 1 -drc_report_iter_step 8

# Repair antennas that remain after routing
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
}
check_antennas -report_file $out/reports/route_antennas.rpt
write_stage routed
