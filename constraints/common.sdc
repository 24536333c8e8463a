# Clocks and constraints shared by every mode of limmat_rop (ps, fF)

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fabric to core crossings
# The static state word and its request cross through rop_state_cdc, which holds the word until the
# acknowledge returns, so only a bound of one core period is kept, without latency and without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric crossings
# The acknowledge and the status bits reach hclk only through rop_sync2, so the same bound holds.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Core reset
# rst_n is asserted asynchronously. It reaches the clear pins of rop_reset_sync, whose second stage
# releases the core reset on clk, and, in every release after 1.0, the data pin of the first stage of
# the two-flop synchronizer on hclk in rop_state_cdc, whose output resets the fabric half of the state
# handshake. Both first stages may resolve late, so its wires are bounded by one core period and have
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
