# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed database of run a0-w4-8, the base of A0 in releases 1.3 to 1.5: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-8.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release

Release 1.5 is the design of commit 2826124. It adds 87 groups of spare
cells (1,827 cells, 2.27% of A0's standard cells) to release 1.4's routed A0,
so that a fix found after the base layers are out can be made in the metal
and via layers alone, and derives B0 from that A0 again. The RTL is release
1.4's. The plan's section Spare cells gives the mix, the budget, the spread
(a spare of each kind within 30 um of every standard cell), the tie-offs and
the spare flops, and the integration notes say how a late change uses them.
`make metal-trial` makes such a change on a copy of A0 and holds it to the
released A0 with the sign-off's frozen check keeping the base layers.

The release also settles the weakness of review row P8: a proof that
includes the length threshold fails on a readout wait in the cycle after an
admission, and `tests/cases/review_threshold_slip_after.txt` shows it on the
RTL, with a packet in 19 cycles. Release 1.5 changes no RTL, so the case is a
listed miss in `signoff/pending`, and its fix is left for the metal-only
change.

make rebuilds the routed base from the RTL frozen for release 1.2 (rtl/ less
`eco/egress_credit.patch` and `eco/length_claim.patch`), then release 1.3's A0
by `eco/length_claim.tcl` and release 1.4's by `eco/egress_credit.tcl`, byte
for byte, and then this release's A0 by `eco/spare_cells.tcl`. Its A0 is run
a0-spare-1 and its B0 is run b0-7, one timing round.

One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
2826124 rebuilt the base from the RTL to GDS, release 1.3's and 1.4's A0,
this release's A0 and B0, ran both sign-offs and the own checks in 4,406 s on
15 cores. It gave SIGNOFF PASS for A0 and for B0, every own check passed, and
each bad case failed as it must. `signoff run --release` on the same
databases, from commit a0f0a86, which records these figures in
`runs/signoff.csv`, gave SIGNOFF PASS for A0 (29 passed) and for B0 (29
passed). Both release runs read a checkout whose `signoff/pending` lists
review row P8 under `latency_threshold_slip`, the key of one of the
project's own checks and not of a sign-off check. That checkout had no
locked limits beside it, so its lock check did not apply, and
`signoff run --only lock` in the project's working copy passed on both
configurations.

Releases 1.4 (commit efe0ae7, runs a0-eco-2 and b0-6), 1.3 (commit 05a49d9,
runs a0-eco-1 and b0-5) and 1.2 (commit 181cd57, runs a0-w4-8 and b0-4) stay
buildable from their own commits. Releases 1.0 to 1.4 gave SIGNOFF PASS on
both levels, with `--release` too. The design is signed off only where the
sign-off gave SIGNOFF PASS.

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
A0 figures are from run a0-spare-1 and B0 figures from run b0-7, round 1 on
that database, both from the one-call `make signoff` of commit 2826124.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, in 2,000 random full-rate runs of `make stress` (release 1.4, the same RTL) and in every directed case but one: `tests/cases/review_threshold_slip_after.txt` leaves a packet in 19 cycles (review row P8, a listed miss in `signoff/pending`) | a0-spare-1 sign-off; the case and `make formal-threshold`, `runs/a0-spare-1.rst` |
| Lookup rate | 500 per 1,000 cycles | 500 | a0-spare-1 sign-off, test=workload |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000; random full-rate runs 718.1 beats per 1,000 cycles on the mean (release 1.4's RTL, unchanged) | a0-spare-1 sign-off, test=workload; `make stress` in release 1.4 |
| Admission behind a length mismatch | a first beat taken by cycle 7 after the last beat | checked behind every mismatch in every run | a0-spare-1 sign-off |
| Macros | 20 | 20 at WAYS = 4 | a0-spare-1 |
| Cells (synth_cells) | about 50,000 | 63,060 counted by the sign-off on this release's RTL synthesized again (62,251 in the frozen netlist); the plan's estimate is corrected to the third freeze's count, nearly half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-spare-1 sign-off |
| Spare cells | 1 to 3% of A0's standard cells, a spare of each kind within 30 um of every standard cell, inputs tied | 1,827 in 87 groups, 2.27% of 80,433; largest distance 28.9 um; every input tied, every gate output open; 218.2 um2, 18.4 uW of leakage and 277.2 uW of flop clock power at TT | a0-spare-1, `make check-spares`, `make spare-report` |
| A0 setup at 980 ps, SS | >= 0 | +19.0 ps, from s_axis_tkeep[4] to ready_q (+17.4 ps in release 1.4, where two spare flops now load the clock leaf of ready_q and delay its clock) | a0-spare-1 sign-off |
| A0 hold at FF | >= 0 | +5.8 ps | a0-spare-1 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +13.6 ps (hold +5.8 ps), from the stall register into credit[10] (+15.3 ps in release 1.4) | b0-7 sign-off |
| B0 touches | at most 5% of A0's cells | 104 of A0's 80,433 cells (0.13%) in one round: 89 resized, 52 moved; no spare cell touched | b0-7, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 276.48 x 172.80 um core, 50.07% at the freeze, 50.05% in the base; the locked outline goals pass | a0-spare-1, `scripts/report_utilization.tcl` |
| SLVT share | at most 25% | 7.21% (A0), 7.21% (B0), the spare gates included | a0-spare-1, b0-7, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.02% VDD, 1.89% VSS (A0); 2.07% and 1.94% (B0) | a0-spare-1, b0-7 sign-offs |
| Workload power at TT | | 130.7 mW at 980 ps, 106.5 of it in the macros and 6.9 in the clock; 134.2 mW at 943 ps | a0-spare-1, b0-7 sign-offs |
| Macro clock offset | 40 to 60 ps ahead at SS | 46.1 to 58.4 ps | a0-spare-1, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 1.9 ps at SS, 0.2 ps at FF; core_clk skew 67.3 ps at SS | a0-spare-1, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 9.0 ps port skew on core_clk, 7.0 ps on lite_clk, at SS | a0-spare-1 sign-off |
| Clock gating of the stall | most stall loads behind gates | 161 gates hold 9,728 flops; 2,049 stall loads stay flop enables | third freeze, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 2 of 2,019 inputs, both at the ICMP RAM (2.7%) | a0-spare-1, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | none, before and after repair, in the base; the ECOs route their nets incrementally | a0-w4-8, `runs/a0-w4-8-congestion.png` |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass. The DRC deck ran on 105 of the die's 522 windows in each run. LVS traces the GDS's metal and vias to the cells' pins with the macros as black boxes and extracts no device, since the kit has no LVS deck | a0-spare-1, b0-7 sign-offs |
| Equivalence and RTL match | pass | pass. `make equivalence-a0` proves A0 against this release's RTL in two steps, and its bad case, A0 with one AND2 made an OR2, is found not equivalent. The RTL match leaves 81 of 47,564 compare points to random cycles (RAM address inputs and ICMP builder bits) | a0-spare-1, b0-7 sign-offs, `make equivalence-a0` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%), the same survivors as in release 1.4 | a0-spare-1 sign-off |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.51% of branches | a0-spare-1 sign-off |
| Gate-level runs | all pass | pass, the synthesized and the routed netlist from four starts | a0-spare-1 sign-off |
| Scan shift through every chain | all 16 chains | 15,171 flops in 16 chains pass, the 174 spare flops among them | a0-spare-1, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-spare-1, `make four-state-sim` |

The records of the runs are in `runs/`, most recently `runs/a0-spare-1.rst`
(runs a0-spare-1 and b0-7, the spare cells of release 1.5) and
`runs/a0-eco-2.rst` (runs a0-eco-2 and b0-6, the functional ECO of release
1.4).

## What is closed and what is open

Closed in release 1.5:

- Spare cells in the routed A0, added by `eco/spare_cells.tcl` on release
  1.4's A0: 87 groups of 21 cells (1,827, 2.27%), on a 10 by 6 grid with a
  second group in the 13 focus tiles and 17 groups that cover the die's edges,
  every standard cell within 30 um of a spare of each kind. No existing cell
  moved. The route held every wire but those of the 248 nets that the stage
  changed and moved 9 untouched nets, which a knot round freed around 10
  shorts at spare pins under held wires (`runs/a0-spare-1.rst`). The 77 clock
  nets that moved are the leaves that gained spare flops.
- The 174 spare flops sit on core clock leaves and in the scan chains, within
  10.7 ps of their leaf's mean arrival at SS, and `make scan-sim` shifts
  through them.
- `make check-spares` holds the ties, the open outputs, the group contents,
  the spare share and the distances to the plan, and fails on its three bad
  cases. `make metal-trial` moves one spare input onto a signal in metal on a
  copy of A0: the frozen check keeping the base layers passes on it and
  fails on a copy with the spare moved by one site.
- B0 is one timing round on this A0, 104 touches (0.13%), with the spare
  cells held and counted apart (none touched). Release 1.4's second round
  changed 7,880 cells on this A0 and was taken out.
- Review row P8 is settled: the weakness is real (see Open).

Open:

- Review row P8: a readout wait for an option walk in the cycle after the
  admission of the packet ahead is covered by neither form of the length
  threshold. `make formal-threshold` fails at step 7 with that slip and proves
  the threshold by k-induction without it (depth 12, 411 s, time-out
  1,800 s), and `tests/cases/review_threshold_slip_after.txt` leaves a
  33-byte packet in 19 cycles on the RTL. It stands in `signoff/pending`,
  and its fix is left for a metal-only change with the spares.
- 56 of the 174 spare flops sit behind clock gates, because no register on
  an ungated leaf with the needed slack stood within 12 um of their group,
  and the spare flops of two north-edge groups have scan and clock wires of
  83 and 98 um to their anchor.
- The metal-only trial was held to the frozen check only; its timing, DRC
  and LVS were not run.
- Review row P9: oversized drops keep up to two header cycles in the credit,
  which lowers the rate behind them (4.6% in a mix of many) but never makes
  a packet late.
- The proofs assume at most two packets uncorrected at once, which
  simulation shows, and leave the length-mismatch bound and the correction
  table to simulation.
- Six mutants survive, the same six as in release 1.3, unproved (oakham_encap
  testbench, section Surviving mutants).
- B0's ingress-in port budget is 98.7% used (7.3 ps left at 943 ps, run
  b0-7), from s_axis_tkeep into ready_q.

## Own checks

The sign-off command does not measure these targets, so scripts of the
project do, and `make own-checks` runs them all but the proofs and the stress
runs, which run as `make formal`, `make formal-threshold` and `make stress`. Each has a bad case that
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
| Last ECO (this release, the spare cells): cells added, removed, resized and moved, pins reconnected, nets rerouted | `make eco-count` (`scripts/count_eco.tcl`) | `make eco-count-bad` |
| Spare cells: ties, open outputs, group contents, share, distance to each kind | `make check-spares` (`scripts/check_spares.py`) | `make check-spares-bad` (`tests/cases/spares_bad.py`) |
| Spare area and power at TT, spare flop clock arrival at SS (a report) | `make spare-report` (`scripts/report_spares.tcl`) | none |
| A metal-only change through a spare keeps the base layers | `make metal-trial` (`eco/metal_trial.tcl`, frozen check keeping base_layers) | the same target, on a copy with the spare moved by one site |
| A0 equal to this release's RTL | `make equivalence-a0` | `make equivalence-a0-bad` (`tests/cases/equivalence_bad.tcl`) |
| Egress credit never below the real finish time | `make formal` (`tests/formal/`) | `make formal-bad` (release 1.3's unit, `tests/cases/credit_without_later.patch`) |
| A packet admitted through the length threshold starts within 18 cycles | `make formal-threshold` (fails on review row P8, a listed miss) | `make formal-threshold-bad` (`tests/cases/threshold_before_count.patch`) |
| Latency and admission in random full-rate runs | `make stress` (`tests/stress.tcl`) | release 1.3's RTL fails it (`runs/a0-eco-2.rst`) |
| ECO ends and paths at SS and FF, before and after, and the new registers' clock arrival (a report) | `make eco-paths` (`scripts/report_eco_paths.tcl`) | none |
| B0 touch budget, 5% of A0's cells, no spare cell touched | `make b0` (`scripts/count_touches.tcl`) | `make touches-bad` |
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
`make a0` (the two functional ECOs and the spare cells on it, to
`build/a0/final.gds`), `make power-sources`, `make own-checks`, `make b0`
(the ECO rounds on the routed A0 database), `make views` (LEF, Liberty at
SS, TT and FF, netlists, SPEF, SDC, GDS and the spare list of A0 and B0,
into `build/views/`), `make spare-list` (writes `doc/spare_cells.csv` from
A0) and `make signoff`, which rebuilds the base from the frozen RTL to GDS,
runs the functional ECOs and the spare stage into A0, signs A0 off, runs the
B0 round, signs B0 off and then runs the own checks, outside CI;
`SIGNOFF_FLAGS=--record` records both sign-offs in `runs/signoff.csv`.
`build/` may be a link to a scratch folder.
