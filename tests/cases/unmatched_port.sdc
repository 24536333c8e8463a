# Functional constraints with a delay on a port that the design lacks
source constraints/func.sdc
set_input_delay -clock clk 400 [get_ports disp_readyy]
