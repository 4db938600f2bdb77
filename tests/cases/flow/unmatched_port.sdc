# Functional constraints with a return delay on a ninth stage group, which the design does not have
source constraints/func.sdc
set_input_delay -clock clk -max 400 [get_ports sg8_rtn_*]
