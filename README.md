# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 is signed off at
980 ps; B0 is to reach 943 ps by timing ECO rounds on the routed A0 database.

![Routed A0 database, run a0-w2-1](runs/a0-w2-1.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Targets and results

Timing is at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF). Paths through the SRAMs use their
typical-only views, so those figures, the power and the IR drop are
estimates. The level is flat, so the sign-off's timing is the flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in the workload run; up to 21 for SYNs behind IPv6 extension headers (open) | bench test=workload; probe in rtl-latency-1; 34e4563 |
| Lookup rate | 500 per 1,000 cycles | 500 | test=workload, 34e4563 |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | test=workload, 34e4563 |
| Cells (synth_cells) | about 50,000 | 70,661 at WAYS = 2, the WAYS nearest 50,000 (open) | a0-w2-signoff-2 |
| Placed setup at 943 ps | WNS no worse than -47 ps | +17.0 ps (980 ps: +54.0 ps) | a0-w2-1 |
| A0 setup at 980 ps, SS | >= 0 | +59.6 ps | a0-w2-signoff-2 |
| Hold at FF | >= 0 | -3.7 ps at 6 macro inputs (open) | a0-w2-signoff-2 |
| B0 setup at 943 ps | >= 0 after ECO | +20.3 ps on the router's extraction; no ECO round yet | a0-w2-2 |
| SLVT share | at most 25% | 7.7% | a0-w2-2 |
| Outline | 1.6:1, 50% at RTL freeze | core 252.29 x 157.68 um, die 256.61 x 162.00 um; RTL not frozen | a0-w2-1 |
| Static IR drop | 3% per rail | 8.0% VDD, 8.6% VSS (open) | a0-w2-signoff-2 |
| Macro clock offset | 40 to 60 ps ahead | 36.7 to 61.8 ps | a0-w2-2 |
| Port registers | within 47 ps of the mean | 19.0 ps (core_clk), 3.1 ps (lite_clk) | a0-w2-2 |
| Router violations, DRC, LVS | none | 0, pass, pass | a0-w2-signoff-2 |
| Equivalence and RTL match | pass | equiv passes; rtl finds 5 ICMP registers differing (open) | a0-w2-signoff-2 |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20 (open) | a0-w2-signoff-2 |
| Coverage, gate-level runs | 90% of lines and branches; all runs pass | pass, pass | a0-w2-signoff-2 |

Runs a0-w2-1 and a0-w2-2 take the RTL of commit 34e4563 through the flow of
commits 0f58b3b and 5aae9fd; their records are in `runs/`, and the last
sign-off's figures are in `runs/signoff.csv`.

## What is closed and what is open

Closed: the RTL of every unit at full size with its testbench and reference
model, the constraints of both modes, and the flow from synthesis through
scan, placement, clock trees and routing to GDS. CI runs the bench with
mutants, the flow through placement, equivalence of its netlist with the RTL,
the early sign-off and the floorplan check.

Open, each in `signoff/pending` with its figure: hold at six macro inputs,
the static IR drop, the rtl comparison of five ICMP registers, the mutant
bar, the latency limit for SYNs behind two or more IPv6 extension headers,
the cell count, which lies 41% over the plan, and the clock gating, which
gates only six register groups. The last whole sign-off gives SIGNOFF FAIL
with these open, so the design is not signed off. The RTL is not frozen yet,
so the outline is not a locked goal, and no B0 round has run. The own scripts
for the scan shift simulation, the four-state run and the clock and
utilization reports are not written yet.

## Tools

The sign-off command `signoff` is a tool the project needs. It judges the
design by `signoff/oakham_encap.toml`. Synthesis, layout, simulation and
equivalence run on the tools listed in `tools/README.rst`, and only
`tools/` names them. OpenROAD draws the pictures and KLayout merges the GDS.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/oakham_encap.toml --only lock,design,bench,mutants`,
then the flow through detailed placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, then equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF and the floorplan and scan check with its
bad case. It took 10 minutes on 15 cores from a clean checkout.

Other targets: `make place`, `make route` (to `build/flow/final.gds`, about 6
minutes), `make power-sources` and `make signoff` (the whole sign-off, outside
CI). `build/` may be a link to a scratch folder.
