# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed database of run a0-w4-20, A0 of release 1.9 before its spare cells: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-20.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release

Release 1.9 is the design of commit 3be4187. Every packet, hit or drop, is
corrected in the egress credit from the key compare, so back-to-back packets
that each hold the egress for two cycles, small forwards and small drops in
any mix, are taken at one first beat every two cycles (review row P13).
`+test=mixed_rate` times such streams and runs behind the drop rate test in
the counters run of the sign-off. The credit proofs model the new timing.

A0 is laid out again from the RTL by the whole flow (run a0-w4-20), at the
outline of the third freeze, with the spare cells added to its routed
database as in release 1.5. The clock tree stage puts at most 12 clock pins
behind each buffer that delays registers feeding macro inputs, and the spare
stage keeps a spare's input pins clear of held wires where it can. B0 is one
timing round on A0 (run b0-14), which touched no cell. The ECO stages and
patches of releases 1.3 to 1.6 (`eco/length_claim.tcl`,
`eco/egress_credit.tcl`, `eco/threshold_slip.tcl` and `eco/*.patch`) are
outside the build and CI, and run at commit 5483bac, the record of release
1.6. `runs/a0-w4-20.rst` gives the runs of this release, the failed one too.

One `make route` and then one `make signoff SIGNOFF_FLAGS=--record
ROUTE_THREADS=8 PNR_THREADS=8` ran in a clean checkout with the locked limits
beside it, from an empty build folder. The checkout was at commit c06e3b9,
and the sign-off stopped in the spare stage, so it was brought to 3be4187 and
the same `make signoff` ran again there, which rebuilt A0 from the spare
stage on. It signed A0 off, ran the B0 round, signed B0 off and ran the own
checks. A0 gave SIGNOFF PASS (29 checks passed, setup +76.1 ps at 980 ps,
hold +4.8 ps) and B0 gave SIGNOFF PASS (29 passed, setup +46.5 ps at 943 ps,
hold +4.8 ps), the lock check passed on both, every own check passed and
every bad case failed as it must. Release 1.9 is signed off at both levels.
`make cases` still fails on review row P11, a listed miss of the RTL (see
What is closed and what is open), and `signoff run --release` was not run.

Releases 1.8 (commit cf30277, runs a0-w4-18 and b0-12), 1.7 (commit e17d047,
runs a0-w4-16 and b0-10), 1.6 (commit
56a4ba9, runs a0-metal-1 and b0-8), 1.5 (commit
2826124, runs a0-spare-1 and b0-7), 1.4 (commit efe0ae7, runs a0-eco-2 and
b0-6), 1.3 (commit 05a49d9, runs a0-eco-1 and b0-5) and 1.2 (commit 181cd57,
runs a0-w4-8 and b0-4) stay buildable from their own commits. Releases 1.0 to
1.6 gave SIGNOFF PASS on both levels, with `--release` too, and releases 1.7
and 1.8 without it. The design is signed off only where the sign-off gave SIGNOFF
PASS.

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
and 13,565.4 um2 of macros, 50.05% of the core (run a0-w4-8). Release 1.9
is laid out again from its RTL at the same outline: its synthesis has 64,452
cells as the sign-off counts them (15,128 flops), 50.57% of the core at the
start with the scan flops and macros (run a0-w4-20), within the 49 to 51% that
the utilization report holds it to.

## Targets and results

