# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed A0 database, run a0-w4-8: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-8.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release

Release 1.2 is the design of commit 181cd57 (RTL, bench, constraints, flow
and ECO round); the commits after it change documents and records only. Its
A0 is run a0-w4-8 and its B0 is run b0-4. One `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit rebuilt A0 from
the RTL to GDS, ran the B0 round and the own checks, and gave SIGNOFF PASS
for A0 and for B0 with every own check passing, in 4,375 s on 15 cores. Its
figures are in `runs/signoff.csv`. `signoff run --release` then gave
SIGNOFF PASS on A0 and on B0, on the same databases.

Release 1.2 closes the last global routing overflow, by closing the gaps
between stacked macros to whole gcells, and adds the cut-short packets to
the bench. The RTL is that of release 1.1 (commit 37049aa, runs a0-w4-7 and
b0-3), which, like release 1.0 (commit 028e5f8, runs a0-w4-6 and b0-2), gave
SIGNOFF PASS on both levels, with `--release` too. The design is signed off
only where the sign-off gave SIGNOFF PASS.

## RTL freeze and outline

The third RTL freeze is commit 1e554df (WAYS = 4, the stall behind 161 clock
gates, the table-driven option walk; review rows W1 to W3). The outline was
set from that netlist at 50% starting utilization (cells with their scan flops
and macros, before the clock tree and repair), at 1.6:1 with the long side
west to east. It is fixed in `flow/settings.tcl` and kept for A0 and B0, and
both sign-off configurations hold it as goals:

| | Width x height (um) | Area (um2) |
|---|---|---|
| Core | 276.48 x 172.80 | 47,775.7 |
| Die | 280.80 x 177.12 | 49,735.3 |

The second freeze (commit fb3cc16) had a core of 280.80 x 175.50 um. Clock
gates on the ingress parser then took 7,377 enable multiplexers out of the
netlist and its utilization to 48.54%, so the outline was set again (run
a0-w4-3). Three RTL changes followed the third freeze, each for a failing
test: the count of small dropped packets in the egress credit (`+test=drop_run`,
review row C1), source pauses inside a packet (`+test=paused_first`, row P2),
and the cycle in which a late walk's packet moves to the decide stage
(`+test=walk_backlog_bare`, row P3). The released netlist has 62,251 cells
(14,981 flops) and 20 macros: 10,346.5 um2 of standard cells with scan flops
and 13,565.4 um2 of macros, 50.05% of the core (run a0-w4-8).

## Targets and results

Timing is at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF). Paths through the SRAMs use their
typical-only views, so those figures, the power and the IR drop are
estimates. The level is flat, so the sign-off's timing is the flat timing.
A0 figures are from run a0-w4-8 and B0 figures from run b0-4, round 1 on
that database, both from the one-call `make signoff` of commit 181cd57.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, with the packets behind a paused packet held to it, and in the walk backlog, lookup, drop_run and paused tests | a0-w4-8 sign-off |
| Lookup rate | 500 per 1,000 cycles | 500 | a0-w4-8 sign-off, test=workload |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | a0-w4-8 sign-off, test=workload |
| Macros | 20 | 20 at WAYS = 4 | a0-w4-8 |
| Cells (synth_cells) | about 50,000 | 62,231 counted by the sign-off (62,251 by synthesis); the plan's estimate is corrected to the third freeze's count, nearly half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-w4-8 sign-off |
| A0 setup at 980 ps, SS | >= 0 | +65.9 ps, at the AXI4-Lite counter (router: +52.2 ps) | a0-w4-8 sign-off |
| A0 hold at FF | >= 0 | +5.8 ps (router: +4.7 ps) | a0-w4-8 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +39.1 ps (hold +5.8 ps) | b0-4 sign-off |
| B0 touches | at most 5% of A0's cells | 333 of A0's 78,541 cells (0.42%), all Vt swaps | b0-4, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 276.48 x 172.80 um core, 50.07% at the freeze, 50.05% released | a0-w4-8, `scripts/report_utilization.tcl` |
| SLVT share | at most 25% | 4.18% (A0), 4.60% (B0) | a0-w4-8, b0-4, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.01% VDD, 1.89% VSS (A0); 2.07% and 1.94% (B0) | a0-w4-8, b0-4 sign-offs |
| Workload power at TT | | 130.1 mW at 980 ps, 106.5 of it in the macros and 6.8 in the clock; 133.6 mW at 943 ps | a0-w4-8, b0-4 sign-offs |
| Macro clock offset | 40 to 60 ps ahead at SS | 44.4 to 56.8 ps | a0-w4-8, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 2.9 ps at SS, 0.7 ps at FF; core_clk skew 66.8 ps at SS | a0-w4-8, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 9.3 ps port skew | a0-w4-8 sign-off |
| Clock gating of the stall | most stall loads behind gates | 161 gates hold 9,728 flops; 2,049 stall loads stay flop enables | third freeze, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 2 of 2,019 inputs, both at the ICMP RAM (2.7%) | a0-w4-8, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | none, before and after repair | a0-w4-8 |
| Router violations, DRC, LVS | none | 0 router violations, DRC and LVS pass | a0-w4-8, b0-4 sign-offs |
| Equivalence and RTL match | pass | pass | a0-w4-8, b0-4 sign-offs |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%) | a0-w4-8 sign-off |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.50% of branches | a0-w4-8 sign-off |
| Gate-level runs | all pass | pass, the synthesized and the routed netlist from four starts | a0-w4-8 sign-off |
| Scan shift through every chain | all 16 chains | 14,981 flops in 16 chains pass | a0-w4-8, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-w4-8, `make four-state-sim` |

The records of the runs are in `runs/`, most recently `runs/rtl-latency-3.rst`
(the credit fix), `runs/a0-w4-7.rst` (runs a0-w4-7 and b0-3) and
`runs/a0-w4-8.rst` (runs a0-w4-8 and b0-4, the overflow fix).

## What is closed and what is open

Closed in release 1.2:

- `make signoff` from a clean checkout in one call: SIGNOFF PASS for A0
  (setup +65.9 ps at 980 ps, hold +5.8 ps) and for B0 (setup +39.1 ps at 943
  ps, frozen table held, one ECO round of 333 Vt swaps, 0.42%, proved
  equivalent), and every own check passing, including macro hold.
- `signoff run --release`: SIGNOFF PASS on A0 and on B0.
- Global routing overflow: none before or after repair. The closed gaps
  between stacked macros now reach one gcell into each macro, since the
  gcells across a macro edge had kept the gap's M2 and M4 tracks
  (`runs/a0-w4-8.rst`). `signoff/pending` holds no row.
- The control mutant with charge_high stuck at 0 is caught by the cut-short
  packets behind the counters run.
- From release 1.1: the latency misses behind runs of bare SYNs (review row
  P3), runs of small dropped packets (row C1) and a source pause before a
  packet's second beat (row P2), each fixed at its cause in the egress
  credit, and hold buffers at 2 of 2,019 macro inputs.

Open:

- A packet whose length field claims far more than it carries holds
  admission for about 2,050 cycles (review row P1).
- Six mutants survive, three of the draw of 30 and three of the control
  draw. Each is argued to be out of reach of any test, and a sequential
  equivalence proof of each gave no answer within 1,200 s, so none is proved
  (oakham_encap testbench, section Surviving mutants).
- The core_clk tree has 66.8 ps of skew at SS, within every limit.

## Own checks

The sign-off command does not measure these targets, so scripts of the
project do, and `make own-checks` runs them all. Each has a bad case that
must make it fail, and it does.

| Check | Command | Bad case |
|---|---|---|
| Starting utilization, SLVT share | `make reports` (`scripts/report_utilization.tcl`, `scripts/report_vt.tcl`) | `tests/cases/utilization_bad.tcl`, `tests/cases/vt_bad.tcl` |
| Clock skew, insertion delay, macro clock offset | `make reports` (`scripts/report_clock_tree.tcl`, at SS and FF) | `tests/cases/clock_tree_bad.tcl` |
| Hold buffers at macro inputs | `make reports` (`scripts/report_macro_hold.tcl`) | `tests/cases/macro_hold_bad.tcl` |
| Share of each port budget (a report, no limit) | `make reports` (`scripts/report_port_budgets.tcl`) | none |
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
`tools/` names them. OpenROAD draws the layout pictures and KLayout merges the GDS.
The congestion map is drawn from the router's own global route.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/oakham_encap.toml --only lock,design,bench,mutants,coverage`,
then the flow through detailed placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, then equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF and the floorplan and scan check with its
bad case. It took about 20 minutes on 15 cores from a clean checkout.

Other targets: `make place`, `make route` (to `build/flow/final.gds`, 12 to
20 minutes on 15 cores from synthesis), `make power-sources`, `make
own-checks`, `make b0` (the ECO rounds on the routed A0 database), `make
views` (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS of A0 and
B0, into `build/views/`) and `make signoff`, which rebuilds A0 from the RTL
to GDS, signs it off, runs the B0 rounds, signs B0 off and then runs the own
checks, outside CI; `SIGNOFF_FLAGS=--record` records both sign-offs in
`runs/signoff.csv`. `build/` may be a link to a scratch folder.
