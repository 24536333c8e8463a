# Functional constraints with the output delay of disp_valid taken away
source constraints/func.sdc
unset_output_delay -clock clk [get_ports disp_valid]