Timing is at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF). Paths through the SRAMs use their
typical-only views, so those figures, the power and the IR drop are
estimates. The level is flat, so the sign-off's timing is the flat timing.
A0 figures are from run a0-w4-20 and B0 figures from run b0-14, round 1 on
that database, both from the sign-off of commit 3be4187 described under
Release.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, stall cycles left out, in 2,000 random full-rate runs of `make stress` and in every directed case but one: `tests/cases/review_walk_wait_straddle.txt` leaves a packet in 19 cycles (review row P11, a listed miss). The 150 SYNs paused after their TCP header leave in 14 | a0-w4-20 sign-off; `make stress`, `make cases` |
| Lookup rate | 500 per 1,000 cycles | 500 in the workload, for back-to-back misses and malformed packets of up to 64 bytes and for small forwards mixed with them, both families (428.6 to 476.4 for the mixes on release 1.8); one first beat per readout beat for longer drops; back-to-back oversized drops of 64 bytes 250 or 333 (review row P9) | a0-w4-20 sign-off, test=workload and test=counters (drop rate, mixed rate) |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000; random full-rate runs 718.3 beats per 1,000 cycles on the mean (718.3 on release 1.8) | a0-w4-20 sign-off, test=workload; `make stress` |
| Admission behind a length mismatch | a first beat taken by cycle 7 after the last beat | checked behind every mismatch in every run | a0-w4-20 sign-off |
| Macros | 20 | 20 at WAYS = 4 | a0-w4-20 |
| Cells (synth_cells) | about 50,000 | 64,452 counted by the sign-off (64,390 on release 1.8); the plan's estimate is corrected to the third freeze's count, nearly half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-w4-20 sign-off |
| Spare cells | 1 to 3% of A0's standard cells, a spare of each kind within 30 um of every standard cell, inputs tied | 1,953 in 93 groups, 2.36% of 82,695; none used; every standard cell within 29.2 um of a spare of each kind; every input tied, every gate output open; 233.2 um2, 19.7 uW of leakage and 299.1 uW of flop clock power at TT | a0-w4-20, `make check-spares`, `make spare-report` |
| Spare stage | no placed cell moved | 1,953 cells added, 0 removed, resized or moved, 93 scan inputs reconnected; the frozen check keeping placement, ports, pins, pin order, outline and clock tree passes against the routed database, the spares excepted | a0-w4-20 sign-off, `make eco-count` |
| A0 setup at 980 ps, SS | >= 0 | +76.1 ps (+53.0 ps in release 1.8) | a0-w4-20 sign-off |
| A0 hold at FF | >= 0 | +4.8 ps, a write data input of the connection parameter RAM | a0-w4-20 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +46.5 ps (hold +4.8 ps; +15.7 ps in release 1.8) | b0-14 sign-off |
| B0 touches | at most 5% of A0's cells | 0 of A0's 82,695 cells in one round, which found A0 within its margins at 943 ps; no spare cell touched | b0-14, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 276.48 x 172.80 um core, 50.07% at the freeze, 50.57% for this release's RTL; the locked outline goals pass | a0-w4-20, `scripts/report_utilization.tcl` |
| SLVT share | at most 25% | 20.54% (A0 and B0), the spare gates included; the whole flow of this release uses more SLVT than the base of release 1.2 (7.21%) | a0-w4-20, b0-14, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.02% VDD, 1.89% VSS (A0); 2.08% VDD, 1.94% VSS (B0) | a0-w4-20, b0-14 sign-offs |
| Workload power at TT | | 132.0 mW at 980 ps, 106.5 of it in the macros and 7.9 in the clock; 135.5 mW at 943 ps | a0-w4-20, b0-14 sign-offs |
| Macro clock offset | 40 to 60 ps ahead at SS | 49.3 to 57.5 ps | a0-w4-20, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 11.5 ps at SS, 3.6 ps at FF; core_clk skew 57.1 ps at SS | a0-w4-20, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 7.4 ps port skew at SS | a0-w4-20 sign-off |
| Clock slew at TT | 60 ps | 54.6 ps at the worst pin, a spare flop; no pin over (69.1 ps behind a macro input skew buffer in run a0-w4-19) | a0-w4-20 sign-off |
| Clock gating of the stall | most stall loads behind gates | 161 gates hold 9,728 flops; 2,049 stall loads stay flop enables | third freeze, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 1 of 2,019 inputs, one of the ICMP RAM's 73 (1.4%) | a0-w4-20, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | 4 gcell edges over the adjusted capacity by one track each before repair and 4 after, all with free tracks, in the ingress parser's cells; 0 router violations after the detailed route | a0-w4-20, `runs/a0-w4-20-congestion.png` |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass. The DRC deck ran on 105 of the die's 522 windows in each run. LVS traces the GDS's metal and vias to the cells' pins with the macros as black boxes and extracts no device, since the kit has no LVS deck | a0-w4-20, b0-14 sign-offs |
| Equivalence and RTL match | pass | pass. `make equivalence-a0` proves A0 against the RTL in two steps, and its bad case, A0 with one AND2 made an OR2, is found not equivalent. The RTL match leaves 78 of 47,961 compare points to random cycles (64 RAM inputs and 14 register next states), with no difference in 64 runs of 20,000 cycles | a0-w4-20, b0-14 sign-offs, `make equivalence-a0` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%) | a0-w4-20 sign-off |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.41% of branches | a0-w4-20 sign-off |
| Gate-level runs | all pass | pass, the synthesized and the routed netlist from four starts | a0-w4-20 sign-off |
| Scan shift through every chain | all 16 chains | 15,314 flops in 16 chains pass, the 186 spare flops among them | a0-w4-20, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-w4-20, `make four-state-sim` |

