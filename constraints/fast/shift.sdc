# Scan shift mode of the 1.1 GHz speed grade: clk and hclk at 100 MHz, scan_en held high, as at 1.0 GHz

set clk_period 10000
set hclk_period 10000
source [file join [file dirname [info script]] common.sdc]

# Scan enable is held high, so every clock gate is open and every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every port gets 40% of its clock's period
set core_budget [expr {0.4 * $clk_period}]
set fabric_budget [expr {0.4 * $hclk_period}]

# Core clock ports
set core_inputs [get_ports {prim_valid prim_last prim_data[*] disp_ready shd_valid shd_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*] scan_en scan_in[14:0]}]
set core_outputs [get_ports {prim_ready disp_valid disp_data[*] shd_ready axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready scan_out[14:0]}]
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric clock ports
# scan_en reaches the scan flops of both clocks, so it carries a delay on each.
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max $fabric_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
