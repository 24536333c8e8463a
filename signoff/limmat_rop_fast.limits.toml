# Limmat-ROP release 1.4, the 1.1 GHz speed grade: release 1.3's design in a new layout at a core
# period of 909 ps, with the port budgets, uncertainty, outline and layer rules of the specification
# and release 1.2's power goal scaled with the clock

kind = "block"
kit = "asap7"

# Ceiling on synthesized size: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro power (3.0 mW per 256x128 macro, 1.2 mW per 128x64 macro at 1.0 GHz),
# scaled with the clock to 1.1 GHz, since the macros are accessed 10% more often in the same time
[power]
macro_mw = { fakeram_256x128 = 3.3, fakeregfile_128x64 = 1.32 }

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.909

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode. The outside of each interface keeps its delay at the
# faster clock (wire and the far unit's own paths), so the budgets stay in ns and the block's share
# of each period shrinks.
[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["disp_*", "shd_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Fill rate while a bin is drawn: at least 90% of the blend lanes' peak
[[goal]]
figure = "fill_efficiency_pct"
value = "bench_bin_quads_per_kcycle * 0.4 / bench_blend_lanes"
min = 90.0

# Outline fixed at RTL freeze: 52% starting utilization over the L gives a bounding box of
# 297.00 x 148.50 um
[[goal]]
figure = "die_area_um2"
max = 44105.0

# The same work, faster: four blend lanes, and the workload on the final netlist at the signed-off
# period in at most 24,300 ns, against 26,669.7 ns in release 1.3, so that a pipeline stage added for
# the clock costs at most 62 cycles of the workload
[[goal]]
figure = "bench_blend_lanes"
min = 4

[[goal]]
figure = "workload_ns"
max = 24300.0

# Power at the same workload: release 1.2's 65.0 mW scaled with the clock. Release 1.3's 62.25 mW
# scaled so gives 68.5 mW, with the specification's macro figures scaled as above; the rest is
# for the faster cells' leakage and the repair of the shorter period.
[[goal]]
figure = "power_mw"
max = 71.5

# Cell area: release 1.3's 7,954.8 um2, and about 6% for the sizing and buffers that the shorter
# period takes
[[goal]]
figure = "cell_area_um2"
max = 8450.0

# Margin kept, as in releases 1.2 and 1.3: setup at least 30 ps at the slow corner, since paths
# through the SRAMs rest on typical-only views, and hold at least 8 ps at the fast corner, since a
# top's flat timing reads a block's hold several ps worse than the block alone
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
