# oakham_encap A0 sign-off
include = ["signoff/oakham_encap.limits.toml", "signoff/oakham_encap_power.toml"]
design = "design.json"
patience = 3

# Both clocks come from one source with aligned rising edges
related_clocks = [["core_clk", "lite_clk"]]

# A0 is the routed database of the RTL with spare cells in its free sites, and its
# reference for equivalence is the RTL's synthesis
[files]
synth = "build/synth/oakham_encap.v"
def = "build/a0/final.def"
gds = "build/a0/final.gds"

# The spare cells stand in free sites of the routed database
[frozen]
start = "build/flow/final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells are added to the routed layout in sites that only fill held, so every other cell keeps its place, and the spare flops join existing core clock leaves; logic is not kept because the scan inputs of the registers behind the spare flops change"

# Functional mode at the A0 period
[[mode]]
name = "func"
sdc = ["constraints/oakham_encap_func.sdc"]

# Scan shift at 100 MHz on both clock ports
[[mode]]
name = "scan_shift"
sdc = ["constraints/oakham_encap_scan_shift.sdc"]

# Macro models written for the project
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Resets enter through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asserted asynchronously by the DPU, released through reset_sync"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# AXI4-Lite addresses are word aligned
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored as the specification states"

# Outline, fixed at the third RTL freeze and kept for both revisions
# From 50% utilization of the frozen netlist with its scan flops and macros at 1.6:1: core 276.48 x 172.80 um, die 280.80 x 177.12 um.
[[goal]]
figure = "die_area_um2"
min = 49735.29
max = 49735.31

[[goal]]
figure = "core_width_um"
min = 276.479
max = 276.481

[[goal]]
figure = "core_height_um"
min = 172.799
max = 172.801
