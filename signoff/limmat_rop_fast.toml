# Sign-off of limmat_rop release 1.4, the 1.1 GHz speed grade: release 1.3's design in a new layout at
# a core period of 909 ps
include = "signoff/limmat_rop_fast.limits.toml"
design = "design_fast.json"
patience = 3

# The level's build folder, and release 1.3's, whose final layout fixes the footprint and pins for the
# top; make passes its own
[vars]
build = "build/limmat_rop_fast"
release = "build/limmat_rop_eco2"

[files]
synth = "$build/synth.v"
def = "$build/17_final.def"
gds = "$build/17_final.gds"

# The top keeps release 1.3's ports, pin shapes, pin order and outline, and everything inside the
# outline may change.
[frozen]
start = "$release/20_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched into chains after the clock tree"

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

# Release 1.2's and release 1.3's planted faults, made again on this level's patched copy, since the
# released patches edit the other levels' copies and would change nothing that this level reads
[[fault]]
patch = "tests/faults/fast_depth_write_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fast_sweep_carry.patch"
fails = "bench"
