# Functional mode of the 1.1 GHz speed grade: clk at 909 ps, hclk at 400 MHz. The port budgets stay in ps
# as at 1.0 GHz, since the outside of each interface keeps its delay at the faster clock.

set clk_period 909
set hclk_period 2500
source [file join [file dirname [info script]] common.sdc]

# Scan enable is held low, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Primitive input
set prim_inputs [get_ports {prim_valid prim_last prim_data[*]}]
set_input_delay {*}$core -max 550 $prim_inputs
set_input_delay {*}$core -min 0 $prim_inputs
set_output_delay {*}$core -max 550 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# Quad dispatch
set_input_delay {*}$core -max 400 [get_ports disp_ready]
set_input_delay {*}$core -min 0 [get_ports disp_ready]
set disp_outputs [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$core -max 400 $disp_outputs
set_output_delay {*}$core -min 0 $disp_outputs

# Shaded return
set shd_inputs [get_ports {shd_valid shd_data[*]}]
set_input_delay {*}$core -max 400 $shd_inputs
set_input_delay {*}$core -min 0 $shd_inputs
set_output_delay {*}$core -max 400 [get_ports shd_ready]
set_output_delay {*}$core -min 0 [get_ports shd_ready]

# Resolve
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Static state
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan
# scan_en reaches the clock gates and scan flops of both clocks, so it carries a delay on each.
# Chain 15 runs on hclk and the others on clk.
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in[14:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[14:0]}]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 400 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[14:0]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
