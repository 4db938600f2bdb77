# Shift constraints with a 400 ps clock, too short for any scan enable window
source constraints/shift.sdc
create_clock -name clk -period 400 [get_ports clk]
