# Detailed routing and fill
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

# Fill the rows
filler_placement [concat {*}[lmap size {x10 x6 x4 x2 x1} {list DECAP${size}_ASAP7_75t_L}] FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
check_placement -verbose
global_connect
check_supplies placed

# Report and save
estimate_parasitics -placement
report_closure routed
write_stage routed
