# Flow settings asking for 65% utilization from a floorplan built at 50%
source flow/settings.tcl
set utilization 0.65
