# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed database of run a0-w4-8, the base of A0 in releases 1.3 and 1.4: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-8.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release

Release 1.4 is the design of commit efe0ae7 (the design of commit 70c3ddb, with the proof of the
credit and the fix of one own check's recipe). It carries a second functional
change made as an ECO, on the routed databases of release 1.3: the egress
credit keeps a later credit, so that a header correction never cuts below the
packets behind the corrected one (review row P5), with two faults of the same
admission logic that a review of the change found (rows P7 and P8). Every
packet now keeps 18 cycles in the sign-off's bench, in `make stress` (2,000
random full-rate runs) and in every directed case, which all fail on release
1.3's RTL. The specification's section Egress credit gives the rule and the
invariant that the bench checks at the ports in every cycle.

make rebuilds the routed base from the RTL frozen for release 1.2 (rtl/ less
`eco/egress_credit.patch` and `eco/length_claim.patch`), then release 1.3's A0
by `eco/length_claim.tcl`, byte for byte, and then this release's A0 by
`eco/egress_credit.tcl`, which replaces the cone of the changed registers with
the changed RTL's synthesis (the plan, section Functional ECO). Its A0 is run
a0-eco-2 and its B0 is run b0-6, two timing rounds. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
70c3ddb rebuilt the base from the RTL to GDS, release 1.3's A0 (the same DEF
as run a0-eco-1), this release's A0 and B0, ran both sign-offs and the own
checks in 4,744 s on 15 cores. It gave SIGNOFF PASS for A0 and for B0, and
every own check passed but `make equivalence-a0`: its first step gave no
answer in 481 s, because the synthesis hints were named through the build
folder's link, which the checker drops. Commit efe0ae7 names them by their
real path, and both steps then proved the same build equal in 35 s.

