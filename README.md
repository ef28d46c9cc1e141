# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed database of run a0-w4-8, the base of A0 in releases 1.3 to 1.6: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-8.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release

Release 1.6 is the design of commit 56a4ba9. It fixes review row P8, a
readout wait for an option walk in the cycle after an admission, which let a
packet leave in 19 cycles: a first beat is now refused in the cycle after such
a slip (the specification's section Egress credit). The fix is made the way a
late change is made once A0's base layers are out, in the metal and via
layers alone: `eco/threshold_slip.tcl` connects one spare OA21 of release 1.5's A0
into the ready of first beats, and no cell is added, removed, resized or
moved. The sign-off's frozen check holds A0 to release 1.5's A0, keeping the
base layers. B0 is derived from the new A0 by one timing round. The plan's
section Metal-only change and `runs/a0-metal-1.rst` give the gates, the stage
and the paths.

make rebuilds the routed base from the RTL frozen for release 1.2 (rtl/ less
`eco/threshold_slip.patch`, `eco/egress_credit.patch` and
`eco/length_claim.patch`), then release 1.3's A0 by `eco/length_claim.tcl`,
release 1.4's by `eco/egress_credit.tcl` and release 1.5's by
`eco/spare_cells.tcl`, byte for byte, and then this release's A0 by
`eco/threshold_slip.tcl`. Its A0 is run a0-metal-1 and its B0 is run b0-8.

One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
56a4ba9 rebuilt the base from the RTL to GDS, releases 1.3, 1.4 and 1.5's A0
(their DEFs identical to those of the working build), this release's A0 and
B0, ran both sign-offs and the own checks in 3,885 s on 15 cores. It gave
SIGNOFF PASS for A0 (29 checks passed) and for B0 (29 passed), every own check
passed, and each bad case failed as it must. That checkout had the locked
limits beside it, and its lock check passed. `signoff run --release` on the
same databases, from commit 6f30237, which records these figures in
`runs/signoff.csv`, gave SIGNOFF PASS for A0 (30 passed) and for B0 (30 passed). That checkout
too had the locked limits beside it, so the lock check applied and passed,
and the record check passed against `runs/signoff.csv`.

Releases 1.5 (commit 2826124, runs a0-spare-1 and b0-7), 1.4 (commit
efe0ae7, runs a0-eco-2 and b0-6), 1.3 (commit 05a49d9, runs a0-eco-1 and
b0-5) and 1.2 (commit 181cd57, runs a0-w4-8 and b0-4) stay buildable from
their own commits. Releases 1.0 to 1.5 gave SIGNOFF PASS on both levels, with
`--release` too. The design is signed off only where the sign-off gave
SIGNOFF PASS.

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
A0 figures are from run a0-metal-1 and B0 figures from run b0-8, round 1 on
that database, both from the one-call `make signoff` of commit 56a4ba9.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, in 2,000 random full-rate runs of `make stress` and in every directed case but one: `tests/cases/review_walk_wait_straddle.txt` leaves a packet in 19 cycles (review row P11, on release 1.5 too, a listed miss in `signoff/pending`). `review_threshold_slip_after.txt` (review row P8) now leaves in 18 | a0-metal-1 sign-off; `make stress`, `make cases`, `make formal-threshold`, `runs/a0-metal-1.rst` |
| Lookup rate | 500 per 1,000 cycles | 500 | a0-metal-1 sign-off, test=workload |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000; random full-rate runs 718.1 beats per 1,000 cycles on the mean, as on release 1.5 | a0-metal-1 sign-off, test=workload; `make stress` |
| Admission behind a length mismatch | a first beat taken by cycle 7 after the last beat | checked behind every mismatch in every run | a0-metal-1 sign-off |
| Macros | 20 | 20 at WAYS = 4 | a0-metal-1 |
| Cells (synth_cells) | about 50,000 | 62,666 counted by the sign-off on this release's RTL synthesized again (62,251 in the frozen netlist); the plan's estimate is corrected to the third freeze's count, nearly half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-metal-1 sign-off |
| Spare cells | 1 to 3% of A0's standard cells, a spare of each kind within 30 um of every standard cell, inputs tied | 1,827 in 87 groups, 2.27% of 80,433; one OA21 used by the metal-only change; every standard cell within 28.9 um of an unused spare of each kind; every unused input tied, every unused gate output open; 218.2 um2, 18.4 uW of leakage and 277.2 uW of flop clock power at TT | a0-metal-1, `make check-spares`, `make spare-report` |
| Metal-only change | no cell added, removed, resized or moved; the base layers of release 1.5's A0 kept | 0 cells added, removed, resized or moved, 5 pins reconnected, 4 nets rerouted and 1 added, no other net moved; the frozen check keeping base_layers, ports, pins, pin order, outline and clock tree passes against release 1.5's A0 | a0-metal-1 sign-off, `make eco-count` |
| A0 setup at 980 ps, SS | >= 0 | +19.9 ps, from s_axis_tkeep[4] to ready_q (+19.0 ps in release 1.5) | a0-metal-1 sign-off |
| A0 hold at FF | >= 0 | +5.8 ps | a0-metal-1 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +7.2 ps (hold +5.8 ps), from the stall register into credit[10] (+13.6 ps in release 1.5, whose round routed the credit's paths shorter) | b0-8 sign-off |
| B0 touches | at most 5% of A0's cells | 113 of A0's 80,433 cells (0.14%) in one round: 97 resized, 3 swapped to another Vt after the route, 51 moved; no spare cell touched | b0-8, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 276.48 x 172.80 um core, 50.07% at the freeze, 50.05% in the base; the locked outline goals pass | a0-metal-1, `scripts/report_utilization.tcl` |
| SLVT share | at most 25% | 7.21% (A0), 7.21% (B0), the spare gates included | a0-metal-1, b0-8, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.02% VDD, 1.89% VSS (A0); 2.07% and 1.94% (B0) | a0-metal-1, b0-8 sign-offs |
| Workload power at TT | | 130.7 mW at 980 ps, 106.5 of it in the macros and 6.9 in the clock; 134.2 mW at 943 ps | a0-metal-1, b0-8 sign-offs |
| Macro clock offset | 40 to 60 ps ahead at SS | 46.1 to 58.4 ps | a0-metal-1, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 1.9 ps at SS, 0.2 ps at FF; core_clk skew 67.3 ps at SS | a0-metal-1, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 9.0 ps port skew on core_clk, 7.0 ps on lite_clk, at SS | a0-metal-1 sign-off |
| Clock gating of the stall | most stall loads behind gates | 161 gates hold 9,728 flops; 2,049 stall loads stay flop enables | third freeze, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 2 of 2,019 inputs, both at the ICMP RAM (2.7%) | a0-metal-1, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | none, before and after repair, in the base; the ECOs route their nets incrementally | a0-w4-8, `runs/a0-w4-8-congestion.png` |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass. The DRC deck ran on 105 of the die's 522 windows in each run. LVS traces the GDS's metal and vias to the cells' pins with the macros as black boxes and extracts no device, since the kit has no LVS deck | a0-metal-1, b0-8 sign-offs |
| Equivalence and RTL match | pass | pass. `make equivalence-a0` proves A0 against this release's RTL in two steps, and its bad case, A0 with one AND2 made an OR2, is found not equivalent. The RTL match leaves 81 of 47,564 compare points to random cycles (RAM address inputs and ICMP builder bits) | a0-metal-1, b0-8 sign-offs, `make equivalence-a0` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%), the same survivors as in release 1.4 | a0-metal-1 sign-off |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.51% of branches | a0-metal-1 sign-off |
| Gate-level runs | all pass | pass, the synthesized and the routed netlist from four starts | a0-metal-1 sign-off |
| Scan shift through every chain | all 16 chains | 15,171 flops in 16 chains pass, the 174 spare flops among them | a0-metal-1, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-metal-1, `make four-state-sim` |

The records of the runs are in `runs/`, most recently `runs/a0-metal-1.rst`
(runs a0-metal-1 and b0-8, the metal-only change of release 1.6) and
`runs/a0-spare-1.rst` (runs a0-spare-1 and b0-7, the spare cells of release
1.5).

## What is closed and what is open

Closed in release 1.6:

- Review row P8: a first beat is refused in the cycle after a slip that
  follows an admission. `tests/cases/review_threshold_slip_after.txt` leaves
  its packet in 18 cycles (19 on release 1.5), `make stress` gives 2,000 runs
  with none late at a mean of 718.1 egress beats per 1,000 cycles (718.1 on
  release 1.5), and the sign-off's bench keeps 500 lookups and 1,000 egress
  beats per 1,000 cycles. `latency_threshold_slip` has left
  `signoff/pending`.
- `make formal-threshold` proves the threshold with the slip after an
  admission by k-induction (depth 12, time-out 1,800 s), and its two bad
  cases fail. `make formal` and `make formal-threshold` also prove that at
  most two packets are uncorrected at once, which was an assumption.
- The fix is a metal-only change on release 1.5's A0 through one spare OA21
  (spare_g005_oa21_0): 0 cells added, removed, resized or moved, 5 pins
  reconnected, 4 nets rerouted and 1 added, no other net moved. The
  sign-off's frozen check with base_layers passes against release 1.5's A0,
  and `make check-spares` reads the list of used spares.
- B0 is one timing round on the new A0 (113 touches, 0.14%, no spare
  touched), which now swaps Vt on the router's extraction after its route.

Open:

- Review row P11, found by the review of this change and present in release
  1.5 too: a walk wait that starts while the readout is busy and ends after
  it has gone idle does not hold the credit in the cycle in which its packet
  moves to the decide stage. `tests/cases/review_walk_wait_straddle.txt`
  leaves a 31-byte packet in 19 cycles, so `make cases` fails on it. It is
  listed in `signoff/pending`.
- The two-packet bound rests on the timing of the header correction, five
  moving cycles after a packet's second or only beat, which the proofs take
  from the RTL and do not prove.
- 56 of the 174 spare flops sit behind clock gates, and the spare flops of
  two north-edge groups have scan and clock wires of 83 and 98 um to their
  anchor (unchanged from release 1.5).
- Review row P9: oversized drops keep up to two header cycles in the credit,
  which lowers the rate behind them (4.6% in a mix of many) but never makes
  a packet late.
- The proofs leave the length-mismatch bound and the correction table to
  simulation.
- Six mutants survive, the same six as in release 1.3, unproved (oakham_encap
  testbench, section Surviving mutants).
- B0's ingress-in port budget is 98.2% used (10.1 ps left at 943 ps, run
  b0-8), from s_axis_tkeep into ready_q, and B0's setup margin fell from
  +13.6 to +7.2 ps, because its round routed the credit's paths longer than
  release 1.5's did (`runs/a0-metal-1.rst`).

## Own checks

The sign-off command does not measure these targets, so scripts of the
project do, and `make own-checks` runs them all but the proofs and the stress
runs and the directed cases, which run as `make formal`, `make formal-threshold`, `make stress` and
`make cases`. Each has a bad case that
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
| Last ECO (this release, the metal-only change): cells added, removed, resized and moved, pins reconnected, nets rerouted | `make eco-count` (`scripts/count_eco.tcl`) | `make eco-count-bad` |
| Spare cells: the used list, ties and open outputs of the unused ones, group contents, share, distance to an unused spare of each kind | `make check-spares` (`scripts/check_spares.py`) | `make check-spares-bad` (`tests/cases/spares_bad.py`, four cases, one a connected spare left out of the used list) |
| Spare area and power at TT, spare flop clock arrival at SS (a report) | `make spare-report` (`scripts/report_spares.tcl`) | none |
| A metal-only change through a spare keeps the base layers | `make metal-trial` (`eco/metal_trial.tcl`, frozen check keeping base_layers) | the same target, on a copy with the spare moved by one site |
| A0 equal to this release's RTL | `make equivalence-a0` | `make equivalence-a0-bad` (`tests/cases/equivalence_bad.tcl`) |
| Egress credit never below the real finish time | `make formal` (`tests/formal/`) | `make formal-bad` (release 1.3's unit, `tests/cases/credit_without_later.patch`) |
| A packet admitted through the length threshold starts within 18 cycles, with a slip after an admission; at most two packets uncorrected | `make formal-threshold` | `make formal-threshold-bad` (`tests/cases/threshold_before_count.patch`, `tests/cases/threshold_without_refusal.patch`) |
| Latency and admission in random full-rate runs | `make stress` (`tests/stress.tcl`) | release 1.3's RTL fails it (`runs/a0-eco-2.rst`) |
| ECO ends and paths at SS and FF, before and after, through the used spares, with the wire of each detour (a report) | `make eco-paths` (`scripts/report_eco_paths.tcl`) | none |
| Every directed case of `tests/cases/` passes on the RTL | `make cases` (fails on review row P11, a listed miss) | release 1.5's RTL fails it on `review_threshold_slip_after.txt` too |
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
`make a0` (the two functional ECOs, the spare cells and the metal-only
change on it, to `build/a0/final.gds`), `make cases` (every directed case on
the RTL), `make power-sources`, `make own-checks`, `make b0`
(the ECO rounds on the routed A0 database), `make views` (LEF, Liberty at
SS, TT and FF, netlists, SPEF, SDC, GDS and the spare list of A0 and B0,
into `build/views/`), `make spare-list` (writes `doc/spare_cells.csv` from
A0) and `make signoff`, which rebuilds the base from the frozen RTL to GDS,
runs the functional ECOs, the spare stage and the metal-only change into A0, signs A0 off, runs the
B0 round, signs B0 off and then runs the own checks, outside CI;
`SIGNOFF_FLAGS=--record` records both sign-offs in `runs/signoff.csv`.
`build/` may be a link to a scratch folder.
