# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed A0 database, run a0-w4-1: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-1.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## RTL freeze and outline

The second RTL freeze is commit fb3cc16 (WAYS = 4, stall clock gates,
table-driven option walk; review rows W1 to W3). From there on an RTL change
needs a reason from a report, a review row or a failing test. The outline was
set from that netlist at 50% starting utilization (cells with their scan flops
and macros, before the clock tree and repair), at 1.6:1 with the long side west
to east. It is fixed in `flow/settings.tcl` (commit cced879) and kept for A0
and B0, and both sign-off configurations hold it as goals:

| | Width x height (um) | Area (um2) |
|---|---|---|
| Core | 280.80 x 175.50 | 49,280.4 |
| Die | 285.12 x 179.82 | 51,270.3 |

The frozen netlist has 70,186 cells (14,979 flops) and 20 macros: 11,104.1 um2
of standard cells with scan flops and 13,565.4 um2 of macros, 50.06% of the
core (run a0-w4-1).

## Targets and results

Timing is at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF). Paths through the SRAMs use their
typical-only views, so those figures, the power and the IR drop are
estimates. The level is flat, so the sign-off's timing is the flat timing.
A0 figures are from run a0-w4-1: the layout of commit cced879 and its whole
sign-off (`--record`) on commit 8f1c8e5. B0 figures are from run b0-1, round 1
of commit 115c22c on that database, and its whole sign-off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, SYNs behind one to four extension headers of every framing included; 19 for one packet of the drop-run phase, which replays the coverage build's traffic behind dropped oversized packets (open) | a0-w4-1 sign-off; bench of commit 1736232 |
| Lookup rate | 500 per 1,000 cycles | 500 | a0-w4-1 sign-off, test=workload |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | a0-w4-1 sign-off, test=workload |
| Macros | 20 | 20 at WAYS = 4 | a0-w4-1 |
| Cells (synth_cells) | about 50,000 | 70,166 counted by the sign-off (70,186 by synthesis); the plan's estimate is corrected to this count, half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-w4-1 sign-off |
| A0 setup at 980 ps, SS | >= 0 | +69.9 ps | a0-w4-1 sign-off |
| A0 hold at FF | >= 0 | +5.0 ps | a0-w4-1 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +44.6 ps (hold +5.0 ps); B0 sign-off FAIL on power, IR, mutants, coverage and record (open) | b0-1 sign-off |
| B0 touches | at most 5% of A0's 84,099 cells | 21 (0.02%), Vt swaps | b0-1, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 280.80 x 175.50 um core, 50.06% | a0-w4-1 |
| SLVT share | at most 25% | 9.03% (A0), 9.06% (B0) | a0-w4-1, b0-1, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.09% VDD, 2.97% VSS (at the clock trunk head) | a0-w4-1 sign-off |
| Workload power at TT | | 137.4 mW, 106.5 of it in the macros | a0-w4-1 sign-off |
| Macro clock offset | 40 to 60 ps ahead at SS | 44.0 to 56.6 ps | a0-w4-1, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 15.2 ps at SS; core_clk skew 22.0 ps | a0-w4-1, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 9.1 ps port skew | a0-w4-1 sign-off |
| Clock gating of the stall | most stall loads behind gates | 97 gates, 5,296 of 10,049 stall loads behind gates; 3,495 of the rest in the ingress parser (open) | a0-w4-1, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 0.5% in all; two macros at 6.8% (open) | a0-w4-1, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | 5 tracks over the adjusted capacity (open) | a0-w4-1 |
| Router violations, DRC, LVS | none | 0, DRC and LVS pass | a0-w4-1 sign-off |
| Equivalence and RTL match | pass | pass | a0-w4-1 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (open), 16 of 20 in control | a0-w4-1 sign-off |
| Coverage | 90% of lines and branches | no figure: the coverage build's commands run holds one packet 19 cycles (open) | a0-w4-1 sign-off |
| Gate-level runs | all pass | pass | a0-w4-1 sign-off |
| Scan shift through every chain | all 16 chains | 14,979 flops in 16 chains pass | a0-w4-1, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-w4-1, `make four-state-sim` |

The sign-off's figures are in `runs/signoff.csv`, and the records of the runs
are `runs/a0-w4-1.rst` and `runs/b0-1.rst`.