The records of the runs are in `runs/`, most recently `runs/a0-w4-20.rst`
(runs a0-w4-19, a0-w4-20, b0-13 and b0-14, release 1.9), `runs/a0-w4-18.rst`
(runs a0-w4-17, a0-w4-18, b0-11 and b0-12, release 1.8) and
`runs/a0-w4-16.rst` (runs a0-w4-15, a0-w4-16 and b0-10, release 1.7).

## What is closed and what is open

Closed in release 1.9:

- Review row P13: every packet is corrected in the credit from the key
  compare, so small forwards mixed with drops of up to 64 bytes are taken at
  500 first beats per 1,000 cycles, in both families and with one-beat
  forwards. The mixed rate test (12 patterns and 6 random mixes) runs behind
  the drop rate test in the counters run, so the sign-off and CI run it. It
  fails on release 1.8 (16 of 18 runs) and passes on release 1.9. Oversized
  drops are taken no more slowly than on release 1.8.
- `make formal` and `make formal-threshold` prove the credit and the
  threshold with every correction at the compare by k-induction (depth 12,
  92 s and 83 s), their cover traces are reached, and the bad cases of both
  targets fail.
- A review of the change by a reader who had only the requirements, the
  specification and the changed RTL found no failing case in the RTL and no
  late packet in 2,000 random runs.
- A0 is laid out again from the RTL. The clock tree stage holds each buffer
  that delays registers feeding macro inputs to 12 clock pins, since one with
  26 broke the clock slew limit in run a0-w4-19, and the spare stage keeps a
  spare's input pins clear of held wires where it can.

Open:

- Review row P11: a walk wait that starts while the readout is busy and ends
  after it has gone idle does not hold the credit in the cycle in which its
  packet moves to the decide stage. `tests/cases/review_walk_wait_straddle.txt`
  leaves a 31-byte packet in 19 cycles, so `make cases` fails on it. It is in
  `signoff/pending`.
- Global routing ends 4 gcell edges over the adjusted capacity by one track
  each after repair (4 before), all with free tracks, in the ingress parser's
  cells. The detailed router leaves no violation. It is in `signoff/pending`.
- `signoff run --release` was not run on release 1.9, because its bar takes
  nothing open and row P11 and the global route stay in `signoff/pending`.
- Review row P9: an oversized hit is corrected as a forward, so back-to-back
  oversized drops of 64 bytes are taken at one first beat every four cycles
  behind a 36-byte header and every three behind a 10-byte one, measured by
  the review of release 1.8 with a bench whose replay max_payload was set to
  64, and the same on release 1.9. Such drops never make a packet late.
