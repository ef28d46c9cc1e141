# oakham_encap B0 sign-off
include = ["signoff/oakham_encap_b0.limits.toml", "signoff/oakham_encap_power.toml"]
design = "design.json"
patience = 3

# Both clocks come from one source with aligned rising edges
related_clocks = [["core_clk", "lite_clk"]]

# Routed A0 database and the B0 database of its last ECO round, with the RTL
# synthesized as the reference for equivalence
[vars]
a0_dir = "build/a0"
b0_dir = "build/b0"

[files]
synth = "build/synth/oakham_encap.v"
def = "$b0_dir/final.def"
gds = "$b0_dir/final.gds"

# The ECO rounds change sizes, flavours, buffers and places on the routed A0 database
[frozen]
start = "$a0_dir/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is reached by timing ECO rounds on the routed A0 database, which keep its floorplan, pins, macros, clock tree and scan chains"

# Functional mode at the B0 period
[[mode]]
name = "func"
sdc = ["constraints/oakham_encap_func.sdc"]
vars = { core_period = "943" }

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

# The bench takes the first +period_ns it is given, so the workload runs at the B0 period
[power]
workload = "test=workload +period_ns=0.943"

# AXI4-Lite addresses are word aligned
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored as the specification states"

# Outline of A0, which B0 keeps
# Set at the third RTL freeze: core 276.48 x 172.80 um, die 280.80 x 177.12 um.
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