`signoff run --release` on databases with the same DEFs as the one-call
run's, built from the same design, gave SIGNOFF PASS for A0 (29 passed) and
for B0 (29 passed). A0's first release run read the checkout of commit
70c3ddb, whose `runs/signoff.csv` still held release 1.3's figures, and failed
only its record check (setup slack and wire length against release 1.3's);
run again on commit d59f785, which records this release's figures, it passed.
Both release runs read a checkout with no row in `signoff/pending`.

Releases 1.3 (commit 05a49d9, runs a0-eco-1 and b0-5) and 1.2 (commit
181cd57, runs a0-w4-8 and b0-4) stay buildable from their own commits.
Releases 1.0 to 1.3 gave SIGNOFF PASS on both levels, with `--release` too.
The design is signed off only where the sign-off gave SIGNOFF PASS.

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
(`+test=walk_backlog_bare`, row P3). The netlist of the frozen RTL has 62,251 cells
(14,981 flops) and 20 macros: 10,346.5 um2 of standard cells with scan flops
and 13,565.4 um2 of macros, 50.05% of the core (run a0-w4-8). The functional
ECO of release 1.3 adds 392 cells, one of them a flop, to the routed
database.

## Targets and results

Timing is at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF). Paths through the SRAMs use their
typical-only views, so those figures, the power and the IR drop are
estimates. The level is flat, so the sign-off's timing is the flat timing.
A0 figures are from run a0-eco-2 and B0 figures from run b0-6, rounds 1 and 2
on that database, both from the one-call `make signoff` of commit 70c3ddb.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, in 2,000 random full-rate runs of `make stress` (seeds 1 to 2,000) and in every directed case; the bench's admission check at the ports holds in every cycle of each. Release 1.3's RTL fails the random runs, 5 of the stress runs and four directed cases | a0-eco-2 sign-off, `runs/a0-eco-2.rst` |
| Lookup rate | 500 per 1,000 cycles | 500 | a0-eco-2 sign-off, test=workload |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000; random full-rate runs 718.1 beats per 1,000 cycles on the mean (718.2 on release 1.3) | a0-eco-2 sign-off, test=workload; `make stress` |
| Admission behind a length mismatch | a first beat taken by cycle 7 after the last beat | checked behind every mismatch in every run | a0-eco-2 sign-off |
| Macros | 20 | 20 at WAYS = 4 | a0-eco-2 |
| Cells (synth_cells) | about 50,000 | 63,060 counted by the sign-off on this release's RTL synthesized again (62,251 in the frozen netlist); the plan's estimate is corrected to the third freeze's count, nearly half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-eco-2 sign-off |
| A0 setup at 980 ps, SS | >= 0 | +17.4 ps, from s_axis_tkeep through the new cone to ready_q (+46.6 ps in release 1.3) | a0-eco-2 sign-off |
| A0 hold at FF | >= 0 | +5.8 ps | a0-eco-2 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +15.3 ps (hold +5.8 ps), from the stall register into credit[10] | b0-6 sign-off |
| B0 touches | at most 5% of A0's cells | 127 of A0's 80,433 cells (0.16%) in two rounds (118 in round 1): 114 resized, 6 Vt swaps, 57 moved | b0-6, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 276.48 x 172.80 um core, 50.07% at the freeze, 50.05% in the base; the locked outline goals pass | a0-eco-2, `scripts/report_utilization.tcl` |
| SLVT share | at most 25% | 5.53% (A0), 5.53% (B0) | a0-eco-2, b0-6, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.01% VDD, 1.89% VSS (A0); 2.07% and 1.94% (B0) | a0-eco-2, b0-6 sign-offs |
| Workload power at TT | | 130.4 mW at 980 ps, 106.5 of it in the macros and 6.8 in the clock; 133.9 mW at 943 ps | a0-eco-2, b0-6 sign-offs |
| Macro clock offset | 40 to 60 ps ahead at SS | 45.3 to 57.9 ps | a0-eco-2, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 2.3 ps at SS, 0.4 ps at FF; core_clk skew 66.3 ps at SS | a0-eco-2, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 8.9 ps port skew | a0-eco-2 sign-off |
| Clock gating of the stall | most stall loads behind gates | 161 gates hold 9,728 flops; 2,049 stall loads stay flop enables | third freeze, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 2 of 2,019 inputs, both at the ICMP RAM (2.7%) | a0-eco-2, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | none, before and after repair, in the base; the ECOs route their nets incrementally | a0-w4-8, `runs/a0-w4-8-congestion.png` |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass. The DRC deck ran on 105 of the die's 522 windows in each run, `--release` included. LVS traces the GDS's metal and vias to the cells' pins with the macros as black boxes and extracts no device, since the kit has no LVS deck | a0-eco-2, b0-6 sign-offs |
| Equivalence and RTL match | pass | pass. `make equivalence-a0` proves A0 against this release's RTL in two steps, and its bad case, A0 with one AND2 made an OR2, is found not equivalent. The RTL match leaves some compare points to random cycles, as in release 1.3 (RAM address inputs and ICMP builder bits) | a0-eco-2, b0-6 sign-offs, `make equivalence-a0` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%) | a0-eco-2 sign-off |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.51% of branches | a0-eco-2 sign-off |
| Gate-level runs | all pass | pass, the synthesized and the routed netlist from four starts | a0-eco-2 sign-off |
| Scan shift through every chain | all 16 chains | 14,997 flops in 16 chains pass; chain 0 holds the 15 new registers and chain 2 release 1.3's one | a0-eco-2, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-eco-2, `make four-state-sim` |

The records of the runs are in `runs/`, most recently `runs/a0-eco-2.rst`
(runs a0-eco-2 and b0-6, the functional ECO of release 1.4),
`runs/credit-causes.rst` (the causes of review row P5) and
`runs/eco-route-1.rst` (the held detailed route of an ECO).

## What is closed and what is open

Closed in release 1.4:

- Review row P5, as an ECO on the routed databases of release 1.3. Its two
  causes, a header correction cutting into a packet charged from its base
  and into one charged just above it, are traced in `runs/credit-causes.rst`,
  and both are one fault: a correction was taken off the whole finish time.
  The credit now keeps a later credit and is never corrected below it.
- Review rows P7 and P8, found by a review of the change: a late option walk
  after two admissions, and a slip in the cycle of an admission. A first beat
  now waits while the walk holds two earlier packets, and the threshold of the
  packet two behind counts the cycle of its admission.