- The two-packet bound rests on the timing of the header correction, which
  the proofs take from the RTL, and the proofs leave the length-mismatch
  bound and the correction table to simulation.
- The threshold gain's hold to the later credit no longer binds with every
  correction at the compare while each real cost is two cycles or more, so
  its bad case left `make formal-threshold-bad` (`runs/a0-w4-20.rst`). The
  unit keeps the hold, and a mutant that removes it is expected to survive.
- 56 of the 186 spare flops sit on gated clock leaves, and 12 on lite_clk
  leaves, which suit a change of the management logic.
- Six mutants survive in the sign-off's mutant check, three of the 30 and
  three of the 20 in control (oakham_encap testbench, section Surviving
  mutants).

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
| Spare stage: cells added, removed, resized and moved, pins reconnected, nets rerouted against the routed database | `make eco-count` (`scripts/count_eco.tcl`) | `make eco-count-bad` |
| Spare cells: the used list, ties and open outputs of the unused ones, group contents, share, distance to an unused spare of each kind | `make check-spares` (`scripts/check_spares.py`) | `make check-spares-bad` (`tests/cases/spares_bad.py`, four cases, one a connected spare left out of the used list) |
| Spare area and power at TT, spare flop clock arrival at SS (a report) | `make spare-report` (`scripts/report_spares.tcl`) | none |
| A metal-only change through a spare keeps the base layers | `make metal-trial` (`eco/metal_trial.tcl`, frozen check keeping base_layers) | the same target, on a copy with the spare moved by one site |
| A0 equal to the RTL | `make equivalence-a0` | `make equivalence-a0-bad` (`tests/cases/equivalence_bad.tcl`) |
| Egress credit never below the real finish time | `make formal` (`tests/formal/`) | `make formal-bad` (release 1.3's unit, `tests/cases/credit_without_later.patch`) |
| A packet admitted through the length threshold starts within 18 cycles, with a slip after an admission and the gain of a correction in the next cycle; at most two packets uncorrected | `make formal-threshold` | `make formal-threshold-bad` (`tests/cases/threshold_before_count.patch`, `tests/cases/threshold_without_refusal.patch`) |
| Latency and admission in random full-rate runs | `make stress` (`tests/stress.tcl`) | release 1.3's RTL fails it (`runs/a0-eco-2.rst`) |
| Every directed case of `tests/cases/` and the drop rate and mixed rate tests pass on the RTL | `make cases` (fails on review row P11, a listed miss) | release 1.5's RTL fails it on `review_threshold_slip_after.txt` too, release 1.7's on the drop rate, release 1.8's on the mixed rate |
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
bad case. It took 12 minutes on 15 cores from a clean checkout of release
1.9 (commit 0c4749b), with an empty home folder.

Other targets: `make place`, `make route` (the routed database of the RTL, to
`build/flow/final.gds`), `make a0` (the spare cells on it, to
`build/a0/final.gds`), `make cases` (every directed case and the drop rate
and mixed rate tests on the RTL), `make power-sources`, `make own-checks`, `make b0` (the ECO
rounds on the routed A0 database), `make views` (LEF, Liberty at SS, TT and
FF, netlists, SPEF, SDC, GDS and the spare list of A0 and B0, into
`build/views/`), `make spare-list` (writes `doc/spare_cells.csv` from A0) and
`make signoff`, which synthesizes the RTL and lays it out to GDS, adds the
spare cells into A0, signs A0 off, runs the B0 round, signs B0 off and then
runs the own checks, outside CI; `SIGNOFF_FLAGS=--record` records both
sign-offs in `runs/signoff.csv`. The ECO stages of releases 1.3 to 1.6
(`eco/length_claim.tcl`, `eco/egress_credit.tcl`, `eco/threshold_slip.tcl`,
`eco/*.patch`) and `scripts/report_eco_paths.tcl` are outside the build and
run at commit 5483bac.
`build/` may be a link to a scratch folder.
