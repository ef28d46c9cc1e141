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
uncertainty. Paths through the SRAMs use their typical-only views and are
estimates. Run a0-w2-1 is the RTL of commit 34e4563 through the flow of
commit 0f58b3b; bench figures are from the same RTL.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in the workload run; up to 21 for SYNs behind IPv6 extension headers (open) | bench test=workload and probe in rtl-latency-1, 34e4563 |
| Lookup rate | 500 per 1,000 cycles | 500 | test=workload, 34e4563 |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | test=workload, 34e4563 |
| Cells (synth_cells) | about 50,000 | 70,677 at WAYS = 2 (WAYS nearest 50,000) | a0-w2-1, 34e4563 |
| Placed setup at 943 ps | within 47 ps (WNS >= -47 ps) | +17.0 ps | a0-w2-1 |
| A0 setup at 980 ps | >= 0 | +80.0 ps routed (router's extraction) | a0-w2-1 |
| Hold at FF | >= 0 | +6.6 ps routed (router's extraction) | a0-w2-1 |
| B0 setup at 943 ps | >= 0 after ECO | +43.0 ps on the A0 database, no ECO run yet | a0-w2-1 |
| SLVT share | at most 25% | 12.8% | a0-w2-1 |
| Outline | 1.6:1, 50% at RTL freeze | core 252.29 x 157.68 um, die 256.61 x 162.00 um; RTL not frozen yet | a0-w2-1 |
| Macro clock offset | 40 to 60 ps ahead | 42.7 to 59.5 ps | a0-w2-1 |
| Port registers | within 47 ps of the mean arrival | 7.7 ps (core_clk), 3.5 ps (lite_clk) | a0-w2-1 |
| Router violations | 0 | 0 | a0-w2-1 |
| Static IR drop | 3% per rail | see sign-off below | sign-off of a0-w2-1 |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20 | CI draw, 0f58b3b |
| Coverage | 90% of lines and branches | passes | sign-off, 34e4563 |

## What is closed and what is open

Closed: the RTL of every unit at full size with its testbench and reference
model, the constraints of both modes, and the flow from synthesis through
scan, placement, clock trees and routing to GDS. CI runs the bench with
mutants, the flow through placement, equivalence of its netlist with the RTL,
the early sign-off and the floorplan check.

Open, each in `signoff/pending` with its figure: the mutant bar; the latency
limit for SYNs behind two or more IPv6 extension headers; the cell count,
which lies 41% over the plan; the clock gating, which gates only six register
groups. The RTL is not frozen yet, so the outline is not a locked goal, and
no B0 round has run. The design is not signed off.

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
bad case. It takes about 8 minutes on 15 cores.

Other targets: `make place`, `make route` (to `build/flow/final.gds`, about 6
minutes), `make power-sources` and `make signoff` (the whole sign-off, outside
CI). `build/` may be a link to a scratch folder.