## What is closed and what is open

Closed: WAYS = 4 with 20 macros and the full 1,024-key table, tested full;
the option walk restructured so that one step is a select over per-beat
tables (19 cells, +83.7 ps placed at 943 ps, where the old walk had -171.7 ps)
and every framing up to byte 159 leaves in 18 cycles back to back; the stall
behind 97 clock gates; the outline fixed at the second freeze; the routed A0
meets 943 ps on the router's extraction (+22.4 ps) and 980 ps at sign-off
(+69.9 ps); B0 by one ECO round of 21 Vt swaps; the hand-off views and their
check; the integration notes.

The whole sign-off of run a0-w4-1 gave SIGNOFF FAIL: 26 checks passed,
mutants failed (25 of 30 caught, 83.3% against 85%) and coverage was open.
Mutants are now in the pending list, so the design is not signed off. The
whole sign-off of B0 (run b0-1) met setup at 943 ps (+44.6 ps) and held the
frozen table, and failed on power and IR (its configuration runs the workload
at 980 ps), on mutants (it read a bench state that was taken back), on
coverage as A0, and on the missing B0 record. B0 is not signed off.

Open, each in `signoff/pending` with its figure: one packet at 19 cycles in
the drop-run phase and in the coverage build, whose cause is not found, so
no coverage figure is given; five surviving mutants; the stall loads of the
ingress parser, which are still flop enables; hold buffers in front of two
macros at 6.8%; and 5 tracks of global routing overflow that detailed routing
clears (an M2 adjustment of 0.3 cleared it at global routing in a trial that
was not carried through). `make signoff` was not run end to end in one call:
its parts ran separately (make route, the A0 sign-off, make b0, the B0
sign-off and the own checks).

## Own checks

The sign-off command does not measure these targets, so scripts of the
project do, and `make own-checks` runs them all. Each has a bad case that
must make it fail, and it does.

| Check | Command | Bad case |
|---|---|---|
| Starting utilization, SLVT share | `make reports` (`scripts/report_utilization.tcl`, `scripts/report_vt.tcl`) | `tests/cases/utilization_bad.tcl`, `tests/cases/vt_bad.tcl` |
| Clock skew, insertion delay, macro clock offset | `make reports` (`scripts/report_clock_tree.tcl`, at SS and FF) | `tests/cases/clock_tree_bad.tcl` |
| Hold buffers at macro inputs | `make reports` (`scripts/report_macro_hold.tcl`) | `tests/cases/macro_hold_bad.tcl` |
| Scan shift through every chain of the routed netlist | `make scan-sim` | `make scan-sim-bad` |
| Four-state run after reset | `make four-state-sim` | `make four-state-sim-bad` |
| Floorplan and scan targets of the placed design | `make check-floorplan` | `make check-floorplan-bad` |
| B0 touch budget, 5% of A0's cells | `make b0` (`scripts/count_touches.tcl`) | `make touches-bad` |
| Hand-off views agree with each other | `make views` (`scripts/check_views.py`) | `make views-bad` |
| Clock gates and stall loads | `scripts/report_clock_gates.tcl` on the synthesized netlist | none |

## Tools

The sign-off command `signoff` is a tool the project needs. It judges A0
by `signoff/oakham_encap.toml` and B0 by `signoff/oakham_encap_b0.toml`. Synthesis, layout, simulation and
equivalence run on the tools listed in `tools/README.rst`, and only
`tools/` names them. OpenROAD draws the pictures and KLayout merges the GDS.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/oakham_encap.toml --only lock,design,bench,mutants,coverage`,
then the flow through detailed placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, then equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF and the floorplan and scan check with its
bad case. It took about 20 minutes on 15 cores from a clean checkout.

Other targets: `make place`, `make route` (to `build/flow/final.gds`, about
35 minutes on 15 cores from synthesis), `make power-sources`, `make
own-checks`, `make b0` (the ECO rounds on the routed A0 database), `make
views` (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS of A0 and
B0, into `build/views/`) and `make signoff`, which rebuilds A0 from the RTL
to GDS, signs it off, runs the B0 rounds, signs B0 off and then runs the own
checks, outside CI. `build/`
may be a link to a scratch folder.
