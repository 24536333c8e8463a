# Sign-off of limmat_rop release 1.1: the state crossing ECO on the routed layout of release 1.0
include = "signoff/limmat_rop_eco1.limits.toml"
design = "design_eco1.json"
patience = 3

# The ECO's build folder, and the release's, whose layout the ECO starts from; make passes its own
[vars]
build = "build/limmat_rop_eco1"
release = "build/limmat_rop"

[files]
synth = "$build/synth.v"
def = "$build/e4_final.def"
gds = "$build/e4_final.gds"

# The ECO keeps the block's ports, pins, outline, placement and clock tree as released, but for the
# cells of the old cones that nothing reads any more and the two new flops of the core reset's
# synchronizer on the hclk tree.
[frozen]
start = "$release/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_048301_", "_048302_", "_048305_", "_078881_", "_078883_", "_078884_", "_079072_",
  "u_state_cdc.core_reset_sync.meta$_DFF_P_", "u_state_cdc.core_reset_sync.q$_DFF_P_"]
reason = "the patch rebuilds the cones of req, dirty, the acknowledge synchronizer and the held word's clock gate enable, and adds the synchronizer of rst_n on hclk"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["$build/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$build/src/tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Power
[power]
workload = "test=workload"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset feeds only its two-flop reset synchronizer on clk and, from release 1.1, a plain two-flop synchronizer on hclk whose output resets the fabric half of the state handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is left out of the scan chains, so shift keeps the functional structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_state_cdc.req", "u_state_cdc.ack", "u_state_cdc.state_valid", "u_state_cdc.stray_gray", "u_resolve.axi_error"]
reason = "handshake request and acknowledge, status bits and the Gray-coded stray count, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_state_cdc.held"]
to = ["u_state_cdc.pending"]
reason = "held word: the pending copy loads only on the synchronized request, and the word is unchanged from before the request rises until the acknowledge returns"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY both do not, so only htrans[1] decides"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "ahb_hresp", "ahb_hreadyout", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awaddr[11]"]
reason = "every burst is 128 beats of 32 bytes at a 4 KB boundary, and the register slave never waits or errs"

# The ECO's own targets, from the patch's synthesized cone before the first sign-off run of the ECO:
# 9 gates and 2 flops (reports/eco_cones.txt). Cells added and removed stay within twice the cone;
# each cone cell drives one net and reads about three, so the nets rerouted stay within four times
# it. Repair moves and resizes no start cell.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "nets_rerouted"
max = 44

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The release 1.0 crossing put back into the patched copy must fail the bench
[[fault]]
patch = "tests/faults/eco1_crossing_1_0.patch"
fails = "bench"
