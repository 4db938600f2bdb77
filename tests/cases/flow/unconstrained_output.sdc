# Functional constraints without the output delays of the last stage group's version
source constraints/func.sdc
unset_output_delay -clock clk [get_ports sg7_version]