- The bench checks at the ports, in every cycle in which s_axis_tready is
  offered for a first beat, that every forwarded packet admitted before it
  leaves within 17 cycles. `make stress` runs 2,000 random full-rate runs
  with their seeds and rates. `make formal` proves that the credit never
  falls below the real finish time and that an offered first beat starts
  within 18 cycles (k-induction; its bad case fails on release 1.3's unit).
- Review row P6: the stray ICMP message was the bench's, which settled the
  replies too soon after a FENCE (`tests/cases/icmp_after_fence.txt`).
- The ECO replaces the cone of the changed registers with the changed RTL's
  synthesis: 1,971 cells added, 471 removed, 4 swapped, 15 new scan
  registers on the credit's clock leaf. A0 is proved equal to this release's
  RTL, with a bad case, and signed off at 980 ps; B0 follows by two timing
  rounds of 127 touches (0.16%) and is signed off at 943 ps.
- The ECO count judges removed and resized cells and reports the nets and
  clock nets rerouted, and the README's own-check row of macro hold buffers
  names its command and bad case.

Open:

- The router moved 1,692 untouched nets and 35 clock nets in this ECO. A
  detailed route that holds the untouched wires moved 558 and one clock net,
  but cost 22 ps on the port path into ready_q, which A0 cannot spare at
  980 ps (`runs/a0-eco-2.rst`, `runs/eco-route-1.rst`).
- Review row P8 leaves one weakness: a slip in the cycle after an admission
  is covered by neither form of the threshold. It was not seen in 4,320
  phase variants of the review nor in any run.
- Review row P9: oversized drops keep up to two header cycles in the credit,
  which lowers the rate behind them (4.6% in a mix of many) but never makes
  a packet late.
- The proof assumes at most two packets uncorrected at once, which
  simulation shows and the admission spacing gives, and leaves the
  length-mismatch bound and the correction table to simulation.
- Six mutants survive, the same six as in release 1.3, unproved (oakham_encap
  testbench, section Surviving mutants).
- The RTL match leaves 78 of 47,477 compare points to random cycles (64 RAM
  address inputs and 14 register bits of the ICMP builder); the DRC deck
  judges 105 of 522 windows, even with `--release`.

## Own checks

The sign-off command does not measure these targets, so scripts of the
project do, and `make own-checks` runs them all but the proof and the stress
runs, which run as `make formal` and `make stress`. Each has a bad case that
must make it fail, and it does.

| Check | Command | Bad case |
|---|---|---|
| Starting utilization, SLVT share | `make reports` (`scripts/report_utilization.tcl`, `scripts/report_vt.tcl`) | `tests/cases/utilization_bad.tcl`, `tests/cases/vt_bad.tcl` |
| Clock skew, insertion delay, macro clock offset | `make reports` (`scripts/report_clock_tree.tcl`, at SS and FF) | `tests/cases/clock_tree_bad.tcl` |
| Hold buffers at macro inputs, at most 5% of each macro's inputs | `make reports` (`scripts/report_macro_hold.tcl`) | `tests/cases/macro_hold_bad.tcl` |
| Share of each port budget (a report, no limit) | `make reports` (`scripts/report_port_budgets.tcl`) | none |
| Scan shift through every chain of the routed netlist | `make scan-sim` | `make scan-sim-bad` |
| Four-state run after reset | `make four-state-sim` | `make four-state-sim-bad` |
| Floorplan and scan targets of the placed design | `make check-floorplan` | `make check-floorplan-bad` |
| Functional ECO: cells added, removed, resized and moved, pins reconnected, nets rerouted | `make eco-count` (`scripts/count_eco.tcl`) | `make eco-count-bad` |
| A0 equal to this release's RTL | `make equivalence-a0` | `make equivalence-a0-bad` (`tests/cases/equivalence_bad.tcl`) |
| Egress credit never below the real finish time | `make formal` (`tests/formal/`) | `make formal-bad` (release 1.3's unit, `tests/cases/credit_without_later.patch`) |
| Latency and admission in random full-rate runs | `make stress` (`tests/stress.tcl`) | release 1.3's RTL fails it (`runs/a0-eco-2.rst`) |
| ECO ends and paths at SS and FF, before and after, and the new registers' clock arrival (a report) | `make eco-paths` (`scripts/report_eco_paths.tcl`) | none |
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

Other targets: `make place`, `make route` (the base, to `build/flow/final.gds`),
`make a0` (the functional ECO on it, to `build/a0/final.gds`), `make power-sources`, `make
own-checks`, `make b0` (the ECO rounds on the routed A0 database), `make
views` (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS of A0 and
B0, into `build/views/`) and `make signoff`, which rebuilds the base from the frozen RTL
to GDS, runs the functional ECO into A0, signs A0 off, runs the B0 rounds, signs B0 off and then runs the own
checks, outside CI; `SIGNOFF_FLAGS=--record` records both sign-offs in
`runs/signoff.csv`. `build/` may be a link to a scratch folder.
