# oakham_encap metal-only trial
include = ["signoff/oakham_encap.limits.toml"]
design = "design.json"

# A copy of A0 with one spare input moved from its tie to a signal, run with --only frozen
[vars]
trial_def = "build/metal_trial/final.def"

[files]
synth = "build/synth/oakham_encap.v"
def = "$trial_def"

[frozen]
start = "build/a0/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a late change through a spare cell must leave every cell, fill cell and pin in place and change only metal and vias"

[[mode]]
name = "func"
sdc = ["constraints/oakham_encap_func.sdc"]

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
