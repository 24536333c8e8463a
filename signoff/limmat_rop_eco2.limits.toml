# Limmat-ROP release 1.3, a metal-only ECO on release 1.2's layout: release 1.2's limits and goals,
# unchanged, so that the ECO gives none of release 1.2's figures away

kind = "block"
kit = "asap7"

# Ceiling on synthesized size: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.2 }

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# Port budgets by interface, functional mode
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

# Outline fixed at RTL freeze: 52% starting utilization over the L for the frozen netlist's
# 17,195 um2 of cells and macros at the floorplan gives a side of 148.50 um, so the bounding box
# of the L is 297.00 x 148.50 um
[[goal]]
figure = "die_area_um2"
max = 44105.0

# Power and area recovery against release 1.1 (layout run r10: 73.73 mW, 8,284.4 um2 of cells).
# Power at the same workload: the macros' views charge their clock pins in every cycle (36.6 mW of
# the total), while the workload enables the color banks in 50% of its cycles, the depth banks in 57%
# and the reorder buffer's read and write ports in 89% and 85%. With each macro clocked only in the
# cycles that access it, about 11 mW go; the goal leaves 2 mW of that for the gates' own cost and
# estimates.
[[goal]]
figure = "power_mw"
max = 65.0

# Cell area: 4,393 hold buffers (333 um2) serve scan links alone, where neighbours in a chain hang
# on different clock leaves. Without most of them, and with about 50 um2 of spare cells and the
# macros' clock gates added, the cells take about 8,000 um2; the goal leaves 50 um2 for the spread
# of a new layout.
[[goal]]
figure = "cell_area_um2"
max = 8050.0

# The same work in the same cycles: four blend lanes, and the workload in no more cycles than
# release 1.1's 26,670, so that power is not saved by a slower block
[[goal]]
figure = "bench_blend_lanes"
min = 4

[[goal]]
figure = "bench_cycles"
max = 26670

# Margin kept: power recovery may spend setup slack only down to 30 ps, against release 1.1's 55 ps,
# since paths through the SRAMs rest on typical-only views; hold keeps 8 ps at the fast corner,
# since a top's flat timing reads a block's hold several ps worse than the block alone
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
