# oakham-encap

oakham_encap is the MASQUE tunnel encapsulation engine of a VPN gateway DPU,
in ASAP7. Inner IPv4 and IPv6 packets arrive with a VRF tag on a 256-bit
AXI4-Stream. A hashed lookup of the VRF and destination finds the tunnel
context, and each packet leaves east behind a QUIC short header and an
HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by ICMP on a
64-bit stream to the host, TCP SYNs have their MSS clamped, and software loads
the tables over AXI4-Lite. The block is one flat level. A0 closes at
980 ps, and B0 reaches 943 ps by timing ECO rounds on the routed A0 database.

![Routed database of run a0-w4-8, the base of A0 in release 1.3: macros by function, standard cells in grey, the clock trunk and macro clock branches in red](runs/a0-w4-8.png)

The specification is in `doc/`: the port and register specification
(`doc/interface.rst`), the plan with its floorplan (`doc/plan.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release

Release 1.3 is the design of commit 05a49d9. It carries one functional
change made as an ECO on the routed databases of release 1.2: the egress
credit is bounded behind a packet whose stream differs from its inner length
(review row P1). The base is rebuilt from the RTL frozen for release 1.2,
which make takes from `rtl/` by `eco/length_claim.patch`, and
`eco/length_claim.tcl` adds the change's 392 cells and one scan register to
its routed database (the plan, section Functional ECO). Its A0 is run
a0-eco-1 and its B0 is run b0-5. One `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of its parent commit 30a002b, whose design is the same,
rebuilt the base from the RTL to GDS, ran the ECO, signed off A0, ran the B0
round and the own checks in 3,636 s on 15 cores. It gave SIGNOFF PASS for A0
and for B0, and every own check passed but one bad case: the utilization bad
case looked for the base's starting stage in A0's folder. Commit 05a49d9
points that recipe at the base, and the bad case then failed its check as it
must on the same build. Its figures are in `runs/signoff.csv`. A second
one-call run of 05a49d9 built the same A0 database, byte for byte, and gave
SIGNOFF PASS for A0. It was stopped in B0's sign-off, when three sign-offs
side by side ran the machine out of memory.

`signoff run --release` on the databases of runs a0-eco-1 and b0-5 gave
SIGNOFF PASS for A0 (29 passed) and for B0 (29 passed). B0's first release
run had been stopped when three sign-offs side by side ran the machine out of
memory, and was run again alone. The release runs read the checkout of
commit 05a49d9, which holds no row in `signoff/pending`.

Release 1.2 (commit 181cd57, runs a0-w4-8 and b0-4) stays buildable from its
own commit, and its routed A0 is the base of release 1.3 bit for bit. Releases
1.0 to 1.2 gave SIGNOFF PASS on both levels, with `--release` too. The design
is signed off only where the sign-off gave SIGNOFF PASS.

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
A0 figures are from run a0-eco-1 and B0 figures from run b0-5, round 1 on
that database, both from the one-call `make signoff` of commit 05a49d9.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, first beat in to first beat out | 18 cycles | 18 in every run of the sign-off's bench, behind packets whose length fields differ from their streams too; 19 in rare mixes of true-length packets on both releases (open, review row P5) | a0-eco-1 sign-off, `tests/cases/claim_true_length_late.txt` |
| Lookup rate | 500 per 1,000 cycles | 500 | a0-eco-1 sign-off, test=workload |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | a0-eco-1 sign-off, test=workload |
| Admission behind a length mismatch | a first beat taken by cycle 7 after the last beat | checked behind every mismatch in every run; fails on release 1.2's RTL (about 2,050 cycles) | a0-eco-1 sign-off, `runs/a0-eco-1.rst` |
| Macros | 20 | 20 at WAYS = 4 | a0-eco-1 |
| Cells (synth_cells) | about 50,000 | 62,457 counted by the sign-off on this release's RTL synthesized again (62,251 in the frozen netlist); the plan's estimate is corrected to the third freeze's count, nearly half of it the ingress parser's per-beat scans that hold SYNs to 18 cycles | a0-eco-1 sign-off |
| A0 setup at 980 ps, SS | >= 0 | +46.6 ps, from s_axis_tlast through the change to ready_q (+65.9 ps in release 1.2) | a0-eco-1 sign-off |
| A0 hold at FF | >= 0 | +5.8 ps | a0-eco-1 sign-off |
| B0 setup at 943 ps, SS | >= 0 | +39.4 ps (hold +5.8 ps) | b0-5 sign-off |
| B0 touches | at most 5% of A0's cells | 386 of A0's 78,933 cells (0.49%): 341 Vt swaps, 47 resized, 11 moved | b0-5, `scripts/count_touches.tcl` |
| Outline | 1.6:1, 50% at RTL freeze | 276.48 x 172.80 um core, 50.07% at the freeze, 50.05% in the base; the locked outline goals pass | a0-eco-1, `scripts/report_utilization.tcl` |
| SLVT share | at most 25% | 4.19% (A0), 4.63% (B0) | a0-eco-1, b0-5, `scripts/report_vt.tcl` |
| Static IR drop | 3% per rail | 2.01% VDD, 1.89% VSS (A0); 2.07% and 1.94% (B0) | a0-eco-1, b0-5 sign-offs |
| Workload power at TT | | 130.2 mW at 980 ps, 106.5 of it in the macros and 6.8 in the clock; 133.7 mW at 943 ps | a0-eco-1, b0-5 sign-offs |
| Macro clock offset | 40 to 60 ps ahead at SS | 44.9 to 57.6 ps | a0-eco-1, `scripts/report_clock_tree.tcl` |
| Clock trees | core_clk and lite_clk means within 20 ps | 2.7 ps at SS, 0.7 ps at FF; core_clk skew 66.7 ps at SS | a0-eco-1, `scripts/report_clock_tree.tcl` |
| Port registers | within 47 ps of the mean arrival | 9.1 ps port skew | a0-eco-1 sign-off |
| Clock gating of the stall | most stall loads behind gates | 161 gates hold 9,728 flops; 2,049 stall loads stay flop enables | third freeze, `scripts/report_clock_gates.tcl` |
| Hold buffers at macro inputs | at most 5% of the inputs of each macro | 2 of 2,019 inputs, both at the ICMP RAM (2.7%) | a0-eco-1, `scripts/report_macro_hold.tcl` |
| Global routing overflow | none | none, before and after repair, in the base; the ECO routes its nets incrementally | a0-w4-8, `runs/a0-w4-8-congestion.png` |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass. The DRC deck ran on 105 of the die's 522 windows in each run, `--release` included. LVS traces the GDS's metal and vias to the cells' pins with the macros as black boxes and extracts no device, since the kit has no LVS deck | a0-eco-1, b0-5 sign-offs |
| Equivalence and RTL match | pass | pass. The RTL match proves 47,353 of 47,432 compare points and leaves 79 to 20,000 random cycles (64 RAM address inputs of the four ways and 15 bits of the ICMP builder's body_sum and quote_length). `make equivalence-a0` proves A0 against this release's RTL in two steps, with every output and all 2,044 macro input pins compared, so the 64 address pins are proved; the 15 register bits are proved only through the outputs and macro pins that they reach, because that run leaves registers free. One set of RC rules serves SS and FF | a0-eco-1, b0-5 sign-offs, `make equivalence-a0` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 in control (85%) | a0-eco-1 sign-off |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.50% of branches | a0-eco-1 sign-off |
| Gate-level runs | all pass | pass, the synthesized and the routed netlist from four starts | a0-eco-1 sign-off |
| Scan shift through every chain | all 16 chains | 14,982 flops in 16 chains pass, chain 2 one longer for the ECO's register | a0-eco-1, `make scan-sim` |
| Four-state run | no control output unknown after reset | none unknown | a0-eco-1, `make four-state-sim` |

The records of the runs are in `runs/`, most recently `runs/a0-w4-8.rst`
(runs a0-w4-8 and b0-4, the overflow fix) and `runs/a0-eco-1.rst` (runs
a0-eco-1 and b0-5, the functional ECO of release 1.3).

## What is closed and what is open

Closed in release 1.3:

- Review row P1, as an ECO on the routed databases of release 1.2. A packet
  whose inner length differs from its stream now holds admission for at most
  seven cycles after its last beat, where a 64-byte packet claiming 65,535
  bytes held it for about 2,050, and packets that carry more than they claim
  no longer push the packets behind them to 19 to 28 cycles. The bench times
  the first beat behind every such packet in every run; the check fails on
  release 1.2's RTL and passes on the change (`runs/a0-eco-1.rst`).
- The ECO adds 392 cells, one of them a scan register on the clock leaf of
  its neighbour and in its scan chain, reconnects 20 pins and moves,
  resizes or removes no cell of the base (`scripts/count_eco.tcl`). A0 is
  proved equal to this release's RTL and signed off at 980 ps; B0 follows
  by one timing round of 386 touches (0.49%) and is signed off at 943 ps.
- `make signoff` from a clean checkout in one call, with SIGNOFF PASS for
  A0 and B0 and every own check passing but the utilization bad case, whose
  recipe is fixed in the release commit.
- `signoff run --release`: SIGNOFF PASS for A0 and for B0.
- The congestion map in `runs/` is now the router's own global route of the
  base, with no overflow, in place of the viewer's route.
- The mss run ends at 119,622 cycles, 40% under its watchdog, since the
  framing trains run behind the tables run.

Open:

- Review row P5: packets with true lengths can leave in 19 cycles in rare
  mixes at full rate (7 of 200 random runs of 300 packets), on release 1.2
  and on this release alike. `tests/cases/claim_true_length_late.txt` shows
  it and fails, and `signoff/pending` lists it. One of its two causes is
  understood and a trial fix halved the misses; both lie in the credit's
  synthesized arithmetic, so the fix needs a new synthesis.
- Six mutants survive, three of the draw of 30 and three of the control
  draw. Each is argued to be out of reach of any test, and a sequential
  equivalence proof of each gave no answer within 1,200 s, so none is proved
  (oakham_encap testbench, section Surviving mutants).
- The RTL match leaves 15 ICMP register bits to random cycles, which the own
  proof covers only through the outputs that they reach. The DRC deck judges
  105 of the die's 522 windows, and one set of RC rules serves SS and FF.
- The core_clk tree has 66.7 ps of skew at SS, within every limit.

## Own checks

The sign-off command does not measure these targets, so scripts of the
project do, and `make own-checks` runs them all. Each has a bad case that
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
| A0 equal to this release's RTL | `make equivalence-a0` | none |
| ECO ends and paths at SS and FF, before and after, and the new register's clock arrival (a report) | `make eco-paths` (`scripts/report_eco_paths.tcl`) | none |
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
